// Vertical interpolator, V = w*S_r + (16 - w)*S_(r-1) per channel in two stages
module rsz_vinterp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // completed row and stored row, one column
  input  logic            row_valid,
  input  logic [47:0]     row_current,
  input  logic [47:0]     row_previous,
  input  logic [7:0]      row_col,
  input  logic            row_last,
  input  rsz_pkg::line_t  row_line,

  // vertical result, {B[62:42], G[41:21], R[20:0]}
  output logic            vert_valid,
  output logic [62:0]     vert_data,
  output logic [7:0]      vert_col,
  output logic            vert_last,
  output rsz_pkg::line_t  vert_line,

  output logic            busy
);

  import rsz_pkg::*;

  // We build the product from masked rows instead of a multiplier, so that a zero weight gives 0
  // in simulation too when the stored row was never written (row 0 of a window)
  function automatic logic [20:0] weigh(logic [15:0] value, logic [4:0] weight);
    logic [20:0] total;
    total = '0;
    for (int k = 0; k < 5; k++) begin
      total = total + ({21{weight[k]}} & (21'(value) << k));
    end
    return total;
  endfunction

  // Valid pipeline
  logic stage_valid;
  logic valid_clk;

  rsz_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (row_valid | stage_valid | vert_valid),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      vert_valid  <= 1'b0;
    end else begin
      stage_valid <= row_valid;
      vert_valid  <= stage_valid;
    end
  end

  // Stage 1: current sum and weighted stored sum
  logic [3:0]  complement;
  logic [47:0] current;
  logic [59:0] weighted_previous;
  logic [7:0]  stage_col;
  logic        stage_last;
  line_t       stage_line;
  logic        stage_clk;

  assign complement = 4'(5'd16 - row_line.weight);

  rsz_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (row_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    current    <= row_current;
    stage_col  <= row_col;
    stage_last <= row_last;
    stage_line <= row_line;
    for (int ch = 0; ch < 3; ch++) begin
      weighted_previous[20*ch +: 20] <= 20'(weigh(row_previous[16*ch +: 16], {1'b0, complement}));
    end
  end

  // Stage 2: vertical result
  logic output_clk;

  rsz_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vert_col  <= stage_col;
    vert_last <= stage_last;
    vert_line <= stage_line;
    for (int ch = 0; ch < 3; ch++) begin
      vert_data[21*ch +: 21] <= weigh(current[16*ch +: 16], stage_line.weight)
                                + 21'(weighted_previous[20*ch +: 20]);
    end
  end

  assign busy = stage_valid | vert_valid;

  // Stage count of the BIST token delay
  assert property (@(posedge clk) disable iff (!rst_n) vert_valid == $past(row_valid, VINTERP_STAGES));

endmodule
