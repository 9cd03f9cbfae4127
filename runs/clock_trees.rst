Clock trees
===========

The first full pass (commit 408b61b) left four clock misses at sign-off: a lane root buffer ``clkbuf_0_gen_lane[0].u_lane.u_ctrl.front_clk`` driving 32 pins against the kit's fanout of 8, a clock slew of 257 ps at typical on ``u_bist_if.gen_lane[1].write_data[4]_reg/CLK``, port-register skew of 0.670 ns on ``clk_core`` at slow, and input-port hold at fast of -0.076 ns on the BIST and register-bus inputs. The trials below start from the placed database of that pass. Each was judged at the clock tree (``4_cts.odb``) and at global route, and none was taken to detailed routing.

Causes
------

The tree builder's H-tree stops splitting once a region holds 8 sinks, and it buffers only every 200 um. Over the small region of ``front_clk`` none of its five branch levels got a buffer, so the root drove all 32 leaf buffers. Where registers are sparse, as for the free-running output, lane-control and BIST registers, a leaf buffer drives a few flops several hundred microns apart, sometimes on both sides of a macro. Global route takes those wires round the macro. On the first pass 21 clock pins were over 150 ps at slow with global-route parasitics, the worst at 593 ps.

The port-skew miss comes from the chain ends. Arrivals grouped by clock gate showed the lanes' root-gated branches about 0.6 ns early in lane 0 (2.6 to 2.9 ns at slow) and about 0.6 ns late in lane 1 (3.7 to 4.5 ns), against a mean of 3.37 ns. Registers behind at most one clock gate sat between 3.1 and 3.7 ns. The serpentine stitch ends every chain at the west edge, which is lane 0's gated datapath, so the scan_in and scan_out registers were all 0.56 to 0.68 ns early. We fixed it in the chain order, not the tree. Balancing the root gates with buffers had moved the chain ends to within 0.27 ns in an earlier trial, but it cost setup at the routed stage, and it cannot make lane 1 earlier.

Changes
-------

``flow/scan_stitch.py`` starts and ends each chain on the flop behind at most one clock gate that lies nearest to the serpentine's end. The chains grew by 80 to 700 um of wire. ``flow/cts.tcl`` splits clock nets after the tree. Flop and macro clock pins over 100 um from their driver, and all loads of a net over a fanout of 8, go into groups of at most 8 within 60 um, each with its own buffer. The hold margin went from 0.04 to 0.08 ns at both the tree and the global-route repair. ``flow/check_clocks.tcl`` now also fails on a clock net over a fanout of 8, on a register clock pin over 150 ps at slow or fast, and on a port register over 0.5 ns from the mean. It reads global-route parasitics when ``CHECK_PARASITICS=global_routing`` is set. On the first pass's global-route database it fails four times (fanout, slew at both corners, port skew).

The first split also buffered the tree's own trunk wires, which are long by design. That put buffers in series on the trunk and gave -0.247 ns and -2.02 ns TNS at the tree, so the split was limited to sinks. The second version also buffered far clock gates, which delays a gate's registers but not its check, and the lane 0 pack entry gates lost 0.23 ns of setup. The third version leaves the gates alone.

Results
-------

Figures with global-route parasitics come from ``make build/pompano_rsz/5_1_grt.odb``. For the third trial that target stopped (see below), so they were taken from its routed database before repair, ``5_1_1_route.odb``, with ``CHECK_PARASITICS=global_routing`` and ``flow/check_clocks.tcl``.

======================================== ======================= =======================
figure                                   first pass              third trial
======================================== ======================= =======================
clock nets over a fanout of 8            1 (32 pins)             1 (11 pins)
clock slew at slow, worst                593 ps, 21 pins over    92 ps, none over
clock slew at fast, worst                577 ps, 10 pins over    57 ps, none over
clk_core port registers, slow            -0.682 to +0.298 ns     -0.345 to +0.575 ns
clk_core port registers, fast            -0.291 to +0.243 ns     -0.156 to +0.403 ns
clk_fabric port registers, slow          -0.188 to +0.139 ns     -0.177 to +0.206 ns
R6 gap, slow and fast                    -0.215, -0.019 ns       -0.242, -0.050 ns
R5 SRAM lead at slow                     0.68 to 1.04 ns         0.80 to 1.04 ns
setup at the tree, WNS and TNS           -0.228, -0.445 ns       -0.353, -0.844 ns
hold at fast after the tree              +0.038 ns               +0.080 ns
clock split buffers                                              316
hold buffers at the tree                                         1,242
setup at global route, WNS and TNS       -0.391, -3.953 ns       not reached
======================================== ======================= =======================

The first-pass figures at the tree are from its ``cts_timing.rpt``. Those at global route are from ``check_clocks.tcl`` on its ``5_1_grt.odb``.

Open
----

The third trial is not ready. Its global-route stage stopped after 53 minutes with GRT-0116 (congestion) in the incremental route after the hold and setup repair, so there is no ``5_1_grt.odb`` and no setup figure at global route. The congestion region was not looked at.

Setup at the tree is worse than the first pass by 0.125 ns. The worst path runs from ``gen_lane[0].u_lane.u_ctrl.token_parity_reg`` to the lane 0 pack entry gates. A split buffer next to that launch flop adds 0.21 ns, and the capturing gate hangs on lane 0's early root branch.

The split cut ``front_clk``'s root from 32 to 11 loads. The 32 leaf buffers span more than 60 um, so they formed 11 groups, and the split does not yet regroup when more than 8 groups result. The BIST pin registers in the south band each got a split buffer. That moved them from +0.30 to +0.575 ns after the mean at slow, past the 0.5 ns limit. The R5 lead and the SRAM input hold check (``flow/check_sram_hold.tcl``) were not run on the third trial's database. The clock slew was checked at slow and fast only, with global-route estimates, and not at typical with extraction.

What was taken
--------------

The chain-end order and the stricter ``check_clocks.tcl`` were taken. The split of far clock sinks was not, because of the setup and port-skew losses above. In its place the tree stage splits only nets over a fanout of 8, into groups of 8 by position. On the clean build of commit 818a137 that took 14 buffers, and no clock net was left over a fanout of 8 at global route. The global-route estimate there still gave 359 ps of clock slew at slow on 42 pins, on leaf nets of the lanes' settings registers that span up to 250 um, so the slew target rests on the routed figures of that build.
