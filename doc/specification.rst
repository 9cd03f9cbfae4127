Pompano-RSZ specification
=========================

Pompano-RSZ takes one 1080p60 RGB stream from the image signal processor (ISP) and cuts one region of interest (ROI) per lane out of every frame. Each lane box-filters its window down by integer ratios, resizes the result bilinearly to an exact output size, normalizes it to INT8 and hands it to the neural accelerator's DMA as a packed tensor. The block is a flat hard macro in IHP SG13G2, closed at 133 MHz, with ``LANES`` = 2 lanes and two 256x48 SRAMs per lane. The first synthesis gave about 61,000 cells for three lanes, about 17,000 of them per lane, so two lanes come nearest to the planned 31,000 placed cells (run record ``runs/sizing.rst``).

The RTL is frozen at commit f7381d9, and the outline with it. A later RTL change needs a reason from a report, a review or a failing test.

The ports, the registers and every rule that a testbench needs are in the interface document (Pompano-RSZ interface). This document is the plan: the units, the arithmetic, the memories, the clocks and resets, the floorplan and the budgets.

Data flow
---------

The ISP delivers one 48-bit beat of two pixels in every cycle and is never stalled outside reset. ``rsz_axis_in`` registers the beat at the pins and broadcasts it to all lanes. The lanes run independently. Each is a chain of units, one module each:

============================ ================= ==================================================================
unit                         module            work
============================ ================= ==================================================================
lane control                 ``rsz_lane_ctrl`` frame and line counters, settings copy, row positions, status, root clock gate
crop and prescaler           ``rsz_hscale``    selects the window and sums ``hratio`` pixels per channel into 12-bit column sums
vertical accumulator         ``rsz_vaccum``    adds ``vratio`` column sums into 16-bit sums in the column-sum SRAM
row buffer                   ``rsz_rowbuf``    keeps the last completed prescaled row in the row-buffer SRAM
vertical interpolator        ``rsz_vinterp``   blends the completed row with the stored one
horizontal interpolator      ``rsz_hinterp``   picks output columns and blends neighbouring vertical results
normalizer                   ``rsz_normalize`` offset, scale, rounding shift and saturation to INT8
packer and lane FIFO         ``rsz_pack``      packs bytes into 64-bit words, pads short tensors, queues 8 words
============================ ================= ==================================================================

The lanes share ``rsz_axis_in``, ``rsz_axis_out`` (round-robin arbiter and output register), ``rsz_regfile`` (AXI4-Lite slave on the fabric clock) and ``rsz_bist_if`` (BIST port registers). The top is ``pompano_rsz`` and a lane is ``rsz_lane``. SRAMs, clock gates and reset synchronizers sit behind the wrappers ``rsz_sram``, ``rsz_clock_gate`` and ``rsz_reset_sync``.

Arithmetic
----------

Every step is integer and the reference model (``model/``) computes the same values bit for bit. These symbols are used for one lane and one tensor: ``h`` = hratio (4 to 16), ``v`` = vratio (1 to 16), ``C`` = source columns (1 to 256), ``R`` = source rows (1 to 2048), ``W`` = out_w (1 to 256), ``H`` = out_h (1 to 2048).

The window covers the pixels ``crop_x`` to ``crop_x + C*h - 1`` of the lines ``crop_y`` to ``crop_y + R*v - 1``. Prescaled column ``c`` of prescaled row ``r`` is the sum, per channel, of the ``h*v`` pixels in columns ``crop_x + c*h`` to ``crop_x + c*h + h - 1`` and lines ``crop_y + r*v`` to ``crop_y + r*v + v - 1``. Box sums are not divided. The largest sum is 16 * 16 * 255 = 65,280, which fits 16 bits. A column sum of one line (``h`` pixels) fits 12 bits (4,080).

Positions are unsigned fixed point with 12 fraction bits. Output row ``j`` samples ``y_j = y_init + j*y_step`` and output column ``i`` samples ``x_i = x_init + i*x_step``. Both steps are at least 1.0. The phase is the top four fraction bits, ``phase = (y >> 8) & 15``. The row used is ``r_j = (y_j >> 12) + (phase != 0)``, with weight ``w = phase`` or 16 when the phase is 0. For example ``y = 2.25`` gives phase 4, ``r = 3`` and the value ``4*S[3] + 12*S[2]``. Columns follow the same rule, giving ``c_i`` and ``u``.

With ``S_r[c]`` the box sum of row ``r`` and column ``c``:

- vertical result ``V[c] = w*S_r[c] + (16 - w)*S_(r-1)[c]``, at most 21 bits (1,044,480),
- interpolated value ``P = u*V[c_i] + (16 - u)*V[c_i - 1]``, at most 24 bits (16,711,680).

A term whose weight is 0 is 0 whatever the stored value is, which covers ``r = 0`` and ``c = 0`` (they only occur with weight 16).

The normalizer works per channel with ``offset`` (24 bits), ``scale`` (10 bits, unsigned) and the lane's ``shift`` (0 to 31):

- ``d = P - offset``, signed, 25 bits,
- ``p = d * scale``, signed, 35 bits,
- ``q = p / 2**shift`` rounded half to even,
- the output byte is ``q`` saturated to -128 to 127, in two's complement.

Software chooses offset, scale and shift so that they absorb the factor ``1/(h*v*256)``. For example, with ``h = 8`` and ``v = 4`` a mean of 128 maps to 0 with ``offset = 128*8*4*256 = 1,048,576``, and ``scale = 1``, ``shift = 14`` gives one output step per 16,384, about 2 input levels.

Because both steps are at least 1.0, ``r_j`` and ``c_i`` rise by at least one from one output to the next. Each completed prescaled row therefore yields at most one output row and each completed column at most one output pixel. A column completes at most every second cycle because ``h >= 4`` and a beat carries two pixels, so a lane emits at most one pixel every two cycles.

Tensors
-------

A tensor holds exactly ``W*H*3`` bytes, row-major, with R, G and B per pixel, packed little-endian into 64-bit words (byte ``n`` goes to word ``n/8``, bits ``8*(n%8)+7`` to ``8*(n%8)``). TKEEP marks the valid bytes of the last word, TLAST ends the tensor and TDEST carries the lane number. Unused bytes of the last word are 0.

A lane starts a tensor at a frame start if it is enabled, unless one of these holds, in which case the frame is skipped and flagged:

- the previous tensor's window is not complete (that tensor becomes a short frame),
- the lane still owes padding for a previous tensor, that is, the packer is queuing that tensor's zero words (see Lane control),
- the previous tensor started fewer than 32 accepted beats earlier.

The last rule bounds the tensors in flight in one lane to two, which is what the double-buffered back-end settings hold (see Lane control). No real frame is that short, since a 1080p line alone is 960 beats.

A window is complete, and ends, at the tlast of its last line. Whatever shortfall occurs is filled with zero bytes and flagged in the lane's status. A shortfall ends the tensor's input where it is detected. After a short line or BIST the lane no longer judges the window. Beyond columns ends the tensor's pixels only: the front end runs on to the window's end, so the window is still judged at the next frame start. Every output pixel that is complete by then is delivered, and all later bytes of the tensor are zero. The shortfalls are:

============= ======================================================= ===============================
flag          cause                                                   detected
============= ======================================================= ===============================
short_frame   a frame start comes before the window is complete       at the next frame's first beat
short_line    a window line ends before the window's last column      at that line's last beat
beyond        a sample position lies beyond the prescaled image       at the row or window end
overflow      a word meets a full lane FIFO                           at that word
bist_overlap  BIST is enabled while the tensor is in the lane         at the lane's BIST stage
============= ======================================================= ===============================

A row position is beyond when ``r_j >= R``, which shows when the window ends with rows still owed. A column position is beyond when ``c_i >= C``, which shows at the last column of an output row. After an overflow the word that was lost and every later word of the tensor are zero words, delivered as the FIFO drains, so the byte count, TKEEP and TLAST stay exact. If a tensor still owes padding when the first pixel or shortfall of the next tensor reaches the packer, the next tensor is cancelled. It delivers no word and is flagged as skipped.

A tensor whose window is complete drains under its own settings while the front end starts the next frame, so back-to-back frames give one tensor each. A short line is the usual case of a shortfall in the middle of a frame. Take ``v = 2`` and a four-column window whose first line ends after two columns. Columns 2 and 3 of the column-sum SRAM would then keep the previous group's sums, so the tensor's input ends at that line instead, and the rest of the tensor is zero.

BIST is the one shortfall that can spoil columns already in flight. From the lane's BIST stage on, ``A_MEN`` is held low as the SRAM datasheet requires (see Memories), so a column whose column-sum or row-buffer access is still due cannot be finished. The datasheet rule takes precedence over delivering every pixel whose beats have arrived, because a macro access during a change of ``A_BIST_EN`` is not allowed and the SRAMs belong to the tester while BIST is enabled. For BIST a pixel is therefore complete once the row-buffer read of its column has been made before the first access that BIST blocks. Every such pixel is delivered and the rest of the tensor is zero. That read comes at most 12 cycles after the beat that completes the pixel, counted to the edge that samples ``bist_en`` at the pins, so a BIST start 12 cycles or more after a tensor's last pixel leaves the tensor whole.

Lane FIFO and DMA stalls
------------------------

The lane FIFO holds 8 words. At its highest rate a lane makes one pixel every two cycles, 3 bytes per 2 cycles, which is one word every 5.33 cycles. With the DMA stalled, a lane at that rate fills its FIFO in 8 * 16/3 = 42.7 cycles, so the FIFO absorbs a DMA stall of 42 cycles at full rate from an empty FIFO, in every lane at once. A stall that starts with one word queued and seven bytes in the partial word overflows after about 37 cycles, which is the shortest stall that can overflow at full rate. The output register and its skid buffer hold two more words, shared between the lanes. Two lanes at their highest rate need 3 bytes a cycle, well under the 8 bytes a cycle of the output. A longer stall at full rate ends in an overflow. Real windows leave the lanes idle for most of each line (a 224-column output of a 1,920-pixel line produces 224 pixels in 960 cycles), so the stall that a FIFO absorbs is then much longer.

Lane control
------------

``rsz_lane_ctrl`` runs on the lane's free-running clock. It registers each broadcast beat once more (the lane beat), so that the settings copied on a frame start's first beat are in place for that beat. It counts pixels and lines, decides for each line whether it belongs to the window, which prescaled row it adds to (first and last line of a group), and whether that row produces output row ``j`` with weight ``w``. These line flags go with every column down the chain.

Settings are held in three places:

- the front settings (crop, ratios, source size, out_h, row positions), used by the front end from frame start on,
- the applied back settings (out_w, column positions, offsets, scales, shift, byte count),
- two back-end banks, selected by a parity bit that alternates with each tensor. A tensor's bank is written from the applied back settings when the tensor starts, and stays unchanged until the tensor after next starts.

Every pixel and shortfall carries its tensor's tag, the count of tensor starts modulo 4, whose bit 0 is the parity that selects the bank. The interpolator, normalizer and packer therefore use the right bank even when the tail of one tensor and the head of the next are in the back end together, and the packer tells the items of one tensor from those of the next by the whole tag.

At a frame start, if an update is pending (request differs from acknowledge, or the reload flag is set) and the previous tensor started at least 32 beats earlier, the pending bank is copied into the front and applied back settings and the acknowledge is set equal to the request. The copy takes place whether the frame then starts a tensor or is skipped. The register file reads the same condition, the reload flag included, as the pending level of UPDATE and STATUS, so the flag resets through its D input like the other registers that the fabric domain reads.

Shortfalls that lane control detects (short frame, short line, beyond rows) travel to the packer as a token through a delay line one cycle longer than the longest path from the lane beat to the packer. Every pixel that was complete before the shortfall therefore reaches the packer first. Whether the tensor owes any byte is known only at the packer, which turns the tensor to padding when its token arrives before the tensor has queued its last word. A frame start does not wait for the token. The next tensor starts, and if the previous one still owes padding when the next tensor's first pixel or shortfall reaches the packer, the next tensor is cancelled (see Tensors). Two tokens can therefore be on their way, the previous tensor's and the latest tensor's, each with its tensor's tag, and they reach the packer in that order. The packer keeps the tag of the tensor in hand and of the newest tensor it has seen. An item of the tensor in hand is applied to it. An item whose tag follows the newest one belongs to the next tensor: its first pixel or shortfall starts that tensor, or cancels it while a tensor is in hand. Every other item is dropped, whether its tensor has been closed (its last word queued, or cancelled) or is an earlier one. The order in which the items of two tensors reach the packer therefore decides nothing: a pixel whose row-buffer read BIST blocked may arrive after the next tensor's BIST token, and it is still dropped as an item of its own tensor. A tensor starts only after the previous tensor's input has ended, and at least 32 beats after the previous tensor started (Tensors), while every item reaches the packer within 20 cycles of the end of its tensor's input. So every pixel and token of a tensor has reached the packer before the tensor after next starts, the items at the packer belong to at most two tensors that follow each other, and four tags tell them apart. Lane control drops the previous tensor's token once the packer has closed that tensor.

The BIST token takes a shorter path, because pixels whose SRAM access BIST blocked would otherwise reach the packer ahead of it with stale read data. It is loaded on the first edge at which BIST blocks an SRAM access and leaves 10 cycles later, which is the path from a row-buffer read to the packer. It therefore reaches the packer in the same cycle as the pixel of the first blocked read, and the packer applies a token ahead of a pixel of the same cycle. A read slot reaches the packer through 11 register stages (3 in the row buffer up to ``row_valid``, 2 in each interpolator and 4 in the normalizer), and the token's load edge counts as the first. The delay is derived from these counts in ``rsz_pkg``, and each unit asserts its own count in simulation, so a stage added or removed without a new count stops the bench. Lane control raises this token when BIST reaches the lane while a tensor is in it, and when a tensor starts during BIST. A tensor is in the lane while its front end is active, while a token is pending, or while any unit holds part of it (prescaler, accumulator, row buffer, either interpolator, normalizer, packer or lane FIFO). A token on its way that would leave later than the BIST token, the previous tensor's or the latest tensor's, is moved to the BIST token's time, and one that leaves sooner is kept, so a second BIST start cannot hold back the first one's token. BIST loads a token for the latest tensor only where that tensor has none on its way. Tokens of both tensors that leave in the same cycle reach the packer together, and the packer applies the previous tensor's first. ``bist_overlap`` is set in every cycle of BIST in which a tensor is in the lane.

The lane's root clock gate is open while the lane holds any part of a tensor (the front end active, a valid stage, a partial word, a non-empty FIFO, owed padding), while an update is pending and during BIST. Its enable is a register on the free-running clock, because an enable launched under the gate would miss setup against the early clock at the gate. The register is set a cycle ahead by the events that can raise the condition on the next edge, which are a tensor start, a fabric reset and ``bist_en`` at the pins. An update request on an idle lane opens the gate one edge after lane control sees it, which no lane register needs. Frame detection, the settings copy, status and the busy logic stay on the ungated clock, because the root gate must reopen at a frame start.

Each of the packer's eight FIFO entries has a gate of its own. The entry at the write pointer lies outside the queue whenever the FIFO has room, so its gate opens on room while a tensor is in the packer or a pixel arrives, and the entry takes the assembled word on each such edge. Only a write moves the write pointer and the count, and the head is read only while the FIFO is not empty, so an entry taken without a write is overwritten before it joins the queue. The gate enable therefore leaves out the word-due logic, which took 5.3 to 5.6 ns at slow into gates whose clock came about 0.8 ns ahead of their registers (the gate-enable table of release 1.2's trial TR11, Clock trees run record). The RTL asserts in simulation that every write finds its entry's gate open.

Lane control's data register takes the beat's data with every beat, not only with beats inside the window. The scaler reads it only in a cycle with ``row_active``, which is the window flag of the beat that loaded it, so a beat outside the window leaves nothing that is read. Its gate enable leaves out the window logic, which took about 5.8 ns at slow from the row counters into a gate whose clock came about 0.6 ns ahead of its registers (release 1.2's trial N2, Clock trees run record). The cost is the 48 data flops of each lane clocked on beats outside its window.

Memories
--------

Each lane has two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros (596.48 x 118.78 um) behind ``rsz_sram``, which ties ``A_DLY`` to 1, ``A_BM`` to all ones and joins ``A_BIST_CLK`` to ``A_CLK``. Bits 15:0 hold R, 31:16 G and 47:32 B, which puts each channel's bits in ascending pin order along the macro's pin edge.

The column-sum SRAM (``u_column_sums``) is read on even cycles and written on odd ones of a lane's free-running parity. A column sum that arrives on an odd cycle waits one cycle in a skid register. The read-modify-write takes three cycles from read to write-back:

===== =========================================================================
edge  step
===== =========================================================================
t     read issued (even cycle)
t+1   ``A_DOUT`` captured straight into the read register
t+2   sum registered (read value, or the forwarded one, plus the column sum)
t+3   write-back (odd cycle)
===== =========================================================================

The first line of a group writes the column sum without reading. The last line of a group sends its sums on to the row buffer and writes nothing. Columns of one line come at least two cycles apart, so at most one earlier access of the same column can be in flight. That happens only with a one-column window on lines of two beats, when the next line reads a column at ``t+2``, before the write-back at ``t+3``. The adder then takes the pending write-back value when the addresses match.

The row-buffer SRAM (``u_row_buffer``) follows the same schedule. It is read only for rows that produce output and written with every completed row. With ``vratio = 1`` and short lines a row's read can come before the previous row's write-back of the same column, so the value passed to the vertical interpolator is the pending row-buffer write data when the addresses match.

The macros' input hold times are long (``A_DIN`` 1.08 ns at slow and 0.42 ns at fast, ``A_ADDR`` 0.85 and 0.34 ns), longer than a scan flop's clock-to-output (0.33 and 0.15 ns). Each SRAM's clock pin therefore hangs on the lane's tree about 0.9 ns (slow) ahead of the slice registers' leaves. That covers the input hold at both corners, lifts the read slack from about 1.3 ns to about 2.2 ns, and still leaves over 5 ns for write and address setup. Delay cells cover whatever hold is still short.

In BIST, the SRAMs are clocked and their read data captured whatever the lanes do. The clock gates of the SRAMs and of the read registers open on the lane's BIST enable as well as on lane activity. ``A_MEN`` is held low while BIST is enabled and for one cycle either side of each change of ``A_BIST_EN``, and so is ``A_BIST_MEN`` around each change, as the datasheet requires. A lane access that falls in that window is lost, and the tensor ends ahead of its column (see Tensors).

Clocks, resets and modes
------------------------

============== ============== ========================================= =========================================
clock          port           period                                    domain
============== ============== ========================================= =========================================
``clk_core``   ``clk_core``   7.5 ns (func), 40 ns (scan_shift)         everything but the register file
``clk_fabric`` ``clk_fabric`` 15 ns (func), 40 ns (scan_shift)          AXI4-Lite slave and registers
============== ============== ========================================= =========================================

Both clocks come from the same source at the SoC, and the fabric clock's rising edges coincide with every other core edge. Paths between them are timed in both directions and no synchronizer is used. Every transfer between the clocks is a level sampled on a common edge:

- settings: staging registers, then a pending bank written in one fabric cycle by the update write, then a two-level handshake. The write sets the request to the inverse of the acknowledge, and sets it so again one fabric cycle later. The second setting covers an update whose fabric edge is also the core edge of a frame-start copy. There the core copies the old bank and sets the acknowledge equal to the old request, which would otherwise leave the new bank marked as copied. At worst the same bank is copied twice.
- status: held levels in the core, read by the fabric.
- write-one-to-clear: the fabric holds a clear request for one fabric cycle (two core cycles), the core acts on the first core edge only, and an event on that edge wins over the clear.

The two trees are balanced to each other. After clock tree synthesis ``clk_fabric`` is delayed at its root to ``clk_core``'s mean insertion at the settings registers, within 0.3 ns at both corners, because the difference (about 1.8 ns unbalanced) would otherwise need some 2,000 hold cells on the settings paths and cost the status paths as much setup.

Clock trees
~~~~~~~~~~~

``clk_core`` reaches about 6,650 flops and the four SRAMs through 90 clock gates. Two of them are the lanes' root gates, with 44 gates and about 2,200 flops below each, and 16 are each lane's control and settings gates. About 690 flops run on the free-running clock. ``clk_fabric`` reaches about 1,270 flops of the register file and has no gate. The trees are built to these targets, measured at the slow corner on the tree's placement estimate and again at global route with the fitted RC:

=================================== ============================== ==================================
figure                              ``clk_core``                   ``clk_fabric``
=================================== ============================== ==================================
insertion at the flops, mean        about 4 ns                     ``clk_core``'s at the settings
                                                                   registers, within 0.3 ns
register skew                       at most 0.6 ns                 at most 0.6 ns
port registers from the mean        within 0.4 ns                  within 0.4 ns
sink transition                     at most 120 ps                 at most 120 ps
buffer and gate pin transition      at most 300 ps                 at most 300 ps
leaf net span (half-perimeter)      at most 120 um                 at most 120 um
SRAM clock lead                     0.8 to 1.1 ns (R5)             none
=================================== ============================== ==================================

Port registers are held at slow, fast and typical, in both modes. Sign-off holds clock slew to 150 ps at the typical corner and port registers to 0.5 ns, and the margins above were set to cover the difference between the tree's estimates and the extracted layout. On the release 1.1 layout that difference was larger than planned: register skew grew from 0.52 to 0.63 ns on ``clk_core`` and from 0.30 to 0.68 ns on ``clk_fabric``, and sink slew at slow from 100 to 202 ps (Release build run record).

The leaf span target was 60 um, set when a 250 um leaf gave 350 ps of clock slew at slow. Eight slice registers at the bit pitch span 79 um, so leaves built to 60 um hold three or four of them. In the tree trials of release 1.2 (Clock trees run record, trials TR8 and TR9 on the same placement), leaves packed within 60 um took 2,187 gated leaves against 1,553 within 90 um, their tree stage moved 1,097 cells over 20 um against 766, and lane 0's accumulator kept 1.93 ns of setup slack at the tree against 2.67. Within 90 um the worst sink slew at slow was 105.5 ps at global route, under the 120 ps target, with leaf nets of up to 106.1 um. The target is therefore 120 um.

The builder (``clock_tree_synthesis``) buffers the trunk every 100 um with ``sg13g2_buf_4`` to ``sg13g2_buf_16``. It clusters sinks in groups of at most 8, the kit's fanout limit, within 60 um, but only on a tree of more than 200 register sinks. Every gated branch has fewer, so its leaves are the last regions of an H-tree, each of up to 8 sinks over as much as 500 um. The builder's regions also ignore the SRAMs. Metal1 to Metal4 are blocked over a macro and Metal5 runs east-west, so a clock wire from one side of an SRAM to the other goes round the SRAM's end, up to 580 um further than the estimate. The tree stage therefore reworks the builder's tree before it balances it:

- the builder's dummy loads are removed, since the balance below replaces them;
- every clock gate whose output reaches registers only gets its tree built again: the builder's buffers below it are removed, the gate goes to the centre of its sinks, as the builder places it, the sinks are packed by position into groups of at most 8 within 90 um, each behind a ``sg13g2_buf_4`` at its centre, and those leaves go in groups of 8 behind ``sg13g2_buf_8`` cells up to the gate. A group that would straddle an SRAM is split there first. The trees that reach other gates or SRAMs stay as the builder made them, since the SRAM clocks take their lead by moving up them, and the builder's buffers are not legalized before this rework;
- each clock port drives a wire to a root buffer near the die centre, so a ``sg13g2_buf_16`` is placed beside the port, with repeaters every 300 um at most on its wire to the root;
- a clock gate (``sg13g2_slgcp_1``) is a weak driver and the builder hangs ``sg13g2_buf_16`` inputs on it, so every gate that drives buffers gets a ``sg13g2_buf_4`` beside it, and a ``sg13g2_buf_16`` behind that where it drove more than one buffer, except that a gate whose tree was built again gets the ``sg13g2_buf_16`` beside it alone, one level fewer before its registers;
- a net over a fanout of 8 is split by position in both axes;
- a net whose loads lie over 300 um from its driver keeps the group nearest the driver, and each other group within 100 um gets a ``sg13g2_buf_8`` at its centre. A net that is one far group gets repeaters every 300 um at most;
- the leaves of the builder's other trees are packed the same way, at most 8 sinks within 90 um behind a ``sg13g2_buf_4``;
- loads across an SRAM from their driver get a ``sg13g2_buf_8`` at the SRAM's end that faces the channel, on their side, so that the estimate follows the route. The feed wire of a gate or leaf moved up the tree (below) gets the same.

The builder balances each gate's branch against the free-running flops only coarsely. On release 1.0 lane 0's root-gated flops came 0.6 ns early and lane 1's 0.6 ns late. The branches are therefore balanced after the tree, against the free-running flops' mean at slow. A branch that comes early gets ``sg13g2_buf_2`` cells at its gate's clock pin. A branch that comes late has its gate reconnected higher up the tree, never past another gate, through a ``sg13g2_buf_16`` at the new node, so that the long wire to the gate does not load the trunk, and then delay cells as before. The new node is the first with a free load that is predicted to make the gate 0.3 ns early enough, which covers the new buffer; where none is, the earliest node with a free load is taken, if it gains more than 0.1 ns. Branches within 0.1 ns are left alone. The same move is then made for every gate inside a branch, from the top down, on the registers that no lower gate clocks. Leaves whose registers come more than 0.15 ns before their clock's mean get up to four ``sg13g2_buf_2`` cells ahead of their buffer. The global-route stage takes the same step again on the global route's parasitics and routes the new cells before its repair, because the balance runs on placement estimates: in release 1.2's trial N6, ``clk_core``'s skew was under 0.6 ns at the tree and 0.774 ns at global route, and with the step (trial N7) 0.614 ns (Clock trees run record).

The SRAM clock lead (R5) uses the same move. Each SRAM clock gate is reconnected up its lane's branch until the SRAM clock leads the flops at the macro's pins by about 0.9 ns at slow, and never past the lane's root gate. The branches are balanced once before the SRAM clocks and once after, because the flops at an SRAM's pins include BIST registers outside the lane's branch, so a later change of the branch would move the lead. A leaf that clocks a port register more than 0.2 ns from its clock's mean is then moved like a gate, and so is any leaf whose registers come more than 0.3 ns after their clock's mean: the builder's trees ignore the SRAMs, and in release 1.2's trials a branch of lane 0's settings banks south of lane 0's column-sum SRAM hung from a ``clk_fabric`` node north of it and came 0.5 ns late (Clock trees run record, trials N3 and N4). The fabric balance (R6) comes last, as a chain of buffers at the ``clk_fabric`` port, each legalized before its delay is measured.

``rst_core_n`` and ``rst_fabric_n`` are active low. Each passes through a two-flop synchronizer in its own domain, for assertion as well as release. Registers that the other domain or an output port reads are reset through their D input on the ungated clock, with the flop's reset pin inactive, so that clearing them is an ordinary timed path. Other registers use the synchronized reset on their reset pins. A register reset through D clears one edge after those, so each handshake port (``s_axis_tready``, ``m_axis_tvalid``, and the AXI4-Lite readies and valids) is its register ANDed with the synchronized reset. The port then falls with the logic behind it, just after the second edge that sees the input low, and the AND is a timed path from the synchronizer's second stage to the port. At the release the port register still opens the port one edge after the logic behind it. Both clocks run during reset.

- A core reset alone drops every tensor in flight and the lane status, and keeps the registers. It sets each lane's reload flag, so the next frame start copies the registers' settings again.
- A fabric reset alone returns the registers to their defaults, which disable every lane. The core samples the synchronized fabric reset as a level and sets each lane's reload flag, so the next frame start copies the defaults whatever the handshake flags were. A tensor already in the lane finishes or becomes a short frame as usual.

Without the reload flag the result would depend on whether the number of updates since the last reset was odd or even, because a reset returns only one side's flag to 0.

In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``scan_shift`` both are 1 and both clock ports carry the 25 MHz shift clock. Every flop but the reset synchronizers' is a scan flop. Synthesis maps every register to ``sg13g2_dfrbpq_1``, so its scan twin ``sg13g2_sdfrbpq_1`` takes its place, the Q-only version of the ``sg13g2_sdfrbp_1`` named in the plan. There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched by location, and no chain mixes the two clock domains. Chains 0 to 5 hold the clk_core flops and chains 6 and 7 the clk_fabric flops, which keeps the longest chain at about 1,088 flops. The four synchronizer flops are on no chain. ``scan_mode`` bypasses the reset synchronizers so the tester drives the resets directly. Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``.

Floorplan
---------

The die is a 2:1 rectangle with the long edge north, sized at RTL freeze for 53% utilization (synthesized cell area plus macro area over core area). The lanes stand side by side as columns, lane 0 in the west. Rows of ``LANES`` macros need a core of at least ``LANES * 596.48 um`` plus 80 um for each inner channel. The floorplan script chooses between two arrangements from ``LANES`` and the outline:

- rows: the column-sum SRAM (R0, pins facing south) above the row-buffer SRAM (MX, pins facing north), so that both macros' bit ``i`` pins share one x, with the outer macros flush with the core's west and east edges,
- facing pairs: each lane's two macros turned R90 and facing each other across a vertical band, with the bit slices along y at the same pitch. Four lanes always need this.

From north to south a column holds:

1. the north band, with the input register row under the ISP pins, the broadcast bus, the lane's crop and prescaler, its packer and FIFO, and in the north-east the output arbiter under the DMA pins,
2. the column-sum SRAM,
3. the middle band, the lane's datapath in 48 bit slices at the SRAM bit pitch (11.24 um),
4. the row-buffer SRAM,
5. the south band, with the BIST port registers.

Metal1 to Metal4 are blocked over the macros, so north-south wiring uses the channels between the SRAM columns, on Metal2 and Metal4. The traffic through them is kept small. The column sums (36 data bits with valid, index and line flags, about 50 nets a lane) come down into the middle band, and only the normalized pixel (24 bits with valid, first, beyond and the 2-bit tag) goes back up to the packer. Settings copies sit beside the units that use them. The BIST bus passes one lower channel once, from the pin registers in the south band to the lane stage in the middle band. The register file sits at the west edge beside its pins.

In each slice, the column-sum read and write-back registers, and the accumulator's arriving and held sums (12 bits a channel, bit ``b`` of channel ``c`` in the slice of sum bit ``16c + b``), are placed under the upper SRAM's pins, the row-buffer read and write-back registers above the lower SRAM's pins, and the interpolator registers (the vertical result, its two weighted terms, the horizontal interpolator's previous result, its weighted term and its output) between them. A result bit ``b`` with ``f`` fraction bits goes to the slice of sum bit ``b - f``, and bits with no slice stack in the channel's lowest slice. A scan flop (18.24 um) is wider than the bit pitch, so each register takes two rows, even bits in one and odd bits in the other. After routing, each of these registers lies within 8 um of its slice position.

The registers that drive a lane SRAM's address and enables (``sram_*`` in the accumulator and the row buffer) and the BIST lane enables are held at the mean of the SRAM pins that they drive, in the band between the lane's SRAMs. Lane control counts with the middle band when the floorplan script shares out the height, which puts the column-sum SRAMs 41.58 um further north than before. Left to the placer, lane 0's accumulator front end (its arriving and held sums, SRAM address and enables) sat beside the prescaler on the far side of its column-sum SRAM, and 99 nets of lane logic crossed an SRAM at placement. With these rules 14 do, and the choice between them and the other trials (lane control or the prescaler in the middle band alone, the accumulator's index and line registers in the slices as well) was made on those counts at placement (Floorplan run record). The remaining crossings are listed there by unit.

Pins
----

================== ======= ============================================================================================
group              edge    order
================== ======= ============================================================================================
ISP stream         north   western half, evenly spaced, west to east ``s_axis_tdata[0]`` to ``[47]``, then tuser, tlast, tvalid, tready
DMA stream         north   eastern half, evenly spaced, west to east ``m_axis_tdata[0]`` to ``[63]``, ``tkeep[0]`` to ``[7]``, tlast, ``tdest[0]``, ``tdest[1]``, tvalid, tready
AXI4-Lite          west    north of the clocks
clocks and resets  west    clocks near the middle
scan               west    south of the clocks
SRAM BIST          south   spread along the edge
================== ======= ============================================================================================

Signals use Metal1 to Metal5. The power grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which carry the block's VDD and VSS pins. TopMetal2 is left to the chip. Metal5 straps cross the SRAMs' vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!`` on VDD, ``VSS!`` on VSS). The static drop is at most 3% of the supply on each rail.

Budgets
-------

Timing at the slow corner (1.08 V, 125 C) has 7.5 ns minus 0.23 ns of uncertainty, with 5% OCV. The SRAM read, from ``A_CLK`` through ``A_DOUT`` into the capture register, takes 5.3 to 5.6 ns. With the capture register at the pin and the early SRAM clock it keeps about 2.2 ns. Port paths keep their logic shallow. ISP inputs (3.4 ns) and BIST inputs (3.0 ns) go straight to registers, ``s_axis_tready`` and every DMA output leave from registers (the handshake ports through an AND with the synchronized reset), and ``m_axis_tready`` (3.8 ns) feeds only the output register and its skid buffer. The AXI4-Lite ports have 6.0 ns of the 15 ns period. Any path of over about 4.5 ns of logic is pipelined in the RTL. The normalizer's 25 x 10 multiplier gets two stages and its rounding shift one.

Area was estimated before the first synthesis, for three lanes:

============================================ ==========================
item                                         estimate
============================================ ==========================
six SRAMs                                    425,100 um2
about 6,500 flops at 52.6 um2 (unscanned)    342,000 um2
about 24,500 other cells at 11 um2           270,000 um2
core at 53% utilization                      1.95 mm2, about 1,978 x 989 um
============================================ ==========================

With the outer macros flush, a 1,978 um core leaves two inner channels of about 94 um. Scan adds about 11% of area and the tree and repairs 15 to 20%, so the placement density rises from about 40% to about 55%. The first synthesis gave more, and ``LANES`` became 2 (run record ``runs/sizing.rst``). At two lanes the synthesized netlist has 47,901 standard cells with 763,030 um2, and the four SRAMs take 283,400 um2. At 53% that gives a core of 2001.12 x 986.58 um (4,169 sites by 261 rows) in a die of 2019.90 x 1009.95 um, or 2,040,048 um2. The west and south margins are 21 sites and 3 rows, and the north and east margins take the remainder so that the die is exactly 2:1. These figures are frozen with the RTL, so the floorplan stage takes them as fixed numbers and a later netlist change moves neither the die nor the core. With both lanes' macros flush with the core edges, one channel of about 800 um separates the lanes.
