// AXI4-Lite register file on the fabric clock.
// Writes land in each lane's staging registers, clamped field by field, and a write of UPDATE
// copies the staging registers into the pending bank that the core reads at a frame start. That
// write sets the request to the inverse of the core's acknowledge, and the cycle after sets it so
// again, because a frame-start copy on the same edge would otherwise mark the new bank as copied.
module rsz_regfile #(
  parameter int LANES = 3
) (
  input  logic                        clk,
  // Output registers reset through D, the others on the reset pin, and the readies and valids at
  // the port are low whenever the reset is
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Address bits 1:0 and the protection are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 s_axil_awaddr,
  input  logic [2:0]                  s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 s_axil_araddr,
  input  logic [2:0]                  s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  output rsz_pkg::settings_t [LANES-1:0] pending,
  output logic [LANES-1:0]            update_req,
  input  logic [LANES-1:0]            update_ack,
  input  logic [LANES-1:0]            reload,
  output logic [LANES-1:0]            clear_req,
  output rsz_pkg::events_t [LANES-1:0] clear_mask,
  input  rsz_pkg::events_t [LANES-1:0] sticky,
  input  logic [LANES-1:0]            lane_busy,
  input  logic [LANES-1:0][15:0]      tensor_count
);

  import rsz_pkg::*;

  // Register offsets within a lane, as word indices
  localparam logic [5:0] CONTROL  = 6'h00;
  localparam logic [5:0] CROP     = 6'h01;
  localparam logic [5:0] RATIO    = 6'h02;
  localparam logic [5:0] SOURCE   = 6'h03;
  localparam logic [5:0] OUTPUT   = 6'h04;
  localparam logic [5:0] X_INIT   = 6'h05;
  localparam logic [5:0] X_STEP   = 6'h06;
  localparam logic [5:0] Y_INIT   = 6'h07;
  localparam logic [5:0] Y_STEP   = 6'h08;
  localparam logic [5:0] OFFSET_R = 6'h09;
  localparam logic [5:0] OFFSET_G = 6'h0A;
  localparam logic [5:0] OFFSET_B = 6'h0B;
  localparam logic [5:0] SCALE    = 6'h0C;
  localparam logic [5:0] SHIFT    = 6'h0D;
  localparam logic [5:0] UPDATE   = 6'h0E;
  localparam logic [5:0] STATUS   = 6'h0F;
  localparam logic [5:0] TENSORS  = 6'h10;

  // Global registers
  localparam logic [5:0]  ID          = 6'h00;
  localparam logic [5:0]  LANE_COUNT  = 6'h01;
  localparam logic [31:0] ID_VALUE    = 32'h5253_5A31;

  // Register reset values, which disable the lane
  function automatic settings_t settings_default();
    settings_t value;
    value                  = '0;
    value.front.hratio     = 5'd4;
    value.front.vratio     = 5'd1;
    value.front.src_cols   = 9'd1;
    value.front.src_rows   = 12'd1;
    value.front.out_h      = 12'd1;
    value.front.y_step     = 23'h001000;
    value.back.out_w       = 9'd1;
    value.back.x_step      = 20'h01000;
    value.back.total_bytes = 3;
    return value;
  endfunction

  localparam settings_t SETTINGS_DEFAULT = settings_default();

  // Field clamps
  function automatic logic [4:0] clamp_ratio(logic [4:0] value, logic [4:0] lowest);
    if (value < lowest) begin
      return lowest;
    end
    if (value > 5'd16) begin
      return 5'd16;
    end
    return value;
  endfunction

  function automatic logic [8:0] clamp_columns(logic [8:0] value);
    if (value == 9'd0) begin
      return 9'd1;
    end
    if (value > 9'd256) begin
      return 9'd256;
    end
    return value;
  endfunction

  function automatic logic [11:0] clamp_rows(logic [11:0] value);
    if (value == 12'd0) begin
      return 12'd1;
    end
    if (value > 12'd2048) begin
      return 12'd2048;
    end
    return value;
  endfunction

  function automatic logic [19:0] clamp_x_step(logic [19:0] value);
    if (value[19:12] == 8'd0) begin
      return {8'd1, value[11:0]};
    end
    return value;
  endfunction

  function automatic logic [22:0] clamp_y_step(logic [22:0] value);
    if (value[22:12] == 11'd0) begin
      return {11'd1, value[11:0]};
    end
    return value;
  endfunction

  // Write strobes applied to a register's current value
  function automatic logic [31:0] merge_bytes(logic [31:0] current, logic [31:0] data,
                                              logic [3:0] strobe);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8]
                                                      : current[8*byte_index +: 8];
    end
    return merged;
  endfunction

  // Handshake registers of the port. Each takes the reset one edge after the registers on the
  // reset pin, so the port is gated by the reset itself and closes on the edge where they do.
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;

  assign s_axil_awready = awready & rst_n;
  assign s_axil_wready  = wready & rst_n;
  assign s_axil_bvalid  = bvalid & rst_n;
  assign s_axil_arready = arready & rst_n;
  assign s_axil_rvalid  = rvalid & rst_n;

  // Write address and data
  // Both are registered before the write acts, so the die-wide decode to the lanes' settings
  // registers starts from flops and not from the port's input budget.
  logic        address_taken;
  logic        data_taken;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_fire;
  logic        response_next;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign address_taken     = s_axil_awvalid & s_axil_awready;
  assign data_taken        = s_axil_wvalid & s_axil_wready;
  assign write_fire        = address_held & data_held;
  assign address_held_next = address_taken | (address_held & !write_fire);
  assign data_held_next    = data_taken | (data_held & !write_fire);
  assign response_next     = write_fire | (bvalid & !s_axil_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      write_address <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (data_taken) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Write response and readies, low for at least one cycle after every write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      awready <= !response_next & !address_held_next;
      wready  <= !response_next & !data_held_next;
      bvalid  <= response_next;
    end
  end

  assign s_axil_bresp = 2'b00;

  // Read address
  // The address is registered at the handshake and the data follows a cycle later, which gives
  // the gather from the lanes' settings registers a whole fabric period.
  logic        read_fire;
  logic        read_pending;
  logic        read_response_next;
  logic [11:2] read_address;
  logic [31:0] read_word;

  assign read_fire          = s_axil_arvalid & s_axil_arready;
  assign read_response_next = read_pending | (rvalid & !s_axil_rready);

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Lanes
  logic [LANES-1:0][31:0] lane_read_word;
  logic [LANES-1:0][8:0]  lane_out_w;
  logic [LANES-1:0][11:0] lane_out_h;
  logic [LANES-1:0]       lane_output_written;
  logic [20:0]            tensor_bytes;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic       lane_write;
    logic [5:0] write_offset;
    logic [5:0] read_offset;

    assign lane_write   = write_fire & (write_address[11:8] == 4'(lane + 1));
    assign write_offset = write_address[7:2];
    assign read_offset  = read_address[7:2];

    // Staging registers
    settings_t staging;

    // Register words as read
    logic [31:0] control_word;
    logic [31:0] crop_word;
    logic [31:0] ratio_word;
    logic [31:0] source_word;
    logic [31:0] output_word;
    logic [31:0] x_init_word;
    logic [31:0] x_step_word;
    logic [31:0] y_init_word;
    logic [31:0] y_step_word;
    logic [31:0] offset_r_word;
    logic [31:0] offset_g_word;
    logic [31:0] offset_b_word;
    logic [31:0] scale_word;
    logic [31:0] shift_word;
    logic [31:0] update_word;
    logic [31:0] status_word;
    logic [31:0] tensors_word;
    logic        update_pending;

    assign control_word  = {31'd0, staging.front.enable};
    assign crop_word     = {4'd0, staging.front.crop_y, 4'd0, staging.front.crop_x};
    assign ratio_word    = {19'd0, staging.front.vratio, 3'd0, staging.front.hratio};
    assign source_word   = {4'd0, staging.front.src_rows, 7'd0, staging.front.src_cols};
    assign output_word   = {4'd0, staging.front.out_h, 7'd0, staging.back.out_w};
    assign x_init_word   = {12'd0, staging.back.x_init};
    assign x_step_word   = {12'd0, staging.back.x_step};
    assign y_init_word   = {9'd0, staging.front.y_init};
    assign y_step_word   = {9'd0, staging.front.y_step};
    assign offset_r_word = {8'd0, staging.back.offset_r};
    assign offset_g_word = {8'd0, staging.back.offset_g};
    assign offset_b_word = {8'd0, staging.back.offset_b};
    assign scale_word    = {2'd0, staging.back.scale_b, staging.back.scale_g, staging.back.scale_r};
    assign shift_word    = {27'd0, staging.back.shift};
    assign update_word   = {31'd0, update_pending};
    assign status_word   = {14'd0, update_pending, lane_busy[lane], 9'd0, sticky[lane]};
    assign tensors_word  = {16'd0, tensor_count[lane]};

    // Staging writes, the gaps between fields stay unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] crop_merged;
    logic [31:0] ratio_merged;
    logic [31:0] source_merged;
    logic [31:0] output_merged;
    logic [31:0] x_init_merged;
    logic [31:0] x_step_merged;
    logic [31:0] y_init_merged;
    logic [31:0] y_step_merged;
    logic [31:0] offset_r_merged;
    logic [31:0] offset_g_merged;
    logic [31:0] offset_b_merged;
    logic [31:0] scale_merged;
    /* verilator lint_on UNUSEDSIGNAL */

    assign crop_merged     = merge_bytes(crop_word, write_data, write_strobe);
    assign ratio_merged    = merge_bytes(ratio_word, write_data, write_strobe);
    assign source_merged   = merge_bytes(source_word, write_data, write_strobe);
    assign output_merged   = merge_bytes(output_word, write_data, write_strobe);
    assign x_init_merged   = merge_bytes(x_init_word, write_data, write_strobe);
    assign x_step_merged   = merge_bytes(x_step_word, write_data, write_strobe);
    assign y_init_merged   = merge_bytes(y_init_word, write_data, write_strobe);
    assign y_step_merged   = merge_bytes(y_step_word, write_data, write_strobe);
    assign offset_r_merged = merge_bytes(offset_r_word, write_data, write_strobe);
    assign offset_g_merged = merge_bytes(offset_g_word, write_data, write_strobe);
    assign offset_b_merged = merge_bytes(offset_b_word, write_data, write_strobe);
    assign scale_merged    = merge_bytes(scale_word, write_data, write_strobe);

    // No write is accepted in the cycle after a write, so the shared multiplier has that cycle
    // for this lane's new output size before an update can copy the count
    logic output_written;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_written <= 1'b0;
      end else begin
        output_written <= lane_write & (write_offset == OUTPUT);
      end
    end

    assign lane_output_written[lane] = output_written;
    assign lane_out_w[lane]          = staging.back.out_w;
    assign lane_out_h[lane]          = staging.front.out_h;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staging <= SETTINGS_DEFAULT;
      end else begin
        if (lane_write) begin
          case (write_offset)
            CONTROL: begin
              if (write_strobe[0]) begin
                staging.front.enable <= write_data[0];
              end
            end
            CROP: begin
              staging.front.crop_x <= crop_merged[11:0];
              staging.front.crop_y <= crop_merged[27:16];
            end
            RATIO: begin
              staging.front.hratio <= clamp_ratio(ratio_merged[4:0], 5'd4);
              staging.front.vratio <= clamp_ratio(ratio_merged[12:8], 5'd1);
            end
            SOURCE: begin
              staging.front.src_cols <= clamp_columns(source_merged[8:0]);
              staging.front.src_rows <= clamp_rows(source_merged[27:16]);
            end
            OUTPUT: begin
              staging.back.out_w  <= clamp_columns(output_merged[8:0]);
              staging.front.out_h <= clamp_rows(output_merged[27:16]);
            end
            X_INIT: begin
              staging.back.x_init <= x_init_merged[19:0];
            end
            X_STEP: begin
              staging.back.x_step <= clamp_x_step(x_step_merged[19:0]);
            end
            Y_INIT: begin
              staging.front.y_init <= y_init_merged[22:0];
            end
            Y_STEP: begin
              staging.front.y_step <= clamp_y_step(y_step_merged[22:0]);
            end
            OFFSET_R: begin
              staging.back.offset_r <= offset_r_merged[23:0];
            end
            OFFSET_G: begin
              staging.back.offset_g <= offset_g_merged[23:0];
            end
            OFFSET_B: begin
              staging.back.offset_b <= offset_b_merged[23:0];
            end
            SCALE: begin
              staging.back.scale_r <= scale_merged[9:0];
              staging.back.scale_g <= scale_merged[19:10];
              staging.back.scale_b <= scale_merged[29:20];
            end
            SHIFT: begin
              if (write_strobe[0]) begin
                staging.back.shift <= write_data[4:0];
              end
            end
            default: begin
            end
          endcase
        end
        if (output_written) begin
          staging.back.total_bytes <= tensor_bytes;
        end
      end
    end

    // Pending bank and update request
    logic      update_write;
    logic      update_second;
    settings_t pending_bank;
    logic      request;

    assign update_write = lane_write & (write_offset == UPDATE) & write_strobe[0] & write_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_second <= 1'b0;
      end else begin
        update_second <= update_write;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_bank <= SETTINGS_DEFAULT;
        request      <= 1'b0;
      end else begin
        if (update_write) begin
          pending_bank <= staging;
        end
        if (update_write | update_second) begin
          request <= !update_ack[lane];
        end
      end
    end

    // The lane's reload flag, set by every reset, makes the next frame start copy the pending bank
    // as an update does, so it counts as pending too
    assign update_pending   = (request != update_ack[lane]) | update_second | reload[lane];
    assign pending[lane]    = pending_bank;
    assign update_req[lane] = request;

    // Status clear, one fabric cycle long because no write is accepted in the cycle after
    logic    clear_write;
    logic    clear;
    events_t mask;

    assign clear_write = lane_write & (write_offset == STATUS) & write_strobe[0] & (|write_data[6:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear <= 1'b0;
        mask  <= '0;
      end else begin
        clear <= clear_write;
        if (clear_write) begin
          mask <= write_data[6:0];
        end
      end
    end

    assign clear_req[lane]  = clear;
    assign clear_mask[lane] = mask;

    // Lane read word
    always_comb begin
      case (read_offset)
        CONTROL:  lane_read_word[lane] = control_word;
        CROP:     lane_read_word[lane] = crop_word;
        RATIO:    lane_read_word[lane] = ratio_word;
        SOURCE:   lane_read_word[lane] = source_word;
        OUTPUT:   lane_read_word[lane] = output_word;
        X_INIT:   lane_read_word[lane] = x_init_word;
        X_STEP:   lane_read_word[lane] = x_step_word;
        Y_INIT:   lane_read_word[lane] = y_init_word;
        Y_STEP:   lane_read_word[lane] = y_step_word;
        OFFSET_R: lane_read_word[lane] = offset_r_word;
        OFFSET_G: lane_read_word[lane] = offset_g_word;
        OFFSET_B: lane_read_word[lane] = offset_b_word;
        SCALE:    lane_read_word[lane] = scale_word;
        SHIFT:    lane_read_word[lane] = shift_word;
        UPDATE:   lane_read_word[lane] = update_word;
        STATUS:   lane_read_word[lane] = status_word;
        TENSORS:  lane_read_word[lane] = tensors_word;
        default:  lane_read_word[lane] = '0;
      endcase
    end
  end

  // Byte count, one multiplier for every lane
  logic [8:0]  written_out_w;
  logic [11:0] written_out_h;

  always_comb begin
    written_out_w = lane_out_w[0];
    written_out_h = lane_out_h[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_output_written[lane]) begin
        written_out_w = lane_out_w[lane];
        written_out_h = lane_out_h[lane];
      end
    end
  end

  assign tensor_bytes = 21'(written_out_w) * 21'(written_out_h) * 21'd3;

  // Read word
  always_comb begin
    read_word = '0;
    if (read_address[11:8] == 4'd0) begin
      if (read_address[7:2] == ID) begin
        read_word = ID_VALUE;
      end
      if (read_address[7:2] == LANE_COUNT) begin
        read_word = 32'(LANES);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_address[11:8] == 4'(lane + 1)) begin
        read_word = lane_read_word[lane];
      end
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      arready      <= 1'b0;
      rvalid       <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      read_pending <= read_fire;
      arready      <= !read_response_next & !read_fire;
      rvalid       <= read_response_next;
      if (read_pending) begin
        s_axil_rdata <= read_word;
      end
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
