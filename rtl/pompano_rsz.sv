// Pompano-RSZ: multi-ROI crop-and-resize engine
module pompano_rsz #(
  parameter int LANES = 2
) (
  // clocks, resets and scan
  input  logic                 clk_core,
  input  logic                 clk_fabric,
  input  logic                 rst_core_n,
  input  logic                 rst_fabric_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // ISP stream
  input  logic [47:0]          s_axis_tdata,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // DMA stream
  output logic [63:0]          m_axis_tdata,
  output logic [7:0]           m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic [1:0]           m_axis_tdest,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  // AXI4-Lite register port
  input  logic [11:0]          s_axil_awaddr,
  input  logic [2:0]           s_axil_awprot,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic [2:0]           s_axil_arprot,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // SRAM BIST
  input  logic                 bist_en,
  input  logic [2*LANES-1:0]   bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [7:0]           bist_addr,
  input  logic [47:0]          bist_din,
  input  logic [47:0]          bist_bm,
  input  logic [2:0]           bist_sel,
  output logic [47:0]          bist_dout
);

  import rsz_pkg::*;

  // Reset synchronizers
  logic core_rst_n;
  logic fabric_rst_n;

  rsz_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rsz_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Input register and broadcast
  logic        beat_valid;
  logic [47:0] beat_data;
  logic        beat_sof;
  logic        beat_eol;

  rsz_axis_in u_axis_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sof      (beat_sof),
    .beat_eol      (beat_eol)
  );

  // Register file, fabric clock
  settings_t [LANES-1:0] pending;
  logic      [LANES-1:0] update_req;
  logic      [LANES-1:0] update_ack;
  logic      [LANES-1:0] reload;
  logic      [LANES-1:0] clear_req;
  events_t   [LANES-1:0] clear_mask;
  events_t   [LANES-1:0] sticky;
  logic      [LANES-1:0] lane_busy;
  logic      [LANES-1:0][15:0] tensor_count;

  rsz_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk            (clk_fabric),
    .rst_n          (fabric_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pending        (pending),
    .update_req     (update_req),
    .update_ack     (update_ack),
    .reload         (reload),
    .clear_req      (clear_req),
    .clear_mask     (clear_mask),
    .sticky         (sticky),
    .lane_busy      (lane_busy),
    .tensor_count   (tensor_count)
  );

  // BIST port registers
  logic [LANES-1:0]        lane_bist_en;
  logic [LANES-1:0]        lane_bist_block;
  logic [LANES-1:0][1:0]   lane_bist_men;
  logic [LANES-1:0]        lane_bist_wen;
  logic [LANES-1:0]        lane_bist_ren;
  logic [LANES-1:0][7:0]   lane_bist_addr;
  logic [LANES-1:0][47:0]  lane_bist_din;
  logic [LANES-1:0][47:0]  lane_bist_bm;
  logic [2*LANES-1:0][47:0] capture;

  rsz_bist_if #(
    .LANES (LANES)
  ) u_bist_if (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .bist_sel        (bist_sel),
    .bist_dout       (bist_dout),
    .lane_bist_en    (lane_bist_en),
    .lane_bist_block (lane_bist_block),
    .lane_bist_men   (lane_bist_men),
    .lane_bist_wen   (lane_bist_wen),
    .lane_bist_ren   (lane_bist_ren),
    .lane_bist_addr  (lane_bist_addr),
    .lane_bist_din   (lane_bist_din),
    .lane_bist_bm    (lane_bist_bm),
    .capture         (capture)
  );

  // Lanes
  logic [LANES-1:0]       fifo_valid;
  logic [LANES-1:0][63:0] fifo_data;
  logic [LANES-1:0][7:0]  fifo_keep;
  logic [LANES-1:0]       fifo_last;
  logic [LANES-1:0]       fifo_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rsz_lane u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .fabric_rst_n  (fabric_rst_n),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .beat_data     (beat_data),
      .beat_sof      (beat_sof),
      .beat_eol      (beat_eol),
      .pending       (pending[lane]),
      .update_req    (update_req[lane]),
      .update_ack    (update_ack[lane]),
      .reload        (reload[lane]),
      .clear_req     (clear_req[lane]),
      .clear_mask    (clear_mask[lane]),
      .sticky        (sticky[lane]),
      .busy          (lane_busy[lane]),
      .tensor_count  (tensor_count[lane]),
      .fifo_valid    (fifo_valid[lane]),
      .fifo_data     (fifo_data[lane]),
      .fifo_keep     (fifo_keep[lane]),
      .fifo_last     (fifo_last[lane]),
      .fifo_pop      (fifo_pop[lane]),
      .bist_en       (lane_bist_en[lane]),
      .bist_block    (lane_bist_block[lane]),
      .bist_wake     (bist_en),
      .bist_men      (lane_bist_men[lane]),
      .bist_wen      (lane_bist_wen[lane]),
      .bist_ren      (lane_bist_ren[lane]),
      .bist_addr     (lane_bist_addr[lane]),
      .bist_din      (lane_bist_din[lane]),
      .bist_bm       (lane_bist_bm[lane]),
      .column_capture(capture[2*lane]),
      .row_capture   (capture[2*lane+1])
    );
  end

  // Output arbiter and register
  rsz_axis_out #(
    .LANES (LANES)
  ) u_axis_out (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_keep     (fifo_keep),
    .fifo_last     (fifo_last),
    .fifo_pop      (fifo_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
