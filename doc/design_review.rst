Pompano-RSZ design review
=========================

The plan was reviewed against the statement of work before design work started, in three readings: ordinary operation, limits and mode changes, and the budgets. A second reading of the plan and the requirements found the cases C1 to C5. Each of these findings was checked against the plan and has its fix in the specification. A finding stays open until the test or run in its row exists and passes. The results of those tests and runs are in the README and in ``runs/``.

The cases C6 to C8 concern the BIST token of the RTL's lane control and were found by directed runs after release 1.0. C6 and C7 are closed by the check and the run in their rows. C8 failed its run on the RTL of release 1.0, and the fix in its row is in the RTL of release 1.1. C9 to C11 come from the sign-off and the global-route databases of release 1.1 and of the clock tree trials that followed it (Clock trees run record, section Trees judged at global route). Their fixes are in release 1.2. C12 to C14 come from the release 1.2 pre-release build of d95647e and the trials that followed it (Accumulator sums run record), C15 and C16 from the second pre-release build of 2e20df4 and the trials after it (Floorplan, Clock trees and Scan enable run records), and C17 and C18 from the trials to global route that followed (Clock trees and Placement run records). C14 and C15 are partly closed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - After reset every lane is disabled, so a root gate on "lane enabled" is shut and the lane never sees the frame start that would copy its update. A lane disabled mid-frame loses its clock with its last row in the back end, so its tensor never gets TLAST.
     - high
     - Frame detection, settings copy and busy logic run on the ungated clock. The root gate is open while any part of a tensor is in the lane, while an update is pending and during BIST. Its enable is registered on the free-running clock and set a cycle ahead by a tensor start, a fabric reset and ``bist_en`` at the pins. An update request on an idle lane opens the gate one edge later, which no lane register needs.
     - bench runs ``update`` (first tensor after reset) and ``backtoback`` (lane disabled at a frame whose window ends on the last beat)
   * - R2
     - Three lanes at their top rate with the DMA stalled about 43 cycles overflow an 8-word FIFO, and the lost words shift TKEEP and TLAST.
     - high
     - Overflow is a shortfall. The lost word and the rest of the tensor are zero words, so the byte count, TKEEP and TLAST stay exact. The specification states the stall that the FIFO absorbs (42 cycles).
     - bench run ``overflow`` (DMA stalled 2,000 cycles mid-row)
   * - R3
     - BIST with every lane disabled reads capture registers behind shut gates, and the SRAM clock may be gated off. Leaving BIST mid-line makes an access right after ``A_BIST_EN`` changes.
     - high
     - The SRAM and capture-register gates open on the BIST enable. ``A_MEN`` and ``A_BIST_MEN`` are held low around each change of ``A_BIST_EN``. A tensor that overlaps BIST is a shortfall. Its token reaches the packer with the pixel of the first SRAM read that BIST blocked, so every pixel read before BIST is delivered, and ``bist_overlap`` is set while any unit of the lane holds part of the tensor.
     - bench runs ``bist`` and ``bist_overlap`` (BIST raised 12 to 22 cycles after a lane's last pixel, which now passes), and the RTL assertions on the SRAM enables
   * - R4
     - Four lanes at 53% give a core of about 2,160 um, narrower than four R0 macros side by side (2,386 um).
     - high
     - The floorplan script chooses rows or facing R90 pairs from ``LANES`` and the core width.
     - floorplan run with ``check_placement`` and the CI floorplan check, and the sizing run record
   * - R5
     - With the write-back register next to ``A_DIN`` and a balanced SRAM clock, ``A_DIN`` hold (1.08 ns slow, 0.42 ns fast) misses by about 0.8 ns, and ``A_ADDR`` too.
     - medium
     - The SRAM clock pins hang about 0.9 ns (slow) ahead of the slice registers' leaves. Delay cells cover the rest.
     - minimum-delay reports to every SRAM input pin at slow and fast after clock tree synthesis
   * - R6
     - ``clk_core`` reaches the lanes' settings copies through about ten stages and ``clk_fabric`` the register file through four or five, so fabric-to-core hold misses by about 1.6 ns on some 750 bits.
     - medium
     - ``clk_fabric`` is delayed at its root to ``clk_core``'s mean insertion at the settings registers, within 0.3 ns at both corners.
     - clock latency report and minimum-delay paths from ``clk_fabric`` to ``clk_core`` after clock tree synthesis
   * - R7
     - Packed words and column sums through one 40 um channel fill its Metal2 and Metal4 tracks before clock, reset and scan.
     - medium
     - The packer stays in the north band and only the normalized pixel goes up. The outer macros are flush with the core edges, which leaves inner channels of about 94 um.
     - ``make channels``: global route after macro and pin placement, overflow per channel
   * - R8
     - A core pulse clearing a fabric update bit is missed, or a bit in the core is set again by the second core cycle of the fabric write, and the lane copies half-written settings.
     - medium
     - Staging registers, a pending bank written in one fabric cycle and a two-level request and acknowledge handshake.
     - bench run ``update``
   * - R9
     - A write-one-to-clear seen on two core edges wipes an event recorded on the first.
     - medium
     - The core acts on the first core edge of the clear only, and an event on that edge wins.
     - bench run ``status``
   * - R10
     - An asynchronous fabric reset clears settings in the window of a frame-start copy, so the copy takes a mix of old and cleared bits.
     - medium
     - Both resets are synchronized for assertion as well as release, and both clocks run during reset.
     - bench run ``resets``
   * - R11
     - With back-to-back frames the lane is still busy at the next frame start and skips every second frame.
     - medium
     - A lane skips a frame only while it owes padding or its window is incomplete. A completed window drains under its own settings.
     - bench run ``backtoback``
   * - R12
     - With ``vratio = 1`` and 4-pixel lines, a row-buffer read comes before the previous row's write-back of the same column.
     - medium
     - The vertical interpolator takes the pending row-buffer write data when the addresses match.
     - bench run ``narrow+extremes``
   * - C1
     - An update written on the fabric edge that is also the core edge of a frame-start copy leaves request and acknowledge equal, with the new bank never copied.
     - medium
     - One fabric cycle after each update write the request is set to the inverse of the acknowledge again, and the update reads pending meanwhile. At worst one bank is copied twice.
     - bench run ``update`` (update in each core cycle around a frame start)
   * - C2
     - After an even number of updates a reset of one domain leaves the flags equal, so a fabric reset does not disable the lanes and a core reset leaves them disabled.
     - medium
     - A reload flag in the core, set by core reset and by the synchronized fabric reset sampled as a level, forces a copy at the next frame start.
     - bench run ``resets``
   * - C3
     - A short line leaves stale column sums in the column-sum SRAM, and zero-filling the rest of one row cannot fit the 8-word FIFO.
     - medium
     - An early end of a window line ends the tensor's input. Complete pixels are delivered and the rest is zero.
     - bench run ``shortfall`` with the model's ``shortfall`` case
   * - C4
     - A tensor overflows after the next tensor has started, and the two compete for the lane FIFO.
     - medium
     - If a tensor owes padding when the first pixel or shortfall of the next reaches the packer, the next tensor is cancelled and flagged as skipped.
     - bench run ``cancel`` with the model's ``cancel`` case (DMA stalls swept across the next frame start, so that each lane loses a word of one tensor after the next has started)
   * - C5
     - Synchronized reset assertion on the flops' reset pins is not a timed path, so a frame-start copy can see some settings bits cleared and others not.
     - medium
     - Registers that the other clock or an output port reads are reset through their D input on the ungated clock.
     - bench run ``resets``, and sign-off timing of those paths
   * - C6
     - ``BIST_TOKEN_DELAY`` in ``rsz_lane_ctrl`` was the number 10, exactly the path from a row-buffer read to the packer, and nothing tied it to that path. With one stage more in the row buffer, either interpolator or the normalizer, a pixel whose row-buffer read BIST blocked reaches the packer ahead of the token and joins the tensor with stale data. With one stage less, the last complete pixel becomes padding.
     - medium
     - The stage counts of the four units are constants in ``rsz_pkg`` (3, 2, 2 and 4), and the delay is their sum less the token's own load edge. Each unit asserts in simulation that its output valid equals its input valid that many edges earlier. The synthesized netlist is unchanged.
     - the assertions in every bench run, and ``make stages``, which must fail on a copy of the RTL with the normalizer's count at 5
   * - C7
     - A BIST start soon after an earlier one loads a new token with the full BIST delay, so the earlier token leaves later than the first pixel that the earlier BIST spoiled.
     - medium
     - A pending token that leaves within the BIST delay is kept when BIST starts again.
     - bench run ``bist_overlap+bist_kept`` (``bist_en`` dropped for 3 to 8 edges in a row where lane 0 makes a pixel every two cycles)
   * - C8
     - The previous tensor's last pixels still have their row-buffer reads ahead when BIST reaches the lane one edge after a tensor start, or with a tensor start that follows the previous window after a few idle cycles. The BIST token then carries the new tensor's parity. In the second case the kept token of the previous tensor is loaded again with the shortfall delay of 19 cycles and the new parity. The packer cancels the new tensor and keeps the previous one active, which takes pixels whose reads BIST blocked, and when the previous tensor ends the packer ignores the next tensor of the same parity.
     - high
     - In ``rsz_lane_ctrl``, a BIST token that finds a kept token keeps its timer and takes the new tensor's parity, instead of falling through to the shortfall branch. In ``rsz_pack``, a shortfall of the other parity turns an active tensor to padding as well as cancelling its own tensor, and items of the active tensor keep the ignore of the cancelled one.
     - bench run ``bist_boundary`` (BIST raised one edge before, at and after a frame's first beat, after 0, 2, 4 and 6 idle cycles), which failed on the RTL of release 1.0
   * - C9
     - The register port's read multiplexer over both lanes' settings registers started at ``s_axil_araddr`` with 6.0 ns of the 15 ns fabric period taken by the input budget, and the write decode to the pending banks started at ``awaddr``, ``awvalid`` and ``wvalid``. Release 1.1 failed setup by 0.023 ns at slow on ``s_axil_araddr[6]`` to ``s_axil_rdata[12]``, and the write paths had 0.4 to 0.9 ns at global route.
     - high
     - The read address is registered at the handshake and RDATA loaded a cycle later. A write's address, data and strobes are registered before it acts. RVALID and BVALID rise at the second fabric edge after the (later) handshake (interface document, section Access order).
     - sign-off setup, AXI4-Lite port paths at placement and global route (at least 1.0 ns), the bench's channel checks at the new latency, and ``make regfile-latency``
   * - C10
     - The tree builder clusters sinks within its diameter only on trees of more than 200 register sinks, so the gated branches kept leaves of up to 8 sinks over several hundred microns. On release 1.1, 1,169 leaf nets spanned more than 60 um, and lane 0's accumulator leaves between its SRAMs routed at 161 ps of slew at typical.
     - medium
     - Every leaf's sinks are grouped within 50 um behind a buffer of their own after the builder, and the builder's dummy loads are removed.
     - the leaf span of ``check_clocks.tcl`` (at most 60 um), which fails on release 1.1's layout, and sign-off clock slew
   * - C11
     - The builder's regions ignore the SRAMs, so clock nets crossed them and routed up to 580 um round their ends, and the fitted clock RC read long root wires 0.13 ns slow. Trees that met their targets on placement estimates missed them at global route.
     - medium
     - Loads across an SRAM are buffered at the SRAM's channel end, root wires are repeated, fabric chain buffers are legalized one at a time, and trees are judged at global route before detailed routing.
     - ``check_clocks.tcl`` with global-route parasitics on the release build's ``5_1_grt.odb``
   * - C12
     - Synthesis mapped the whole design in one ABC run, which holds every output to one required time and recovers area up to it. The run could not meet its target (its worst-path estimate was 8.9 ns), so the accumulator's 16-bit sums became ripple-carry chains of about 30 gates, 4.5 ns of logic at placement and 6.3 ns at sign-off. The pre-release build missed setup by 0.065 ns on lane 1's accumulator.
     - high
     - The logic cones of the accumulator, both interpolators, the normalizer and the packer are mapped one unit to an ABC run, each to its own required time at a target of 4,000 ps, and the rest of the design after them (``flow/synth.tcl``).
     - the accumulator's worst setup slack at placement (+3.0 ns in trial T1), at the tree and at global route (Accumulator sums run record), ``make stage-reports``, and sign-off setup of the release 1.2 pre-release build (Release run record)
   * - C13
     - The post-route repair passes ran only on violations and worked to margins below the gap to sign-off's extraction: the last pass read +0.072 ns on a path that sign-off read at -0.065 ns, and read a register output under its 300 fF limit that sign-off read at 301 fF. The register rule upsized only masters with a violator.
     - medium
     - Both passes take a setup margin of 0.15 ns and run on any endpoint within it. The targeted pass upsizes every register over 90% of its Liberty capacitance limit and runs on any (``flow/eco.tcl``, ``flow/eco2.tcl``, ``flow/eco_common.tcl``). Each pass's summary gives its own worst slack beside the extraction after it, and a legalization that needs more than 300 cells freed stops the stage. The passes still time their changed nets on placement estimates, not on their incremental global route.
     - sign-off setup and electrical of a release 1.2 pre-release build, with no slew or capacitance pin over 95% of its limit (Release run record). Not met yet: in the second pre-release build the second pass stopped (DPL-0036), and run again with the legalization fix it did not converge, since the nets round lane 0's column-sum SRAM (C14) read 0.59 ns faster in the pass's own timing than extracted
   * - C14
     - The placer reads nets across an SRAM as straight wires. It put lane 0's input scaler, half its accumulator and part of its control above lane 0's column-sum SRAM, whose pins face south: 168 nets crossed that SRAM and routed round its end, up to 1,600 um for 200 to 440 um of half-perimeter, and ``held_sum[14]_reg/Q`` carried 301 fF. The tree stage's legalization also moved about 2,700 cells over 20 um, which cost the accumulator about 2 ns between placement and the tree.
     - medium
     - Partly closed. The accumulator's arriving and held sums take rows in the slices under the column-sum SRAM, the SRAM address and enable registers are held at the pins that they drive, and lane control counts with the middle band for the band heights (``flow/slices.py``, ``flow/macros.py``; specification, section Floorplan). Nets of lane logic crossing an SRAM at placement fell from 99 to 14 (``flow/crossings.py``); 9 of the rest are the accumulator's line index, and the register file still straddles lane 0's column-sum SRAM on 49 nets. Closing the band above each column-sum SRAM had crowded the centre and was reverted. The tree's displacement is C15.
     - the crossing counts by unit of the Floorplan run record; ``flow/check_detours.tcl`` after routing: the third pre-release build (68ee16e) has 124 signal nets routed over twice their half-perimeter plus 150 um against at most 20, none within 0.5 ns of its requirement (Release run record), so the figure is missed
   * - C15
     - The tree stage cost the placement it started from. The builder clusters sinks only on trees of more than 200 register sinks, so under every clock gate its leaves spread over hundreds of microns, and the leaf step cut them into 3,503 buffers of two or three sinks; with the builder's own buffers the trees took 6,625 cells and 181,008 um2, five or six levels below each gate, and their legalization moved 3,532 cells over 20 um (second pre-release build, 2e20df4). The gates took their clocks 0.8 to 1.0 ns ahead of their registers, and their enables were the worst paths at global route.
     - medium
     - The builder's buffers are not legalized in its own stage. Under each gate that reaches registers only they are removed and the tree is built again with the gate where placement put it: sinks packed into groups of 8 within 90 um, levels of 8 above, groups split first across SRAMs, and crossing buffers on the feed wires of moved gates (``flow/tree.tcl``, ``flow/cts.tcl``, ``flow/fanout.tcl``). The leaf span target is 120 um (specification, Clock trees). A rebuilt gate drives its tree through one ``sg13g2_buf_16``. In a run of the flow to global route (9029217, with 2610812's tree stage): 3,364 tree cells, 79,128 um2, three levels below a gate, 491 cells moved over 20 um, ``clk_core`` skew 0.536 ns and hold -0.015 ns at global route. Since then (6586c07, 68ee16e): an SRAM clock gate that no node is early enough for goes to the earliest node with a free load, leaves over 0.3 ns late are moved up the tree, and leaves over 0.15 ns early on the global route get delay cells there. In trial N7 (the RTL of f2f5fce): 3,419 tree cells, 78,549 um2 (N5's tree), 478 cells moved over 20 um, 829 hold cells, setup +0.192 ns and hold +0.001 ns after the global-route repair. Open: at global route ``clk_core`` skew is 0.614 ns against 0.6 and two tree pins read up to 349.9 ps against 300.
     - the trials of the Clock trees run record (section Trees that leave the logic in place), ``check_clocks.tcl``, ``flow/tree_cells.py`` and ``flow/gate_enables.tcl`` in ``make stage-reports``
   * - C16
     - ``scan_en`` is held constant in both modes, so no timing path constrains it, and the placement repair buffered its 8,032 pins with ``sg13g2_buf_1`` cells. One drove 0.430 pF, and a register's scan enable read 2.81 ns at slow against its 2.51 ns limit, so every register that a repair pass upsized pushed a scan pin further over.
     - medium
     - The placement repair builds ``scan_en`` as a tree by position: at most 8 pins within 100 um behind a ``sg13g2_buf_2``, levels of 8 above behind ``sg13g2_buf_4`` (``flow/repair.tcl``). ``flow/check_scan_enable.tcl`` holds every pin of the tree to 80% of its Liberty limit on the extracted layout.
     - ``check_scan_enable.tcl`` in ``make reports-final``: it fails on the second pre-release build's first repair pass (5 pins over, 2.056 ns) and passed on the placement of floorplan trial F5 (0.757 ns worst); Scan enable run record
   * - C17
     - Clock-gate enables carried the deepest control logic of their units: the packers' FIFO entry gates took the word-due logic, 5.3 to 5.6 ns at slow, and lane control's data gate the window logic, about 5.8 ns, into gates whose clock comes 0.6 to 0.8 ns ahead of their registers. These were the worst paths at global route in trials TR11 and N2.
     - high
     - The entry at the write pointer is written whenever the FIFO has room and the packer is active, since it lies outside the queue, and the data register takes every beat, since the scaler reads it only with ``row_active`` (``rsz_pack``, ``rsz_lane_ctrl``, f2f5fce; specification, section Lane control). An assertion holds that every write finds its gate open.
     - sign-off's bench, coverage and mutants on the new RTL (16 of 16, 3 of 3, 2 of 2, the same survivors); the assertion fails the bench with the pixel term taken out of the enable; the gate-enable table at global route (trial N5: +0.411 ns worst, against -0.018 ns in TR11)
   * - C18
     - Timing-driven global placement buffers high-fanout nets as chains of ``sg13g2_buf_1`` cells: a packer read pointer reached 341 pins 11 levels deep, 4.1 ns of its path to the output register.
     - medium
     - The placement repair rebuilds nets of more than 24 pins behind more than 6 levels of buffers as trees by position (``flow/repair.tcl``, cfb6605). Rebuilding every net of more than 24 pins cost 0.31 ns of setup at placement and is not done.
     - setup after the placement repair on the same database (+0.33 ns with and without the rule); Placement run record, section High-fanout nets
