// Horizontal interpolator. A position generator walks x_i = x_init + i*x_step along each output
// row, restarting at column 0 with the settings of the row's tensor. When the incoming column is
// c_i we emit P = u*V[c_i] + (16 - u)*V[c_i - 1] two cycles later and move on to the next i.
// A row that ends with positions still owed gives a beyond marker in the slot of its last column.
module rsz_hinterp (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // vertical results of one output row, in column order
  input  logic                 vert_valid,
  input  logic [62:0]          vert_data,
  input  logic [7:0]           vert_col,
  input  logic                 vert_last,

  // Only the output row flags and the column settings are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsz_pkg::line_t       vert_line,
  input  rsz_pkg::back_t [1:0] bank,
  /* verilator lint_on UNUSEDSIGNAL */

  // interpolated pixel, {B[71:48], G[47:24], R[23:0]}
  output logic                 pix_valid,
  output logic [71:0]          pix_data,
  output logic                 pix_first,
  output logic                 pix_beyond,
  output logic [1:0]           pix_tag,

  output logic                 busy
);

  // We build the product from masked rows instead of a multiplier, so that a zero weight gives 0
  // in simulation too when the stored value is still unknown
  function automatic logic [24:0] weigh(logic [20:0] value, logic [4:0] weight);
    logic [24:0] total;
    total = '0;
    for (int k = 0; k < 5; k++) begin
      total = total + ({25{weight[k]}} & (25'(value) << k));
    end
    return total;
  endfunction

  // Column position
  logic [19:0] x_init;
  logic [19:0] x_step;
  logic [8:0]  out_w;
  logic        row_start;
  logic [20:0] position;
  logic [8:0]  index;
  logic [9:0]  target;
  logic        position_hit;
  logic        start_hit;
  logic        hit;
  logic        owed;
  logic        owed_after_hit;
  logic        beyond;

  assign x_init         = bank[vert_line.tag[0]].x_init;
  assign x_step         = bank[vert_line.tag[0]].x_step;
  assign out_w          = bank[vert_line.tag[0]].out_w;
  assign row_start      = vert_col == 8'd0;
  assign target         = 10'(position[20:12]) + 10'(position[11:8] != 4'd0);
  assign position_hit   = (index < out_w) & (target == 10'(vert_col));
  assign start_hit      = x_init[19:8] == 12'd0;
  assign owed           = index < out_w;
  assign owed_after_hit = 10'(index) + 10'd1 < 10'(out_w);

  // Column 0 restarts the row from x_init, where i = 0 is always owed. We evaluate the restart
  // and the running position side by side and let row_start pick one, which keeps the column-0
  // test off the long paths. A hit at column 0 needs x_init < 1/16, so its weights are always
  // u = 16 and 16 - u = 0, and the term of V[c - 1] is cleared after the product.
  logic [3:0] complement;
  logic [4:0] weight;

  assign hit        = vert_valid & (row_start ? start_hit : position_hit);
  assign beyond     = vert_valid & vert_last
                    & (row_start ? (!hit | (out_w != 9'd1)) : (hit ? owed_after_hit : owed));
  assign complement = 4'(5'd16 - {1'b0, position[11:8]});
  assign weight     = row_start ? 5'd16 : {position[11:8] == 4'd0, position[11:8]};

  // Previous result and running position
  // A position after a hit at a column below 256 stays below 2**21, so the sums never wrap.
  logic [62:0] previous;
  logic [20:0] position_step;
  logic [20:0] start_step;
  logic        column_clk;

  assign position_step = position + 21'(x_step);
  assign start_step    = 21'(x_init) + 21'(x_step);

  rsz_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (vert_valid),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    previous <= vert_data;
    if (row_start) begin
      position <= hit ? start_step : 21'(x_init);
      index    <= 9'(hit);
    end else begin
      position <= hit ? position_step : position;
      index    <= index + 9'(hit);
    end
  end

  // Flag pipeline
  logic hit_q;
  logic beyond_q;
  logic first_q;
  logic [1:0] tag_q;
  logic flag_clk;

  rsz_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (vert_valid | hit_q | beyond_q | pix_valid | pix_beyond),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q      <= 1'b0;
      beyond_q   <= 1'b0;
      pix_valid  <= 1'b0;
      pix_beyond <= 1'b0;
    end else begin
      hit_q      <= hit;
      beyond_q   <= beyond;
      pix_valid  <= hit_q;
      pix_beyond <= beyond_q;
    end
  end

  always_ff @(posedge flag_clk) begin
    first_q    <= vert_line.first_out_row & (row_start | (index == 9'd0));
    tag_q      <= vert_line.tag;
    pix_first  <= first_q;
    pix_tag    <= tag_q;
  end

  // Stage 1: weights and the term of V[c - 1]
  logic [4:0]  weight_q;
  logic [71:0] weighted_previous;
  logic        stage_clk;

  rsz_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (hit),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    weight_q <= weight;
    for (int ch = 0; ch < 3; ch++) begin
      weighted_previous[24*ch +: 24] <= row_start ? 24'd0
                                        : 24'(weigh(previous[21*ch +: 21], {1'b0, complement}));
    end
  end

  // Stage 2: by now previous holds V[c], which gives the second term
  logic output_clk;

  rsz_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (hit_q),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      pix_data[24*ch +: 24] <= 24'(weigh(previous[21*ch +: 21], weight_q)
                                   + 25'(weighted_previous[24*ch +: 24]));
    end
  end

  assign busy = hit_q | beyond_q | pix_valid | pix_beyond;

  // Stage count of the BIST token delay
  assert property (@(posedge clk) disable iff (!rst_n) pix_valid == $past(hit, rsz_pkg::HINTERP_STAGES));
  assert property (@(posedge clk) disable iff (!rst_n) pix_beyond == $past(beyond, rsz_pkg::HINTERP_STAGES));

endmodule
