// Lane control: frame and line tracking, settings copy, row positions and status.
// The broadcast beat is registered once more here, and the settings copied at a
// frame start are loaded on the same edge, so the front end sees the new settings
// with the frame's first beat. Each line start works out the line's window row,
// group and output-row flags, and a shortfall ends the tensor's input and goes to
// the packer as a token behind every pixel that was complete before it.
module rsz_lane_ctrl (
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

  input  logic                 bist_en,
  input  logic                 bist_block,
  input  logic                 bist_wake,

  // lane beat and settings for the units
  output logic                 lane_valid,
  output logic [47:0]          lane_data,
  output logic                 lane_eol,
  output logic                 lane_sof,
  output logic                 row_active,
  output rsz_pkg::line_t       line,
  output rsz_pkg::front_t      front,
  output rsz_pkg::back_t [1:0] bank,

  // shortfalls and unit status
  output logic                 token_valid,
  output logic [1:0]           token_tag,
  output logic                 token_pair,
  input  logic                 short_line,
  input  logic                 pixel_beyond,
  input  logic                 pack_padding,
  input  logic                 pack_done,
  input  logic                 pack_overflow,
  input  logic                 pack_skipped,
  input  logic                 pack_closed,
  input  logic [1:0]           pack_closed_tag,
  input  logic [6:0]           unit_busy,
  output logic                 root_enable
);

  import rsz_pkg::*;

  // The lane beat reaches row_valid after at most 11 cycles and the back end
  // adds 8, so a token that leaves 20 cycles after its beat trails every pixel.
  localparam int TOKEN_DELAY = 20;

  // A row-buffer read at edge t reaches the packer in the cycle after t+10. The
  // BIST token is loaded on the first edge whose SRAM access BIST blocks, so it
  // meets the first spoiled pixel there and is applied ahead of it. The read slot
  // before edge t is the first of the stages, and the token's load edge stands
  // for it, hence the one less.
  localparam int BIST_TOKEN_DELAY = ROWBUF_READ_STAGES + VINTERP_STAGES + HINTERP_STAGES + NORMALIZE_STAGES - 1;

  // A tensor start resets the count, and 31 means 32 beats or more
  localparam logic [4:0] BEATS_SETTLED = 5'd31;

  typedef enum logic [1:0] {
    BEFORE,
    INSIDE,
    AFTER
  } window_t;

  // Registered state
  logic        after_eol;
  logic        front_active;
  logic [1:0]  tensor_tag;
  logic [4:0]  beats_since_start;
  logic        clear_seen;
  window_t     window_state;
  logic [11:0] lines_to_window;
  logic [3:0]  group_index;
  logic [10:0] row_index;
  logic        last_window_line;
  logic [23:8] position;
  logic [11:0] rows_left;
  logic        first_out;
  logic        advance;
  back_t       applied;

  // Settings copy
  logic        frame_start;
  logic        line_start;
  logic        update_pending;
  logic        beats_settled;
  logic        copy_ready;
  logic        copy;
  logic        start_enable;
  logic [11:0] start_crop_y;
  logic [11:0] start_out_h;
  logic [22:8] start_y_init;
  logic [12:0] start_low_next;

  assign frame_start = beat_valid & beat_sof;
  assign line_start = beat_valid & (beat_sof | after_eol);
  assign update_pending = (update_req != update_ack) | reload;
  assign beats_settled = (beats_since_start == BEATS_SETTLED);
  assign copy_ready = update_pending & beats_settled;
  assign copy = frame_start & copy_ready;

  // Start values come from registers alone and are used on frame starts only,
  // where copy equals copy_ready, so the broadcast beat just selects them.
  assign start_enable = copy_ready ? pending.front.enable : front.enable;
  assign start_crop_y = copy_ready ? pending.front.crop_y : front.crop_y;
  assign start_out_h = copy_ready ? pending.front.out_h : front.out_h;
  assign start_y_init = copy_ready ? pending.front.y_init[22:8] : front.y_init[22:8];

  // Low half of the second row position, for either set of settings
  logic [12:0] pending_low_next;
  logic [12:0] front_low_next;

  assign pending_low_next = {1'b0, pending.front.y_init[11:0]} + {1'b0, pending.front.y_step[11:0]};
  assign front_low_next = {1'b0, front.y_init[11:0]} + {1'b0, front.y_step[11:0]};
  assign start_low_next = copy_ready ? pending_low_next : front_low_next;

  // End of the tensor's input
  logic window_end;
  logic beyond_event;
  logic bist_active;
  logic bist_event;
  logic front_end;
  logic front_open;

  assign window_end = lane_valid & lane_eol & row_active & last_window_line;
  assign beyond_event = window_end & ~short_line & (rows_left != 12'd0);
  assign bist_active = bist_en | bist_block;
  assign bist_event = front_active & bist_active;
  assign front_end = window_end | short_line | bist_event;
  assign front_open = front_active & ~front_end;

  // Frame start decision
  // A start waits for the latest tensor's window and owed padding, not for its shortfall token.
  // Whether a tensor cut short owes bytes is known only at the packer, which pads it when its
  // token arrives and cancels the next tensor if the padding is still owed when that tensor's
  // first item arrives. The token of a tensor cut short in the start cycle is loaded as usual.
  logic token_pending;
  logic shortfall;
  logic short_frame_event;
  logic frame_skip;
  logic tensor_start;
  logic skip_event;

  assign shortfall = short_line | beyond_event | bist_event;
  assign short_frame_event = frame_start & front_open;
  assign frame_skip = front_open | pack_padding | ~beats_settled;
  assign tensor_start = frame_start & start_enable & ~frame_skip;
  assign skip_event = frame_start & start_enable & frame_skip;

  // Line 0 of a frame, worked out from both sets of settings
  typedef struct packed {
    logic       in_window;
    logic       last_line;
    logic       last_row;
    logic       out_row;
    logic [4:0] weight;
    logic       last_out_row;
  } start_flags_t;

  function automatic start_flags_t line_zero(
    input logic [11:0] crop_y,
    input logic [4:0]  vratio,
    input logic [11:0] src_rows,
    input logic [14:0] y_init,
    input logic [11:0] out_h
  );
    start_flags_t flags;
    flags.in_window = (crop_y == 12'd0);
    flags.last_line = (vratio == 5'd1);
    flags.last_row = (src_rows == 12'd1);
    flags.out_row = flags.in_window & flags.last_line & (y_init == 15'd0);
    flags.weight = (y_init[3:0] == 4'd0) ? 5'd16 : {1'b0, y_init[3:0]};
    flags.last_out_row = (out_h == 12'd1);
    return flags;
  endfunction

  start_flags_t start_line;

  assign start_line = copy_ready
    ? line_zero(pending.front.crop_y, pending.front.vratio, pending.front.src_rows, pending.front.y_init[22:8], pending.front.out_h)
    : line_zero(front.crop_y, front.vratio, front.src_rows, front.y_init[22:8], front.out_h);

  // Window and group of a following line
  window_t     next_window;
  logic [11:0] next_lines_to_window;
  logic [3:0]  next_group;
  logic [10:0] next_row;

  always_comb begin
    next_window = window_state;
    next_lines_to_window = lines_to_window;
    next_group = group_index;
    next_row = row_index;
    case (window_state)
      BEFORE: begin
        next_lines_to_window = lines_to_window - 12'd1;
        if (lines_to_window == 12'd1) begin
          next_window = INSIDE;
        end
      end
      INSIDE: begin
        if (line.last_line) begin
          next_group = '0;
          next_row = row_index + 11'd1;
          if (last_window_line) begin
            next_window = AFTER;
          end
        end else begin
          next_group = group_index + 4'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Row position of a following line
  logic [3:0]  phase;
  logic [12:0] sample_row;
  logic        next_in_window;
  logic        next_last_line;
  logic        next_last_row;
  logic        next_out_row;

  assign phase = position[11:8];
  assign sample_row = {1'b0, position[23:12]} + {12'd0, phase != 4'd0};
  assign next_in_window = (next_window == INSIDE);
  assign next_last_line = ({1'b0, next_group} == front.vratio - 5'd1);
  assign next_last_row = ({1'b0, next_row} == front.src_rows - 12'd1);
  assign next_out_row = next_in_window & next_last_line & ({2'd0, next_row} == sample_row) & (rows_left != 12'd0);

  // Flags of a new line
  logic  in_window;
  logic  last_line;
  logic  last_row;
  logic  out_row;
  line_t next_line;

  assign in_window = beat_sof ? start_line.in_window : next_in_window;
  assign last_line = beat_sof ? start_line.last_line : next_last_line;
  assign last_row = beat_sof ? start_line.last_row : next_last_row;
  assign out_row = beat_sof ? start_line.out_row : next_out_row;

  always_comb begin
    next_line.first_line = beat_sof | (next_group == 4'd0);
    next_line.last_line = last_line;
    next_line.out_row = out_row;
    if (beat_sof) begin
      next_line.weight = start_line.weight;
      next_line.last_out_row = start_line.last_out_row;
    end else begin
      next_line.weight = (phase == 4'd0) ? 5'd16 : {1'b0, phase};
      next_line.last_out_row = (rows_left == 12'd1);
    end
    next_line.first_out_row = beat_sof | first_out;
    next_line.tag = tensor_start ? tensor_tag + 2'd1 : tensor_tag;
  end

  // Row activity of the beat
  logic beat_inside;
  logic row_active_next;

  assign beat_inside = line_start ? in_window : (window_state == INSIDE);
  assign row_active_next = beat_valid & beat_inside & (frame_start ? tensor_start : front_open);

  // Lane beat
  logic beat_clk;
  logic data_clk;

  rsz_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_valid | lane_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_sof <= 1'b0;
      lane_eol <= 1'b0;
      row_active <= 1'b0;
      after_eol <= 1'b0;
    end else begin
      lane_valid <= beat_valid;
      lane_sof <= beat_sof;
      lane_eol <= beat_eol;
      row_active <= row_active_next;
      if (beat_valid) begin
        after_eol <= beat_eol;
      end
    end
  end

  // The beat's data is taken with every beat. The scaler reads it only in a cycle with row_active,
  // which is row_active_next of the beat that loaded it, so a beat outside the window leaves
  // nothing that is read. The window logic, about 5.8 ns at slow from the row counters, is then off
  // the gate enable, whose clock comes about 0.6 ns ahead of its registers.
  rsz_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_data <= beat_data;
  end

  // Line state
  logic line_clk;

  rsz_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_start),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= BEFORE;
      lines_to_window <= '0;
      group_index <= '0;
      row_index <= '0;
      last_window_line <= 1'b0;
    end else begin
      if (beat_sof) begin
        window_state <= window_t'(start_line.in_window ? INSIDE : BEFORE);
        lines_to_window <= start_crop_y;
        group_index <= '0;
        row_index <= '0;
      end else begin
        window_state <= next_window;
        lines_to_window <= next_lines_to_window;
        group_index <= next_group;
        row_index <= next_row;
      end
      last_window_line <= last_line & last_row;
    end
  end

  always_ff @(posedge line_clk) begin
    line <= next_line;
  end

  // An output row moves the position on in the cycle after its line start.
  // Window lines last at least two beats, so the next line start sees the new
  // position, and a one-beat window line is a short line that ends the tensor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= line_start & out_row;
    end
  end

  // The low half of the next position is kept ready, with its carry, so an
  // advance adds only the high half and each add stays at 12 bits. Only the
  // phase bits of the low half are needed in position itself.
  logic [12:0] position_low_next;
  logic        position_clk;

  rsz_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (frame_start | advance),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (frame_start) begin
      position <= {1'b0, start_y_init};
      position_low_next <= start_low_next;
      rows_left <= start_out_h;
      first_out <= 1'b1;
    end else begin
      position[23:12] <= position[23:12] + {1'b0, front.y_step[22:12]} + {11'd0, position_low_next[12]};
      position[11:8] <= position_low_next[11:8];
      position_low_next <= {1'b0, position_low_next[11:0]} + {1'b0, front.y_step[11:0]};
      rows_left <= rows_left - 12'd1;
      first_out <= 1'b0;
    end
  end

  // Tensor in the front end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      tensor_tag <= '0;
      beats_since_start <= BEATS_SETTLED;
    end else begin
      if (frame_start) begin
        front_active <= tensor_start;
      end else if (front_end) begin
        front_active <= 1'b0;
      end

      if (tensor_start) begin
        tensor_tag <= tensor_tag + 2'd1;
      end

      if (tensor_start) begin
        beats_since_start <= '0;
      end else if (beat_valid & ~beats_settled) begin
        beats_since_start <= beats_since_start + 5'd1;
      end
    end
  end

  // BIST over a tensor tail
  logic bist_seen;
  logic bist_start;
  logic tail_busy;
  logic bist_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
    end else begin
      bist_seen <= bist_active;
    end
  end

  assign bist_start = bist_active & ~bist_seen;
  assign tail_busy = token_pending | (|unit_busy);
  assign bist_token = bist_event | (bist_start & tail_busy);

  // Shortfall tokens
  // A start does not wait for the latest tensor's token, so two tokens can be on their way: one of
  // the previous tensor and one of the latest, each in a slot of its own with the tensor's tag.
  // A tensor loads a slot once for its shortfall, and a BIST start moves a token that would leave
  // after the first spoiled pixel to the BIST delay. Shortfall loads take the full delay and come
  // in tensor order, so the previous tensor's token leaves first, or in the same cycle when BIST
  // has moved both, and the packer then applies it first (token_pair).
  localparam int SLOTS = 2;

  logic [SLOTS-1:0][4:0] slot_timer;
  logic [SLOTS-1:0][1:0] slot_tag;
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      slot_latest;
  logic [SLOTS-1:0]      slot_older;
  logic [SLOTS-1:0]      slot_early;
  logic [SLOTS-1:0]      slot_closed;
  logic [SLOTS-1:0]      slot_fire;
  logic [SLOTS-1:0]      slot_load;
  logic                  latest_early;
  logic                  token_load;
  logic [4:0]            load_delay;

  for (genvar index = 0; index < SLOTS; index++) begin : gen_slot_state
    assign slot_busy[index] = slot_timer[index] != 5'd0;
    assign slot_latest[index] = slot_busy[index] & (slot_tag[index] == tensor_tag);
    assign slot_older[index] = slot_busy[index] & (slot_tag[index] != tensor_tag);
    // A token that leaves within the BIST delay goes ahead of every spoiled pixel
    assign slot_early[index] = slot_busy[index] & (slot_timer[index] <= 5'(BIST_TOKEN_DELAY));
    // The previous tensor's token is dropped once the packer has closed that tensor, which then
    // owes no byte
    assign slot_closed[index] = slot_older[index] & pack_closed & (pack_closed_tag == slot_tag[index]);
    assign slot_fire[index] = (slot_timer[index] == 5'd1) & ~slot_closed[index];
  end

  assign token_pending = (|slot_busy) | token_valid;
  assign latest_early = |(slot_latest & slot_early);

  // A new token goes to a free slot: a shortfall's, or a BIST token for the latest tensor when it
  // has no token on its way. A BIST token also covers a shortfall in the same cycle, which can only
  // be the latest tensor's.
  assign token_load = bist_token ? ~(|slot_latest) : (short_frame_event | shortfall);
  assign load_delay = bist_token ? 5'(BIST_TOKEN_DELAY) : 5'(TOKEN_DELAY - 1);
  assign slot_load[0] = token_load & ~slot_busy[0];
  assign slot_load[1] = token_load & slot_busy[0];

  for (genvar index = 0; index < SLOTS; index++) begin : gen_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_timer[index] <= '0;
        slot_tag[index] <= '0;
      end else begin
        if (slot_load[index]) begin
          slot_timer[index] <= load_delay;
          slot_tag[index] <= tensor_tag;
        end else if (slot_closed[index]) begin
          slot_timer[index] <= '0;
        end else if (bist_token & slot_busy[index] & ~slot_early[index]) begin
          // Every pixel read before BIST still reaches the packer ahead of the moved token
          slot_timer[index] <= 5'(BIST_TOKEN_DELAY);
        end else if (slot_busy[index]) begin
          slot_timer[index] <= slot_timer[index] - 5'd1;
        end
      end
    end
  end

  // Leaving tokens, the previous tensor's first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_tag <= '0;
      token_pair <= 1'b0;
    end else begin
      token_valid <= |slot_fire;
      token_pair <= &slot_fire;
      if (&slot_fire) begin
        token_tag <= tensor_tag - 2'd1;
      end else if (slot_fire[0]) begin
        token_tag <= slot_tag[0];
      end else if (slot_fire[1]) begin
        token_tag <= slot_tag[1];
      end
    end
  end

  // One slot per tensor, two tensors at most, and the previous tensor's token never behind the
  // latest tensor's
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(token_load && (&slot_busy)));
      assert (!(token_load && !bist_token && (|slot_latest)));
      assert (!(tensor_start && (|slot_older)));
      assert (!((&slot_busy) && (slot_tag[0] == slot_tag[1])));
      assert (!(slot_older[0] && slot_tag[0] != tensor_tag - 2'd1));
      assert (!(slot_older[1] && slot_tag[1] != tensor_tag - 2'd1));
      assert (!((&slot_busy) && (slot_older[0] ? slot_timer[0] > slot_timer[1] : slot_timer[1] > slot_timer[0])));
      assert (!(latest_early && bist_token && (|(slot_older & ~slot_early))));
    end
  end

  // Update handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ack <= 1'b0;
    end else if (copy) begin
      update_ack <= update_req;
    end
  end

  // The register file reads the reload flag as part of the pending level, so it resets through D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else if (!fabric_rst_n) begin
      reload <= 1'b1;
    end else if (copy) begin
      reload <= 1'b0;
    end
  end

  // Settings copies
  logic front_clk;
  logic applied_clk;

  rsz_clock_gate u_front_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= pending.front;
  end

  rsz_clock_gate u_applied_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied <= pending.back;
  end

  // A tensor's bank is written in the cycle after its start, from the applied
  // settings that a copy on the start edge has already updated. Its first pixel
  // needs the bank many cycles later.
  logic bank_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_load <= 1'b0;
    end else begin
      bank_load <= tensor_start;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_bank
    logic  bank_clk;
    back_t stored;

    rsz_clock_gate u_bank_gate (
      .clk     (clk),
      .enable  (bank_load & (tensor_tag[0] == 1'(index))),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= applied;
    end

    assign bank[index] = stored;
  end

  // Status
  events_t events;
  events_t clear_bits;

  // Back-end events are registered once, because pack_done comes through the output arbiter's pop
  logic done_seen;
  logic overflow_seen;
  logic cancel_seen;
  logic beyond_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      overflow_seen <= 1'b0;
      cancel_seen <= 1'b0;
      beyond_seen <= 1'b0;
    end else begin
      done_seen <= pack_done;
      overflow_seen <= pack_overflow;
      cancel_seen <= pack_skipped;
      beyond_seen <= pixel_beyond;
    end
  end

  always_comb begin
    events.done = done_seen;
    events.short_frame = short_frame_event;
    events.short_line = short_line;
    events.beyond = beyond_event | beyond_seen;
    events.overflow = overflow_seen;
    events.skipped = skip_event | cancel_seen;
    events.bist_overlap = bist_active & (front_active | tail_busy);
  end

  // The fabric holds a clear for two core cycles, and only its first edge clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_req;
    end
  end

  assign clear_bits = (clear_req & ~clear_seen) ? clear_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      tensor_count <= '0;
      busy <= 1'b0;
    end else begin
      sticky <= (sticky & ~clear_bits) | events;
      tensor_count <= tensor_count + {15'd0, done_seen};
      busy <= front_active | token_pending | (|unit_busy) | done_seen | overflow_seen | cancel_seen | beyond_seen;
    end
  end

  // Root clock gate of the lane
  // The enable is registered on the free-running clock, because an enable made
  // under the gate misses setup against the early clock at the gate. It is set a
  // cycle ahead by the events that can raise the condition on the next edge: a
  // tensor start, a fabric reset (reload) and bist_en at the pins.
  logic root_needed;
  logic root_wake;

  assign root_needed = front_active | token_pending | (|unit_busy) | bist_en | bist_block;
  assign root_wake = tensor_start | ~fabric_rst_n | bist_wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= root_needed | update_pending | root_wake;
    end
  end

  // An update request opens the gate one edge late, which no lane register
  // uses, so only the other terms are checked.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!root_needed || root_enable);
    end
  end

endmodule
