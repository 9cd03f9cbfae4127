// Reset window of one clock domain as seen at the ports
module rsz_tb_reset_window (
  input  logic clk,
  input  logic rst_n
);

  // Samples of the reset input at the last rising edges, newest in bit 0. Starting from
  // all ones keeps the first edges of a power-up reset out of the blocked window.
  logic [7:0] samples = 8'hFF;
  bit         acted = 1'b0;

  always @(posedge clk) begin
    samples = {samples[6:0], rst_n};
    if (samples[2] == 1'b0) acted = 1'b1;
  end

  // With n and m the first edges that see the reset low and high again, edges n+2 to m+2
  // are blocked: the port closes with the logic behind it, two synchronizer stages after the
  // input falls, and opens after the two stages and the port register.
  function automatic bit blocked();
    return samples[1] == 1'b0 || samples[2] == 1'b0;
  endfunction

  // Ports must be out of reset by the next edge, with one edge of slack at either end
  function automatic bit released();
    return acted && samples[3:1] == 3'b111;
  endfunction

  function automatic bit recent();
    return samples != 8'hFF;
  endfunction

endmodule
