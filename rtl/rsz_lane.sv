// One ROI lane: crop, box prescale, bilinear resize, normalize and pack
module rsz_lane (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fabric_rst_n,
  input  logic                 scan_en,

  // broadcast input beat
  input  logic                 beat_valid,
  input  logic [47:0]          beat_data,
  input  logic                 beat_sof,
  input  logic                 beat_eol,

  // register file, fabric clock
  input  rsz_pkg::settings_t   pending,
  input  logic                 update_req,
  output logic                 update_ack,
  output logic                 reload,
  input  logic                 clear_req,
  input  rsz_pkg::events_t     clear_mask,
  output rsz_pkg::events_t     sticky,
  output logic                 busy,
  output logic [15:0]          tensor_count,

  // lane FIFO towards the output arbiter
  output logic                 fifo_valid,
  output logic [63:0]          fifo_data,
  output logic [7:0]           fifo_keep,
  output logic                 fifo_last,
  input  logic                 fifo_pop,

  // BIST, lane stage
  input  logic                 bist_en,
  input  logic                 bist_block,
  input  logic                 bist_wake,
  input  logic [1:0]           bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [7:0]           bist_addr,
  input  logic [47:0]          bist_din,
  input  logic [47:0]          bist_bm,
  output logic [47:0]          column_capture,
  output logic [47:0]          row_capture
);

  import rsz_pkg::*;

  // Lane root clock
  logic root_enable;
  logic root_clk;

  rsz_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  // Control on the free-running clock
  logic        lane_valid;
  logic [47:0] lane_data;
  logic        lane_eol;
  logic        lane_sof;
  logic        row_active;
  line_t       line;
  front_t      front;
  back_t [1:0] bank;
  logic        token_valid;
  logic [1:0]  token_tag;
  logic        token_pair;
  logic        short_line;
  logic        pixel_beyond;
  logic        pack_padding;
  logic        pack_done;
  logic        pack_overflow;
  logic        pack_skipped;
  logic        pack_closed;
  logic [1:0]  pack_closed_tag;
  logic [6:0]  unit_busy;

  rsz_lane_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sof      (beat_sof),
    .beat_eol      (beat_eol),
    .pending       (pending),
    .update_req    (update_req),
    .update_ack    (update_ack),
    .reload        (reload),
    .clear_req     (clear_req),
    .clear_mask    (clear_mask),
    .sticky        (sticky),
    .busy          (busy),
    .tensor_count  (tensor_count),
    .bist_en       (bist_en),
    .bist_block    (bist_block),
    .bist_wake     (bist_wake),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_eol      (lane_eol),
    .lane_sof      (lane_sof),
    .row_active    (row_active),
    .line          (line),
    .front         (front),
    .bank          (bank),
    .token_valid   (token_valid),
    .token_tag     (token_tag),
    .token_pair    (token_pair),
    .short_line    (short_line),
    .pixel_beyond  (pixel_beyond),
    .pack_padding  (pack_padding),
    .pack_done     (pack_done),
    .pack_overflow (pack_overflow),
    .pack_skipped  (pack_skipped),
    .pack_closed   (pack_closed),
    .pack_closed_tag(pack_closed_tag),
    .unit_busy     (unit_busy),
    .root_enable   (root_enable)
  );

  // Crop and horizontal prescale
  logic        hcol_valid;
  logic [35:0] hcol_sum;
  logic [7:0]  hcol_col;
  logic        hcol_last;
  line_t       hcol_line;

  rsz_hscale u_hscale (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_eol   (lane_eol),
    .lane_sof   (lane_sof),
    .row_active (row_active),
    .line       (line),
    .front      (front),
    .short_line (short_line),
    .col_valid  (hcol_valid),
    .col_sum    (hcol_sum),
    .col_index  (hcol_col),
    .col_last   (hcol_last),
    .col_line   (hcol_line),
    .busy       (unit_busy[0])
  );

  // Vertical box accumulator and its column-sum SRAM
  logic        vsum_valid;
  logic [47:0] vsum_data;
  logic [7:0]  vsum_col;
  logic        vsum_last;
  line_t       vsum_line;

  rsz_vaccum u_vaccum (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .col_valid  (hcol_valid),
    .col_sum    (hcol_sum),
    .col_index  (hcol_col),
    .col_last   (hcol_last),
    .col_line   (hcol_line),
    .sum_valid  (vsum_valid),
    .sum_data   (vsum_data),
    .sum_col    (vsum_col),
    .sum_last   (vsum_last),
    .sum_line   (vsum_line),
    .bist_en    (bist_en),
    .bist_block (bist_block),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .capture    (column_capture),
    .busy       (unit_busy[1])
  );

  // Row buffer of the last completed prescaled row
  logic        row_valid;
  logic [47:0] row_current;
  logic [47:0] row_previous;
  logic [7:0]  row_col;
  logic        row_last;
  line_t       row_line;

  rsz_rowbuf u_rowbuf (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sum_valid    (vsum_valid),
    .sum_data     (vsum_data),
    .sum_col      (vsum_col),
    .sum_last     (vsum_last),
    .sum_line     (vsum_line),
    .row_valid    (row_valid),
    .row_current  (row_current),
    .row_previous (row_previous),
    .row_col      (row_col),
    .row_last     (row_last),
    .row_line     (row_line),
    .bist_en      (bist_en),
    .bist_block   (bist_block),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .capture      (row_capture),
    .busy         (unit_busy[2])
  );

  // Vertical interpolation
  logic        vert_valid;
  logic [62:0] vert_data;
  logic [7:0]  vert_col;
  logic        vert_last;
  line_t       vert_line;

  rsz_vinterp u_vinterp (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_current  (row_current),
    .row_previous (row_previous),
    .row_col      (row_col),
    .row_last     (row_last),
    .row_line     (row_line),
    .vert_valid   (vert_valid),
    .vert_data    (vert_data),
    .vert_col     (vert_col),
    .vert_last    (vert_last),
    .vert_line    (vert_line),
    .busy         (unit_busy[3])
  );

  // Horizontal interpolation
  logic        pix_valid;
  logic [71:0] pix_data;
  logic        pix_first;
  logic        pix_beyond;
  logic [1:0]  pix_tag;

  rsz_hinterp u_hinterp (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .vert_valid (vert_valid),
    .vert_data  (vert_data),
    .vert_col   (vert_col),
    .vert_last  (vert_last),
    .vert_line  (vert_line),
    .bank       (bank),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_first  (pix_first),
    .pix_beyond (pix_beyond),
    .pix_tag    (pix_tag),
    .busy       (unit_busy[4])
  );

  assign pixel_beyond = pix_beyond;

  // Normalizer
  logic        norm_valid;
  logic [23:0] norm_bytes;
  logic        norm_first;
  logic        norm_beyond;
  logic [1:0]  norm_tag;

  rsz_normalize u_normalize (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_beyond  (pix_beyond),
    .pix_tag     (pix_tag),
    .bank        (bank),
    .norm_valid  (norm_valid),
    .norm_bytes  (norm_bytes),
    .norm_first  (norm_first),
    .norm_beyond (norm_beyond),
    .norm_tag    (norm_tag),
    .busy        (unit_busy[5])
  );

  // Packer and lane FIFO
  rsz_pack u_pack (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .norm_valid   (norm_valid),
    .norm_bytes   (norm_bytes),
    .norm_first   (norm_first),
    .norm_beyond  (norm_beyond),
    .norm_tag     (norm_tag),
    .token_valid  (token_valid),
    .token_tag    (token_tag),
    .token_pair   (token_pair),
    .bank         (bank),
    .padding      (pack_padding),
    .done         (pack_done),
    .overflow     (pack_overflow),
    .skipped      (pack_skipped),
    .closed       (pack_closed),
    .closed_tag   (pack_closed_tag),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_keep    (fifo_keep),
    .fifo_last    (fifo_last),
    .fifo_pop     (fifo_pop),
    .busy         (unit_busy[6])
  );

endmodule
