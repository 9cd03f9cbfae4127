Pompano-RSZ release notes
=========================

Release 1.2
-----------

Release 1.2 was first built by the flow of commit d95647e with the RTL of commit d1dda9e (``runs/release.rst``). Its sixth pre-release build, a clean ``make signoff`` of d8fb332 with the RTL of 23d4ebf, took 3 h 24 min and gave SIGNOFF FAIL on its own checkout (27 checks passed; rebuilt failed on the fifth build's views in that checkout, and mutants at 80% against 85% with the bench of d8fb332). Its LEF and Liberty models are the committed views, and ``signoff run --record`` of 70da866, which holds them and a bench that catches those mutants, on that build gave SIGNOFF PASS (29 checks passed). ``signoff run --release`` of 5953fbe, which adds that run's record, on the same build gave SIGNOFF PASS (30 checks passed, the recorded figures compared). The fifth pre-release build (295de16, RTL of 1c7eafb) had SIGNOFF PASS from ``signoff run --release`` of 5f3cd9c; its BIST fault and its models' early clock-to-output are repaired in the sixth.

Release 1.2 is not signed off as the requirements define it, since no single ``make signoff`` run has passed. One of the project's own checks fails on the sixth build and is in ``signoff/pending``: 99 routed detours against 20, none of them on a path within 0.5 ns of setup slack. The sections below give each build's open items as they stood. Release 1.1's own verdict was SIGNOFF FAIL: one register-bus setup path 0.023 ns short, clock slew at typical of 161 ps on 9 pins, and the release 1.0 views left in its checkout.

Changes from 1.1
~~~~~~~~~~~~~~~~

- RTL: the register port registers the read address at the handshake and a write's address, data and strobes before the write acts, so RVALID and BVALID now rise at the second fabric edge after the (later) handshake (interface document, section Access order; design review C9). The register-bus read path, release 1.1's setup miss, now starts at a register, and every AXI4-Lite input path had 4.77 ns or more at global route. The bench checks the channel rules at the new latency in every run.
- Clock trees: every leaf's sinks are grouped within 50 um, loads across an SRAM are buffered at its channel end, every gate inside a branch is balanced, the leaves of port registers far from their clock's mean are moved, and the builder's dummy loads are removed (C10, C11). Clock slew at typical fell from 161 ps to 51.6 ps, and the R6 gap from -0.333 to -0.062 ns at slow. The tree's targets are judged at global route before detailed routing (Clock trees run record).
- Repair: rebuffer chains are removed after the global-route setup repair as well.

Open items of the first pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ===================== ===================================================================
item                                 figure                cause
==================================== ===================== ===================================================================
setup at slow                        -0.065 ns on one      lane 1's accumulator adder, ``read_data[18]`` to ``write_data[31]``,
                                     endpoint              7.1 ns of logic whose launch and capture registers sit 0.3 ns
                                                           apart inside two balanced gates; the sizing-only last repair pass
                                                           left it short
capacitance                          301 fF against 300    ``gen_lane[0].u_lane.u_vaccum.held_sum[14]_reg/Q``; the repair
                                     on one pin            pass's own extraction read it under the limit
clock tree targets (own check)       skew 0.707 ns, 4      skew inside balanced gates, three leaves that grew after global route (not traced),
                                     leaves over 60 um,    and one moved port-register leaf 450 um from its feed buffer
                                     one pin at 392 ps
==================================== ===================== ===================================================================

Hold cells rose from release 1.1's 1,013 to 1,235, and power from 37.9 to 42.6 mW with about 3,500 leaf buffers in the clock network.

Changes after the first pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis maps the logic cones of the accumulator, both interpolators, the normalizer and the packer one unit to an ABC run, each to its own required time (design review C12). The accumulator's sums were ripple-carry chains because one run held every path to an unmet target's worst arrival. Standard-cell area rose by 5.9%.
- The repair passes take a setup margin of 0.15 ns and run on any endpoint within it; the targeted pass upsizes every register loaded over 90% of its capacitance limit (C13), and frees the cells near an upsized register when it finds no room (1184a8e).
- A clock gate or leaf moved far up the tree gets a buffer beside it.
- ``make stage-reports`` writes the worst register paths at placement, tree and global route and the offsets between each lane's gated branches.

The second pre-release build, a clean ``make signoff`` of 2e20df4, stopped in the second repair pass (DPL-0036 on two upsized registers) after 2 h 17 min, before sign-off (``runs/release.rst``). Before routing it met the accumulator's figures (+2.8/+3.2 ns at placement, +1.4/+1.3 ns at the tree, +0.56/+0.63 ns at global route); after routing, lane 0's BIST token timer paths, from a register above lane 0's column-sum SRAM, were 0.178 ns short after the first repair pass (C14, open). Closing the band above each column-sum SRAM to placement, the fix tried for that, crowded the die's centre and broke the tree stage (-9.046 ns), and was reverted. Run again on that build's routed database with the legalization fix, the second repair pass did not converge (24 violations before, 36 after): the pass's own timing read the token timer paths 0.59 ns faster than the extraction, and the upsized registers above the SRAM overloaded their scan nets. The repair margins of C13 therefore did not hold on this layout.

Changes after the second pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these has been built to sign-off yet. Their figures come from trials up to global route (``runs/floorplan.rst``, ``runs/clock_trees.rst``, ``runs/scan_enable.rst``, ``runs/placement.rst``) and from the third pre-release build of 68ee16e, which routed clean and whose sign-off had not finished when these notes were written (``runs/release.rst``).

- Floorplan: the accumulator's arriving and held sums take rows in the slices, the SRAM address and enable registers are held at their pins, and lane control counts with the middle band. Nets of lane logic that cross an SRAM at placement fell from 99 to 14 (design review C14).
- Clock trees: the builder's buffers are legalized once, after the rework; every gate that reaches registers only gets its tree built again from its sinks, packed 8 to a leaf within 90 um, with the gate at their centre and one ``sg13g2_buf_16`` beside it; groups are split across SRAMs, and feed wires across an SRAM get a buffer at its end. The leaf span target is 120 um. In a run to global route the tree took 3,364 cells (79,128 um2) against 6,625 (181,008 um2), and moved 491 cells over 20 um against 3,532 (C15, partly closed).
- Scan enable: a buffer tree by position, and ``check_scan_enable.tcl`` in the final checks (C16).
- Repair passes: each summary gives the pass's own worst slack beside the extraction after it, and a legalization that needs more than 300 cells freed stops the stage.
- ``make stage-reports`` adds the SRAM-crossing nets by unit, a placement picture by unit, the trees' cells and the worst clock-gate enable paths.
- RTL (f2f5fce): the packer's FIFO entry at the write pointer is written whenever the FIFO has room and the packer is active, and lane control's data register takes every beat. Their gate enables no longer carry the word-due and window logic (design review C17). The cost is some clock power on the entry and data registers outside real writes and window beats, which no run has measured.
- Placement repair: nets of more than 24 pins that placement chained over more than 6 levels of buffers are rebuilt as trees by position (C18).
- Tree and global route: setup repair to margins of 0.4 ns at the tree and 0.2 ns at global route; SRAM clocks and late leaves are always moved up the tree where a node gains; leaves that come early on the global route get delay cells there, routed before the repair; a small hold pass at global route. Before routing, the third build had setup +0.183 ns and hold +0.002 ns, 469 cells moved by the tree stage and 827 hold cells.
- ``flow/check_detours.tcl`` in the final checks: at most 20 signal nets routed over twice their half-perimeter plus 150 um, none within 0.5 ns of its requirement. The third build has 124 such nets, none within 0.5 ns.

Changes after the third pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL (57d0f45): ``s_axis_tready``, ``m_axis_tvalid`` and the AXI4-Lite readies and valids are gated by the synchronized reset, so each port closes at the edge where the logic behind it goes into reset, and no beat, word or access is taken there and lost (interface document, section Resets).
- RTL (57d0f45): UPDATE bit 0 and STATUS bit 17 include the lane's reload flag, so they read 1 from every reset, power-up included, until the frame start that copies the pending bank (interface document, section Registers). The register table's reset values of UPDATE and STATUS change accordingly.
- RTL (57d0f45): a shortfall or a pending shortfall token skips the next frame start only while the packer has not closed the tensor, so a frame start soon after a short line or a short frame that owes no byte starts a tensor (specification, sections Tensors and Lane control).
- Placed-design gate (f2c47d7, 5258933): unconstrained output ports count as well as pins, with a self-test on an output port without its delays.
- ``make clock-pin-skew`` gives the skew allowed between the two clock pins (integration notes, section Clocks and resets).

Changes after the fourth pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL (1c7eafb): a frame start no longer waits for the previous tensor's shortfall token, only for its window, its owed padding and the 32-beat rule. A frame start soon after a short line that left the tensor owing no byte was skipped while the tensor's last pixel was on its way to the packer; it now starts a tensor. Lane control keeps two token slots, the previous tensor's and the latest tensor's, drops the previous one's token once the packer has closed that tensor, and a BIST start moves both to the BIST delay where they would leave later; the packer applies two tokens of one cycle in order (specification, sections Tensors and Lane control).
- Bench: cases shortgap and dropgap in the shortfall run, and run ``bist_pair`` with ``bist_boundary`` (testbench notes).
- Interface document, section Status: ``busy`` stays high until the tensor's last word has left the lane FIFO, as the block does.
- Flow (295de16): the Makefile's OpenROAD runs and the repair passes' extractions use 8 threads (``THREADS``); the stage scripts that source ``flow/common.tcl``, among them the tree, routing and repair passes, and the view scripts keep 4.

Changes after the fifth pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL (23d4ebf): every pixel, beyond marker and shortfall token carries its tensor's 2-bit tag, the count of tensor starts modulo 4, in place of one parity bit. The packer keeps the tags of the tensor in hand and of the newest tensor seen; an item of the tensor in hand is applied to it, an item of the tensor after the newest starts or cancels that tensor, and every other item is dropped. With one bit, a BIST session around a frame start could let a pixel of the previous tensor arrive after the next tensor's BIST token and be taken for a third tensor, which then lost the next tensor of that parity or added a tensor (specification, section Lane control).
- Bench: run ``bist_front`` (case frontgap, BIST from 7 edges before to 5 after the last beat of a short line, for line 2 of 40, 42 and 44 pixels), which fails with 26 errors on the RTL of 1c7eafb; cases tagwrap and slotgap in the shortfall run, and run ``bist_slot`` on slotgap (testbench notes).
- Hand-off models (d8fb332): each handshake port gets its register path's clock-to-output arc as well as the later path's, under a condition on its reset input, so the models' earliest change equals the block's (integration notes, section Timing views).
- Flow (f93df4e): every OpenROAD script pins 8 threads, as the Makefile's ``THREADS``; the fifth build's tree, routing and repair stages ran at 4.

Changes after the sixth pre-release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Repair passes: a net over the fanout limit of 8 only because of its antenna diodes is set dont_touch during the electrical repair, which counts a diode as a load and split such a net behind a new buffer sized on the placement estimate of an already routed net. Sign-off sets diodes aside, as the passes' own count already did. In a clean build of 7f9f335 such a net was ``place19459``, a ``sg13g2_buf_1`` that drives eight of lane 0's reset pins, ``take_stored_reg`` among them, and a diode from the global route's antenna repair (``runs/diode_fanout.rst``).
- The last repair pass runs up to two settling rounds while violations remain on its own extraction: the driver of each slew or capacitance violator takes the next drive strength, setup is repaired by sizing and pin swaps only, and hold last, all on the extracted parasitics; the changed nets are routed again and extracted. A round that does not reduce the violations ends the rounds, and the database with the fewest is kept (``runs/eco_stage.rst``).

Release 1.1
-----------

Release 1.1 is the hard macro built by the flow of commit d3582ee (RTL of commit 55e44ca, two lanes, four SRAMs, 2019.90 x 1009.95 um in IHP SG13G2). Its release run is run A in ``runs/release.rst``, the clean ``make signoff`` of d3582ee, which took 2 h 34 min and gave the same databases, views and figures as the pre-release build of that flow. The commits after d3582ee change only the committed views, the pending list and documents. The views committed in e5a5238 are the ones run A built, byte for byte, but run A compared the views of release 1.0 that its checkout held, so its rebuilt check failed, as did two pending rows for port skew that nothing failed under any more. Its sign-off verdict is therefore SIGNOFF FAIL (27 checks passed; slack, clocks and rebuilt failed).

**Release 1.1 is not signed off.** Its sign-off gave the two misses below, besides the rebuilt and pending-row failures of its checkout, and every other check of the sign-off command passed, among them hold (+0.038 ns at fast), slew, capacitance and fanout, port-register skew (0.460 ns worst, against 0.5), DRC, LVS, equivalence, gate-level simulation, crossings, power and IR drop. ``signoff run --release`` was not run on it.

Changes from 1.0
~~~~~~~~~~~~~~~~

- RTL: a BIST start one edge after a tensor start, or on the first beat of a frame after idle cycles, spoiled the previous tensor's tail and lost a later tensor without a flag (design review C8, bench run ``bist_boundary``). The lane control and the packer are fixed. The BIST token delay is derived from the lanes' stage counts, and each unit asserts its count (C6).
- Clock trees: a tree stage built to targets in the specification (Clocks, resets and modes, Clock trees). Port-register skew is now 0.460 ns at worst, against 0.569 ns, and clock slew at typical 161 ps on 9 pins, against 287 ps on 29.
- Placement: each lane's BIST enable sits beside its SRAMs, so its paths to ``A_MEN`` no longer cross the die.
- Repair: both post-route passes work from the violations they read, with no instance names, and stop when a pass does not converge.
- Hand-off models: the setup and hold arcs carry the sign-off derates, and four derate commands for the delay arcs are part of the hand-off set (integration notes, Timing views).

Open items
~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure and cause.

==================================== ===================== ===================================================================
item                                 figure                cause
==================================== ===================== ===================================================================
clock slew at typical                161 ps on 9 of 7,919  lane 0's accumulator write-data leaves in the band between its
                                     pins (limit 150 ps)   SRAMs carry 4 to 6 slice registers over about 210 um, and their
                                                           routes detour there
setup at slow                        -0.023 ns on one      the register-bus read path from ``s_axil_araddr[6]`` through the
                                     endpoint              read multiplexer to ``u_regfile.s_axil_rdata[12]``, which the last
                                                           repair pass, limited to sizing, left short
==================================== ===================== ===================================================================

Clock slew has now had three attempts: the first pass's miss on the merged BIST stage (removed in the RTL), the far-sink split of release 1.0's trials, and this release's tree. The project's own ``check_clocks.tcl`` also still fails on its tighter targets: register skew 0.634 ns (``clk_core``) and 0.679 ns (``clk_fabric``) against 0.6, and the R6 gap -0.333 ns at slow against 0.3.

Release 1.0
-----------

Release 1.0 is the hard macro built from commit b8c0301 (RTL of commit 354c039, two lanes, four SRAMs, 2019.90 x 1009.95 um in IHP SG13G2). It comes from the release build recorded in ``runs/release.rst``, a ``make signoff`` that started from a clean checkout of 818a137 and was carried forward in the same checkout through four commits that left every earlier stage's inputs unchanged. The commit that carries these notes changes only documents and records after b8c0301.

**Release 1.0 is not signed off.** Its whole sign-off run gave SIGNOFF OPEN: 29 checks passed, among them setup (+0.133 ns at slow), hold (+0.018 ns at fast), slew, capacitance and fanout, DRC, LVS, equivalence, gate-level simulation, crossings, power and IR drop, and the only open check is the clock check, with the three items below. It is therefore not signed off, and ``signoff run --release`` was not run on it.

Open items
~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure and cause.

==================================== ===================== ===================================================================
item                                 figure                cause
==================================== ===================== ===================================================================
port-register skew, ``clk_core``     0.569 ns at slow      the ISP input registers (``u_axis_in.beat_data``) hang on a late
                                     (limit 0.5 ns)        leaf of the register tree, 0.57 ns after the mean
port-register skew, ``clk_fabric``   0.560 ns at slow      lane 0's pending banks, which the register bus writes, sit on the
                                     (limit 0.5 ns)        far leaves of the fabric tree
clock slew at typical                287 ps on 29 pins     leaf nets of lane 0's settings and accumulator registers span up
                                     (limit 150 ps)        to 250 um
==================================== ===================== ===================================================================

Port-register skew has had three attempts so far, each with its own cause: the first tree (0.670 ns on scan-chain end flops), a trial split of far clock sinks (0.575 ns on the BIST pin registers, not taken) and the chain-end order of this release (the chain ends now sit near the mean, and the misses moved to the registers above). Clock slew has had two: the first pass's miss on the merged BIST stage was removed in the RTL, and the far-sink split trial met it (92 ps at slow on global-route estimates) at a cost in setup and port skew. The next work is a tree stage that builds the port registers' and the settings registers' leaves as small clusters near their own gate or root, judged at the tree with the routed figures of this release as the reference.

Hand-off set
~~~~~~~~~~~~

``make views`` writes the set into ``build/pompano_rsz/views/`` from the final database:

================================ ===============================================================
file                             contents
================================ ===============================================================
``pompano_rsz.gds``              layout, no TopMetal2 shape and nothing outside the die
``pompano_rsz.lef``              abstract with pins, supply straps, obstructions and antenna areas
``pompano_rsz_slow.lib``         timing model at 1.08 V, 125 C (no derates, see the integration notes)
``pompano_rsz_fast.lib``         timing model at 1.32 V, -40 C
``pompano_rsz.v``                final netlist
``pompano_rsz_slow.spef``        parasitics at the slow corner
``pompano_rsz_fast.spef``        parasitics at the fast corner
``pompano_rsz_func.sdc``         functional constraints with propagated clocks
``pompano_rsz_scan_shift.sdc``   scan shift constraints with propagated clocks
================================ ===============================================================

The LEF and both Liberty models are also committed in ``views/``, and sign-off's rebuilt check compares them with the ones just built. ``make views-check`` reads every view back: the LEF pins equal the GDS labels and the netlist ports, the netlist with its SPEF and SDC reproduces the flow's slack, and the models agree with the block's port timing. The integration notes give the figures that the chip team needs.

Rebuilding
~~~~~~~~~~

With the tools named in the README, ``make signoff`` in a clean checkout of this release rebuilds every database from the committed files, runs the sign-off command with ``--record``, and runs the project's own checks and the views' read-back. The release build took 72 minutes to the first repair pass, 22 minutes for the second pass, and 34 minutes from the final stage through sign-off and the project's checks, on this machine at 4 threads a tool and 8 cores for the sign-off command.
