// Packer and lane FIFO. Pixel bytes are packed little-endian into 64-bit words, and each tensor
// counts down from its bank's byte count, so that it ends exactly on its last byte with TKEEP and
// TLAST set. A shortfall or an overflow turns the tensor to padding, which queues zero words while
// the FIFO has room. Every item carries its tensor's tag, the count of tensor starts modulo 4. The
// packer keeps the tag of the tensor in hand and of the newest tensor it has seen: an item of the
// tensor in hand is applied to it, an item of the tensor after the newest one starts or cancels that
// tensor, and every other item, of a finished, cancelled or earlier tensor, is dropped, in whatever
// order the items of two tensors arrive.
module rsz_pack (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // normalized pixels and beyond markers
  input  logic                 norm_valid,
  input  logic [23:0]          norm_bytes,
  input  logic                 norm_first,
  input  logic                 norm_beyond,
  input  logic [1:0]           norm_tag,

  // shortfalls from lane control; with token_pair a shortfall of the next tag follows
  input  logic                 token_valid,
  input  logic [1:0]           token_tag,
  input  logic                 token_pair,

  // Only the byte count of each bank is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsz_pkg::back_t [1:0] bank,
  /* verilator lint_on UNUSEDSIGNAL */

  // tensor events
  output logic                 padding,
  output logic                 done,
  output logic                 overflow,
  output logic                 skipped,
  output logic                 closed,
  output logic [1:0]           closed_tag,

  // FIFO head
  output logic                 fifo_valid,
  output logic [63:0]          fifo_data,
  output logic [7:0]           fifo_keep,
  output logic                 fifo_last,
  input  logic                 fifo_pop,

  output logic                 busy
);

  localparam int COUNT_BITS = $bits(bank[0].total_bytes);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    PADDING
  } mode_t;

  // Tensor state while the items of one cycle are applied in turn
  typedef struct packed {
    mode_t      mode;
    logic [1:0] tag;
    logic [1:0] newest;
    logic       start;
    logic       accept;
    logic       cancel;
  } step_t;

  // FIFO entry, with the byte count less one in place of TKEEP
  typedef struct packed {
    logic        last;
    logic [2:0]  size;
    logic [63:0] data;
  } word_t;

  // An item belongs to the tensor in hand, or is the next tensor's, after the newest one seen
  function automatic logic own_item(mode_t mode, logic [1:0] held, logic [1:0] tag);
    return mode != IDLE && tag == held;
  endfunction

  function automatic logic next_item(logic [1:0] newest, logic [1:0] tag);
    return tag == newest + 2'd1;
  endfunction

  // A shortfall pads its own tensor, starts the next tensor in padding when none is in hand, or
  // cancels the next tensor while one is still owed. A tensor that queues its final partial word
  // in this cycle is already complete, so the next tensor's shortfall then starts it.
  function automatic step_t apply_shortfall(step_t state, logic [1:0] tag, logic finishing);
    step_t next;
    next = state;
    if (own_item(state.mode, state.tag, tag)) begin
      next.mode = PADDING;
    end else if (next_item(state.newest, tag)) begin
      next.newest = tag;
      if (state.mode == IDLE || (finishing && !state.start)) begin
        next.mode  = PADDING;
        next.tag   = tag;
        next.start = 1'b1;
      end else begin
        // The next tensor's shortfall also ends this one's pixels
        if (state.mode == ACTIVE) begin
          next.mode = PADDING;
        end
        next.cancel = 1'b1;
      end
    end
    return next;
  endfunction

  // A first pixel starts the next tensor when none is in hand and cancels it otherwise, and later
  // pixels join the tensor in hand while it is active
  function automatic step_t apply_pixel(step_t state, logic [1:0] tag, logic first);
    step_t next;
    next = state;
    if (own_item(state.mode, state.tag, tag)) begin
      next.accept = state.mode == ACTIVE;
    end else if (next_item(state.newest, tag) && first) begin
      next.newest = tag;
      if (state.mode == IDLE) begin
        next.mode   = ACTIVE;
        next.tag    = tag;
        next.start  = 1'b1;
        next.accept = 1'b1;
      end else begin
        next.cancel = 1'b1;
      end
    end
    return next;
  endfunction

  // Tensor state
  mode_t                 mode;
  logic [1:0]            tag;
  logic [1:0]            newest;
  logic [COUNT_BITS-1:0] remaining;
  logic [2:0]            fill;
  logic [55:0]           partial;

  // FIFO state
  // A word that finds 8 words queued is lost even when the head leaves in the same cycle. This
  // keeps the arbiter's pop, which arrives late from the north-east corner, off the write path.
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic                  room;

  assign room = count != 4'd8;

  // Items in arrival order: the tokens first, then the pixel and the beyond marker of its slot
  logic  finishing;
  step_t token_step;
  step_t pair_step;
  step_t pixel_step;
  step_t final_step;
  logic  accept;
  logic  restart;

  // A partial word that holds every byte still owed is the tensor's last word
  assign finishing = (mode == ACTIVE) & (COUNT_BITS'(fill) >= remaining) & room;

  always_comb begin
    step_t current;
    current        = '0;
    current.mode   = mode;
    current.tag    = tag;
    current.newest = newest;

    token_step = token_valid ? apply_shortfall(current, token_tag, finishing) : current;
    pair_step = token_pair ? apply_shortfall(token_step, token_tag + 2'd1, finishing) : token_step;
    pixel_step = norm_valid ? apply_pixel(pair_step, norm_tag, norm_first) : pair_step;
    final_step = norm_beyond ? apply_shortfall(pixel_step, norm_tag, finishing) : pixel_step;
  end

  assign accept  = final_step.accept;
  assign restart = final_step.start & (mode != IDLE);

  // Word assembly
  logic [COUNT_BITS-1:0] remaining_now;
  logic [3:0]            merged;
  logic [55:0]           kept;
  logic [79:0]           combined;
  logic                  word_due;
  logic                  word_last;
  logic                  write;
  logic                  lost;
  logic                  finish;

  assign remaining_now = (mode == IDLE) ? bank[norm_tag[0]].total_bytes : remaining;
  assign merged        = {1'b0, fill} + (accept ? 4'd3 : 4'd0);
  assign kept          = partial & ~({56{1'b1}} << {fill, 3'b000});
  assign combined      = 80'(kept) | (accept ? 80'(norm_bytes) << {fill, 3'b000} : 80'd0);
  assign word_due      = (mode == PADDING)
                       | ((mode == ACTIVE | accept)
                          & ((merged >= 4'd8) | (COUNT_BITS'(merged) >= remaining_now)));
  assign word_last     = remaining_now <= COUNT_BITS'(8);
  assign write         = word_due & room;
  assign lost          = word_due & !room & (mode != PADDING);
  assign finish        = write & word_last;

  // Tensor state update
  mode_t      mode_next;
  logic [2:0] fill_next;
  logic       tensor_clk;

  always_comb begin
    mode_next = final_step.mode;
    if (finish && !restart) begin
      mode_next = IDLE;
    end else if (lost) begin
      mode_next = PADDING;
    end
  end

  always_comb begin
    fill_next = fill;
    if (lost || (write && (word_last || mode == PADDING))) begin
      fill_next = '0;
    end else if (write) begin
      fill_next = 3'(merged - 4'd8);
    end else if (accept) begin
      fill_next = 3'(merged);
    end
  end

  rsz_clock_gate u_tensor_gate (
    .clk     (clk),
    .enable  (token_valid | norm_valid | norm_beyond | word_due),
    .scan_en (scan_en),
    .gclk    (tensor_clk)
  );

  always_ff @(posedge tensor_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode   <= IDLE;
      newest <= '0;
      fill   <= '0;
    end else begin
      mode   <= mode_next;
      newest <= final_step.newest;
      fill   <= fill_next;
    end
  end

  always_ff @(posedge tensor_clk) begin
    tag <= final_step.tag;
    if (final_step.start) begin
      remaining <= bank[final_step.tag[0]].total_bytes;
    end else if (write) begin
      remaining <= remaining - COUNT_BITS'(8);
    end
  end

  // Partial word
  // Bytes from fill upwards are stale and masked off wherever the partial word is used, so a
  // word that leaves or is lost only has to clear fill.
  logic partial_clk;

  rsz_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial[55:16] <= combined[55:16];
    partial[15:0]  <= (fill >= 3'd5) ? combined[79:64] : combined[15:0];
  end

  // FIFO pointers
  logic pointer_clk;

  rsz_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (write | fifo_pop),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(write);
      read_pointer  <= read_pointer + 3'(fifo_pop);
      count         <= count + 4'(write) - 4'(fifo_pop);
    end
  end

  // FIFO entries, each on its own gate
  // The entry at the write pointer is outside the queue whenever the FIFO has room. Its gate opens
  // on room while a tensor is in the packer or a pixel arrives, and the entry takes the assembled
  // word on each such edge; only a real write moves the pointer and the count. The head is read only while
  // the FIFO is not empty, and an entry written this way is overwritten before it joins the queue.
  // This keeps the word-due logic, about 5.5 ns at slow, off the gate enables, whose clock comes
  // about 0.8 ns ahead of their registers.
  word_t word;
  word_t entry [8];
  logic  entry_open;

  assign entry_open = room & ((mode != IDLE) | norm_valid);

  // A write finds its entry's gate open
  assert property (@(posedge clk) disable iff (!rst_n) !write || entry_open);

  assign word.last = word_last;
  assign word.size = word_last ? 3'(remaining_now - COUNT_BITS'(1)) : 3'd7;
  assign word.data = combined[63:0];

  for (genvar k = 0; k < 8; k++) begin : gen_entry
    word_t stored;
    logic  entry_clk;

    rsz_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_open && write_pointer == 3'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= word;
    end

    assign entry[k] = stored;
  end

  // FIFO head
  word_t head;

  assign head       = entry[read_pointer];
  assign fifo_valid = count != 4'd0;
  assign fifo_data  = head.data;
  assign fifo_keep  = ~(8'hfe << head.size);
  assign fifo_last  = head.last;

  // Events and levels
  assign done     = finish;
  assign overflow = lost;
  assign skipped  = final_step.cancel;
  assign padding  = mode == PADDING;

  // The newest tensor seen, of closed_tag, has queued its last word or was cancelled, so it owes
  // no byte
  assign closed     = (mode == IDLE) | (tag != newest);
  assign closed_tag = newest;
  assign busy     = (mode != IDLE) | fifo_valid;

endmodule
