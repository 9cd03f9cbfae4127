// SRAM BIST port registers, pin stage and per-lane stage.
// The pin stage registers every BIST input, and a second stage in each lane drives that lane's
// SRAM BIST pins, so an SRAM sees a command two edges after the pins. bist_sel travels with the
// command and picks the lane capture register one edge after the SRAM read is captured, which puts
// the read data on bist_dout four edges after the pins.
module rsz_bist_if #(
  parameter int LANES = 3
) (
  input  logic                      clk,
  // Output registers reset through D and the others on the reset pin
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                      bist_en,
  input  logic [2*LANES-1:0]        bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [7:0]                bist_addr,
  input  logic [47:0]               bist_din,
  input  logic [47:0]               bist_bm,
  input  logic [2:0]                bist_sel,
  output logic [47:0]               bist_dout,

  output logic [LANES-1:0]          lane_bist_en,
  output logic [LANES-1:0]          lane_bist_block,
  output logic [LANES-1:0][1:0]     lane_bist_men,
  output logic [LANES-1:0]          lane_bist_wen,
  output logic [LANES-1:0]          lane_bist_ren,
  output logic [LANES-1:0][7:0]     lane_bist_addr,
  output logic [LANES-1:0][47:0]    lane_bist_din,
  output logic [LANES-1:0][47:0]    lane_bist_bm,
  input  logic [2*LANES-1:0][47:0]  capture
);

  // Pin stage
  logic               pin_en;
  logic [2*LANES-1:0] pin_men;
  logic               pin_wen;
  logic               pin_ren;
  logic [7:0]         pin_addr;
  logic [47:0]        pin_din;
  logic [47:0]        pin_bm;
  logic [2:0]         select_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_en     <= 1'b0;
      pin_men    <= '0;
      pin_wen    <= 1'b0;
      pin_ren    <= 1'b0;
      select_pin <= '0;
    end else begin
      pin_en     <= bist_en;
      pin_men    <= bist_men;
      pin_wen    <= bist_wen;
      pin_ren    <= bist_ren;
      select_pin <= bist_sel;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= bist_addr;
    pin_din  <= bist_din;
    pin_bm   <= bist_bm;
  end

  // Lane stage
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        enable;
    logic        enable_delayed;
    logic [1:0]  memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [7:0]  address;
    logic [47:0] write_data;
    logic [47:0] bit_mask;

    // Keep one stage per lane beside its SRAMs. Without keep, synthesis merges the
    // lanes' identical registers into one set that drives both lanes across the die.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable         <= 1'b0;
        enable_delayed <= 1'b0;
        memory_enable  <= '0;
        write_enable   <= 1'b0;
        read_enable    <= 1'b0;
      end else begin
        enable         <= pin_en;
        enable_delayed <= enable;
        memory_enable  <= pin_men[2*lane+1:2*lane];
        write_enable   <= pin_wen;
        read_enable    <= pin_ren;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      address    <= pin_addr;
      write_data <= pin_din;
      bit_mask   <= pin_bm;
    end

    // The pin stage already holds the next enable, so the block covers the cycle before a change
    // of A_BIST_EN as well as the cycle after it
    assign lane_bist_block[lane] = (pin_en ^ enable) | (enable ^ enable_delayed);

    assign lane_bist_en[lane]   = enable;
    assign lane_bist_men[lane]  = memory_enable;
    assign lane_bist_wen[lane]  = write_enable;
    assign lane_bist_ren[lane]  = read_enable;
    assign lane_bist_addr[lane] = address;
    assign lane_bist_din[lane]  = write_data;
    assign lane_bist_bm[lane]   = bit_mask;
  end

  // Select pipeline, SRAM access at the third stage and lane capture at the fourth
  logic [2:0] select_lane;
  logic [2:0] select_access;
  logic [2:0] select_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_lane    <= '0;
      select_access  <= '0;
      select_capture <= '0;
    end else begin
      select_lane    <= select_pin;
      select_access  <= select_lane;
      select_capture <= select_access;
    end
  end

  // Read data
  logic [47:0] read_data;

  always_comb begin
    read_data = '0;
    for (int sram = 0; sram < 2*LANES; sram++) begin
      if (select_capture == 3'(sram)) begin
        read_data = capture[sram];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= read_data;
    end
  end

endmodule
