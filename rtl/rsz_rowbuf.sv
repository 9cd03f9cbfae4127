// Row buffer of one lane, holding the last completed prescaled row.
// Every completed row is written into the row-buffer SRAM, and a row that
// produces output first reads the stored row, so each column leaves with both
// rows. The SRAM keeps the column-sum schedule: read at t, captured at t+1,
// passed on at t+2 and written back at t+3.
module rsz_rowbuf (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           sum_valid,
  input  logic [47:0]    sum_data,
  input  logic [7:0]     sum_col,
  input  logic           sum_last,
  input  rsz_pkg::line_t sum_line,

  output logic           row_valid,
  output logic [47:0]    row_current,
  output logic [47:0]    row_previous,
  output logic [7:0]     row_col,
  output logic           row_last,
  output rsz_pkg::line_t row_line,

  input  logic           bist_en,
  input  logic           bist_block,
  input  logic           bist_men,
  input  logic           bist_wen,
  input  logic           bist_ren,
  input  logic [7:0]     bist_addr,
  input  logic [47:0]    bist_din,
  input  logic [47:0]    bist_bm,
  output logic [47:0]    capture,
  output logic           busy
);

  import rsz_pkg::*;

  // Pipeline control
  logic read_issued;
  logic read_sampled;
  logic read_captured;
  logic control_clk;

  // Sums leave the accumulator only in write slots, at least two cycles apart,
  // and stay on sum_data for two cycles. The read can therefore go out in the
  // next cycle, a read slot, and the row stage takes the sum a cycle later.
  logic [47:0] stage_sum;
  logic [7:0]  stage_col;
  logic        stage_last;
  line_t       stage_line;
  logic        stage_clk;

  rsz_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_sum <= sum_data;
    stage_col <= sum_col;
    stage_last <= sum_last;
    stage_line <= sum_line;
  end

  // Steps of each row column, from arrival to output
  rsz_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (sum_valid | busy),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_issued <= sum_valid;
      read_sampled <= read_issued;
      read_captured <= read_sampled;
      row_valid <= read_captured & stage_line.out_row;
    end
  end

  // SRAM port registers
  logic       sram_men;
  logic       sram_wen;
  logic       sram_ren;
  logic [7:0] sram_addr;
  logic       port_clk;

  rsz_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (sum_valid | read_captured | sram_men),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // Only rows that produce output read, and every row is written
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
    end else if (sum_valid) begin
      sram_men <= sum_line.out_row;
    end else begin
      sram_men <= read_captured;
    end
  end

  always_ff @(posedge port_clk) begin
    if (sum_valid) begin
      sram_wen <= 1'b0;
      sram_ren <= 1'b1;
      sram_addr <= sum_col;
    end else if (read_captured) begin
      sram_wen <= 1'b1;
      sram_ren <= 1'b0;
      sram_addr <= stage_col;
    end
  end

  // Row-buffer SRAM
  logic        sram_clk;
  logic        memory_enable;
  logic        bist_memory_enable;
  logic [47:0] sram_dout;
  logic [47:0] write_data;

  rsz_clock_gate u_sram_gate (
    .clk     (clk),
    .enable  (sram_men | bist_en | bist_block),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  // The BIST block window is only known in its own cycle, so both memory
  // enables are masked after their registers.
  assign memory_enable = sram_men & ~bist_en & ~bist_block;
  assign bist_memory_enable = bist_men & ~bist_block;

  rsz_sram u_row_buffer (
    .clk       (sram_clk),
    .men       (memory_enable),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (write_data),
    .dout      (sram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_memory_enable),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // BIST enable rule of the SRAM datasheet, judged once reset has acted
  always_ff @(posedge sram_clk) begin
    if (rst_n) begin
      assert (!(memory_enable && (bist_en || bist_block)));
      assert (!(bist_memory_enable && bist_block));
    end
  end

  // Read capture, open in BIST as well
  logic [47:0] read_data;
  logic        read_clk;

  rsz_clock_gate u_read_gate (
    .clk     (clk),
    .enable  ((read_sampled & stage_line.out_row) | bist_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_dout;
  end

  assign capture = read_data;

  // Row output and write-back data
  logic row_clk;

  rsz_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (read_captured),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    write_data <= stage_sum;
    row_col <= stage_col;
    row_last <= stage_last;
    row_line <= stage_line;
  end

  assign row_current = write_data;

  // With vratio 1 and short lines, a row reads a column before the previous
  // row's write-back of it, so the last written row is taken whenever the column
  // matches.
  logic previous_clk;

  rsz_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (read_captured & stage_line.out_row),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (row_col == stage_col) begin
      row_previous <= write_data;
    end else begin
      row_previous <= read_data;
    end
  end

  assign busy = read_issued | read_sampled | read_captured | row_valid | sram_men;

  // Stage count of the BIST token delay, from the read slot to row_valid
  assert property (@(posedge clk) disable iff (!rst_n) row_valid == $past(sram_men & sram_ren, ROWBUF_READ_STAGES));

endmodule
