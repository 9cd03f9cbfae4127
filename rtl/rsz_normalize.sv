// Normalizer. Each channel takes d = P - offset, p = d * scale and q = p / 2**shift rounded half
// to even, and saturates q to a signed byte. The stages are the subtraction, two for the 25 x 10
// multiply (two 25 x 5 halves, then their sum) and the rounding shift, with settings taken from
// the bank of each pixel's own tensor. A beyond marker without a pixel passes in the same 4 cycles.
module rsz_normalize (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // interpolated pixel, {B[71:48], G[47:24], R[23:0]}
  input  logic                 pix_valid,
  input  logic [71:0]          pix_data,
  input  logic                 pix_first,
  input  logic                 pix_beyond,
  input  logic [1:0]           pix_tag,

  // Only the offsets, scales and shift of each bank are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsz_pkg::back_t [1:0] bank,
  /* verilator lint_on UNUSEDSIGNAL */

  // normalized pixel, {B[23:16], G[15:8], R[7:0]}
  output logic                 norm_valid,
  output logic [23:0]          norm_bytes,
  output logic                 norm_first,
  output logic                 norm_beyond,
  output logic [1:0]           norm_tag,

  output logic                 busy
);

  // Round half to even and saturate to -128..127
  function automatic logic [7:0] round_byte(logic signed [34:0] product, logic [4:0] shift);
    logic signed [34:0] floor;
    logic [34:0]        fraction_mask;
    logic               guard;
    logic               sticky_bit;
    logic               round_up;
    logic               in_range;
    logic               positive_limit;
    logic               negative_limit;
    floor          = product >>> shift;
    fraction_mask  = ~({35{1'b1}} << shift);
    guard          = |(product & (fraction_mask & ~(fraction_mask >> 1)));
    sticky_bit     = |(product & (fraction_mask >> 1));
    round_up       = guard & (sticky_bit | floor[0]);
    in_range       = (&floor[34:7]) | ~(|floor[34:7]);
    positive_limit = !floor[34] & (!in_range | (round_up & (floor[7:0] == 8'h7f)));
    negative_limit = floor[34] & !in_range;
    if (positive_limit) begin
      return 8'h7f;
    end
    if (negative_limit) begin
      return 8'h80;
    end
    return floor[7:0] + 8'(round_up);
  endfunction

  // Flag pipeline, one entry per stage
  logic [4:1] pixel_valid;
  logic [4:1] beyond;
  logic [4:1] first;
  logic [4:1][1:0] tag;
  logic       flag_clk;

  rsz_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (pix_valid | pix_beyond | (|pixel_valid) | (|beyond)),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= '0;
      beyond      <= '0;
    end else begin
      pixel_valid <= {pixel_valid[3:1], pix_valid};
      beyond      <= {beyond[3:1], pix_beyond};
    end
  end

  always_ff @(posedge flag_clk) begin
    first  <= {first[3:1], pix_first};
    tag    <= {tag[3:1], pix_tag};
  end

  // Stage 1: difference to the offset
  // The scales are taken here too, so that the bank select stays off the multiplier path.
  logic [2:0][23:0] offset;
  logic [2:0][24:0] difference;
  logic [2:0][4:0]  scale_low;
  logic [2:0][4:0]  scale_high;
  logic             difference_clk;

  assign offset[0] = bank[pix_tag[0]].offset_r;
  assign offset[1] = bank[pix_tag[0]].offset_g;
  assign offset[2] = bank[pix_tag[0]].offset_b;

  rsz_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (pix_valid),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    scale_low[0]  <= bank[pix_tag[0]].scale_r[4:0];
    scale_low[1]  <= bank[pix_tag[0]].scale_g[4:0];
    scale_low[2]  <= bank[pix_tag[0]].scale_b[4:0];
    scale_high[0] <= bank[pix_tag[0]].scale_r[9:5];
    scale_high[1] <= bank[pix_tag[0]].scale_g[9:5];
    scale_high[2] <= bank[pix_tag[0]].scale_b[9:5];
    for (int ch = 0; ch < 3; ch++) begin
      difference[ch] <= {1'b0, pix_data[24*ch +: 24]} - {1'b0, offset[ch]};
    end
  end

  // Stage 2: products with the low and high halves of the scale
  logic [2:0][29:0] product_low;
  logic [2:0][29:0] product_high;
  logic             half_product_clk;

  rsz_clock_gate u_half_product_gate (
    .clk     (clk),
    .enable  (pixel_valid[1]),
    .scan_en (scan_en),
    .gclk    (half_product_clk)
  );

  always_ff @(posedge half_product_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      product_low[ch]  <= 30'(signed'(difference[ch])) * 30'(signed'({1'b0, scale_low[ch]}));
      product_high[ch] <= 30'(signed'(difference[ch])) * 30'(signed'({1'b0, scale_high[ch]}));
    end
  end

  // Stage 3: full product, with the shift taken along for the rounding stage
  logic [2:0][34:0] product;
  logic [4:0]       shift;
  logic             product_clk;

  rsz_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (pixel_valid[2]),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    shift <= bank[tag[2][0]].shift;
    for (int ch = 0; ch < 3; ch++) begin
      product[ch] <= 35'(signed'(product_low[ch])) + (35'(signed'(product_high[ch])) <<< 5);
    end
  end

  // Stage 4: rounding shift and saturation
  logic byte_clk;

  rsz_clock_gate u_byte_gate (
    .clk     (clk),
    .enable  (pixel_valid[3]),
    .scan_en (scan_en),
    .gclk    (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      norm_bytes[8*ch +: 8] <= round_byte(product[ch], shift);
    end
  end

  assign norm_valid  = pixel_valid[4];
  assign norm_first  = first[4];
  assign norm_beyond = beyond[4];
  assign norm_tag    = tag[4];
  assign busy        = (|pixel_valid) | (|beyond);

  // Stage count of the BIST token delay
  assert property (@(posedge clk) disable iff (!rst_n) norm_valid == $past(pix_valid, rsz_pkg::NORMALIZE_STAGES));
  assert property (@(posedge clk) disable iff (!rst_n) norm_beyond == $past(pix_beyond, rsz_pkg::NORMALIZE_STAGES));

endmodule
