// Round-robin arbiter over the lane FIFOs and the DMA stream output register.
// The arbiter pops one FIFO head per cycle, preferring the lanes after the last one served, and
// only while the skid buffer is empty. A word popped in a cycle where the DMA does not
// take the output register goes to the skid buffer, so m_axis_tready only steers these two
// registers and never reaches the arbiter or fifo_pop.
module rsz_axis_out #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  // Output registers reset through D, the others on the reset pin, and the valid port is low
  // whenever the reset is
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [LANES-1:0]       fifo_valid,
  input  logic [LANES-1:0][63:0] fifo_data,
  input  logic [LANES-1:0][7:0]  fifo_keep,
  input  logic [LANES-1:0]       fifo_last,
  output logic [LANES-1:0]       fifo_pop,

  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [1:0]             m_axis_tdest,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  dest;
  } word_t;

  logic [1:0] last_lane;
  logic       output_valid;
  logic       skid_valid;
  word_t      skid_word;
  word_t      output_word;

  // Round-robin grant, lanes after the last one served first
  logic       grant_valid;
  logic [1:0] grant_lane;

  always_comb begin
    grant_valid = |fifo_valid;
    grant_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (fifo_valid[lane]) begin
        grant_lane = 2'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (fifo_valid[lane] && 2'(lane) > last_lane) begin
        grant_lane = 2'(lane);
      end
    end
  end

  // FIFO pop
  logic pop;

  assign pop = grant_valid & !skid_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fifo_pop[lane] = pop & (grant_lane == 2'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else if (pop) begin
      last_lane <= grant_lane;
    end
  end

  // Head of the granted FIFO
  word_t head_word;

  always_comb begin
    head_word.data = fifo_data[0];
    head_word.keep = fifo_keep[0];
    head_word.last = fifo_last[0];
    head_word.dest = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (grant_lane == 2'(lane)) begin
        head_word.data = fifo_data[lane];
        head_word.keep = fifo_keep[lane];
        head_word.last = fifo_last[lane];
        head_word.dest = 2'(lane);
      end
    end
  end

  // Skid buffer
  logic output_free;

  assign output_free = !output_valid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_free & (skid_valid | pop);
    end
  end

  // The skid buffer is empty whenever we pop, so it loads every popped word and only its valid
  // depends on m_axis_tready
  always_ff @(posedge clk) begin
    if (pop) begin
      skid_word <= head_word;
    end
  end

  // Output register. Its valid takes the reset one edge after the registers on the reset pin, so
  // the port is gated by the reset itself and no word leaves after they are cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid | pop;
    end
  end

  assign m_axis_tvalid = output_valid & rst_n;

  // Keep, last and dest are reset and load only with a word, so they are never unknown at the port
  logic load_output;

  assign load_output = output_free & (skid_valid | pop);

  always_ff @(posedge clk) begin
    if (load_output) begin
      output_word.data <= skid_valid ? skid_word.data : head_word.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_word.keep <= '0;
      output_word.last <= 1'b0;
      output_word.dest <= '0;
    end else if (load_output) begin
      output_word.keep <= skid_valid ? skid_word.keep : head_word.keep;
      output_word.last <= skid_valid ? skid_word.last : head_word.last;
      output_word.dest <= skid_valid ? skid_word.dest : head_word.dest;
    end
  end

  assign m_axis_tdata = output_word.data;
  assign m_axis_tkeep = output_word.keep;
  assign m_axis_tlast = output_word.last;
  assign m_axis_tdest = output_word.dest;

endmodule
