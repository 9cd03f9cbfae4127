// ISP stream input register and lane broadcast
module rsz_axis_in (
  input  logic        clk,
  // The ready register resets through D, the others on the reset pin, and the port is low
  // whenever the reset is
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        beat_valid,
  output logic [47:0] beat_data,
  output logic        beat_sof,
  output logic        beat_eol
);

  logic ready;
  logic beat_accept;

  assign beat_accept = s_axis_tvalid & s_axis_tready;

  // Ready, high outside reset. The register takes the reset one edge after the registers on the
  // reset pin, so the port is gated by the reset itself and closes on the edge where they do.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign s_axis_tready = ready & rst_n;

  // Beat valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  // The broadcast bus spans every lane, so we hold it between beats instead of loading idle data
  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_data <= s_axis_tdata;
      beat_sof  <= s_axis_tuser;
      beat_eol  <= s_axis_tlast;
    end
  end

endmodule
