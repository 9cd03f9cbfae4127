// Shared types of the Pompano-RSZ lanes
package rsz_pkg;

  // Settings that the lane's front end uses from frame start on
  typedef struct packed {
    logic        enable;
    logic [11:0] crop_x;
    logic [11:0] crop_y;
    logic [4:0]  hratio;
    logic [4:0]  vratio;
    logic [8:0]  src_cols;
    logic [11:0] src_rows;
    logic [11:0] out_h;
    logic [22:0] y_init;
    logic [22:0] y_step;
  } front_t;

  // Settings that stay with a tensor until its last byte is queued
  typedef struct packed {
    logic [8:0]  out_w;
    logic [19:0] x_init;
    logic [19:0] x_step;
    logic [23:0] offset_r;
    logic [23:0] offset_g;
    logic [23:0] offset_b;
    logic [9:0]  scale_r;
    logic [9:0]  scale_g;
    logic [9:0]  scale_b;
    logic [4:0]  shift;
    logic [20:0] total_bytes;
  } back_t;

  // One lane's register bank, as the register file holds it
  typedef struct packed {
    front_t front;
    back_t  back;
  } settings_t;

  // Per-line flags, carried with every column of the line. The tensor tag counts tensor starts
  // modulo 4; its bit 0, the tensor's parity, selects the settings bank.
  typedef struct packed {
    logic       first_line;
    logic       last_line;
    logic       out_row;
    logic [4:0] weight;
    logic       first_out_row;
    logic       last_out_row;
    logic [1:0] tag;
  } line_t;

  // Register stages from a row-buffer read slot to the packer, unit by unit. The BIST
  // token delay of lane control is their sum, and each unit asserts its own count.
  // These are concurrent assertions because synthesis drops them without a trace. An
  // always_ff block around an immediate one leaves an empty process, which renumbers
  // Yosys's cells and changes the mapped netlist.
  localparam int ROWBUF_READ_STAGES = 3;
  localparam int VINTERP_STAGES = 2;
  localparam int HINTERP_STAGES = 2;
  localparam int NORMALIZE_STAGES = 4;

  // Sticky status bits of a lane
  typedef struct packed {
    logic bist_overlap;
    logic skipped;
    logic overflow;
    logic beyond;
    logic short_line;
    logic short_frame;
    logic done;
  } events_t;

endpackage
