Clock trees
===========

The first full pass (commit 408b61b) left four clock misses at sign-off: a lane root buffer ``clkbuf_0_gen_lane[0].u_lane.u_ctrl.front_clk`` driving 32 pins against the kit's fanout of 8, a clock slew of 257 ps at typical on ``u_bist_if.gen_lane[1].write_data[4]_reg/CLK``, port-register skew of 0.670 ns on ``clk_core`` at slow, and input-port hold at fast of -0.076 ns on the BIST and register-bus inputs. The trials below start from the placed database of that pass. Each was judged at the clock tree (``4_cts.odb``) and at global route, and none was taken to detailed routing.

Causes
------

The tree builder's H-tree stops splitting once a region holds 8 sinks, and it buffers only every 200 um. Over the small region of ``front_clk`` none of its five branch levels got a buffer, so the root drove all 32 leaf buffers. Where registers are sparse, as for the free-running output, lane-control and BIST registers, a leaf buffer drives a few flops several hundred microns apart, sometimes on both sides of a macro. Global route takes those wires round the macro. On the first pass 21 clock pins were over 150 ps at slow with global-route parasitics, the worst at 593 ps.

The port-skew miss comes from the chain ends. Arrivals grouped by clock gate showed the lanes' root-gated branches about 0.6 ns early in lane 0 (2.6 to 2.9 ns at slow) and about 0.6 ns late in lane 1 (3.7 to 4.5 ns), against a mean of 3.37 ns. Registers behind at most one clock gate sat between 3.1 and 3.7 ns. The serpentine stitch ends every chain at the west edge, which is lane 0's gated datapath, so the scan_in and scan_out registers were all 0.56 to 0.68 ns early. It was fixed in the chain order, not the tree. Balancing the root gates with buffers had moved the chain ends to within 0.27 ns in an earlier trial, but it cost setup at the routed stage, and it cannot make lane 1 earlier.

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

Trees built to targets (release 1.1)
------------------------------------

Release 1.0 missed three clock items at sign-off, and all three came from the tree itself. ``clk_core``'s flops spread from 2.38 to 3.57 ns at slow and ``clk_fabric``'s from 3.36 to 4.09 ns, so whichever registers sign-off counted as port registers fell over 0.5 ns from the mean, and 48 clock pins read over 150 ps at slow. Grouping the flops by the clock gate at the top of their branch showed the cause on that build's tree database:

.. code-block:: text

   branch                           flops  gate CLK   flops min   mean    max (ns, slow)
   gen_lane[0] root gate             2197     0.900        2.71   2.82   2.95
   gen_lane[1] root gate             2197     1.349        3.30   3.45   3.57
   free-running (clk_core port)       693         -        3.29   3.47   3.59
   lane control and settings gates   1562     2.6-3.1      3.53   3.59   3.66

The builder had hung lane 0's root gate high in the tree and lane 1's lower, and balanced neither to the rest. Targets for the tree were set in the specification (Clocks, resets and modes), and each trial was judged at the tree stage with ``flow/check_clocks.tcl`` on placement estimates. Each trial ran ``flow/tree.tcl`` and ``flow/cts.tcl`` at 4 threads from a placed database, side by side, in about 14 minutes.

============================================ ======================================================================
trial                                        outcome
============================================ ======================================================================
A: clusters within 60 um, buffers every      Branch delay cells took lane 0's root branch from -0.76 to 0.00 ns.
100 um, branch delay cells, then the old     The old SRAM step then hung each SRAM gate's clock pin on a trunk
SRAM step                                    node with a long wire, which slowed lane 0 by 0.67 ns. Skew 0.96 ns.
C: clusters within 40 um, buffers every      Skew 0.48 ns, but 175 ps of sink slew. The builder's last buffers
80 um                                        still drove sinks up to 700 um apart, whatever the diameter.
D, E: ``repair_clock_nets`` at 150 um         441 buffers on 277 nets, trunk included. Insertion 5.3 ns, skew
after the tree                               2.4 ns, 327 ps at the builder's delay buffers. Dropped.
F1: late branches and SRAM gates moved up    Skew 0.45 ns and port registers within 0.15 ns, but 490 ps at the
the tree through a feed buffer               root buffer (port wire), 461 ps after the root gates, and the SRAM
                                             leads lost 0.4 ns when the branches were balanced after them.
F2: port buffers, buffers after the gates,   Sinks 102 ps, skew 0.42 ns, SRAM leads 0.89 to 0.95 ns. Tree pins
far groups buffered, branches balanced       up to 291 ps at slow.
before and after the SRAM step
F3: as F2 with repeaters to every far        Tree pins 211 ps, but skew 0.88 ns, since only the far sinks got the
group                                        repeaters' delay. Repeaters kept for one-group nets only.
G: F2 with clusters within 40 um, buffers    Skew 0.50 ns, sink slew 129 ps on 3 pins. Not taken.
every 80 um
F4: F2 with repeaters on one-group nets      Taken. ``check_clocks.tcl`` passes.
============================================ ======================================================================

Trials A to E started from the placed database of release 1.0, F and G from the placement with the BIST enables beside their SRAMs. Both placements come from the netlist before the BIST boundary fix.

The figures of the taken tree at the tree stage, on placement estimates at slow unless named, against release 1.0:

======================================== ======================= =======================
figure                                   release 1.0             trial F4
======================================== ======================= =======================
``clk_core`` flops min / mean / max      2.38 / - / 3.57 ns      3.63 / 3.84 / 4.06 ns
``clk_core`` skew, slow and fast         1.19 ns, -              0.432 ns, 0.245 ns
``clk_fabric`` skew, slow and fast       0.73 ns, -              0.309 ns, 0.155 ns
port registers from the mean             up to 0.569 ns          -0.156 to +0.171 ns
sink slew, slow                          351 ps (48 pins over)   102 ps
tree pin slew, slow                      -                       291 ps
R6 gap, slow and fast                    -                       -0.239, 0.000 ns
SRAM lead at slow                        0.80 to 1.04 ns         0.88 to 0.95 ns
setup at the tree                        +0.007 ns               -0.316 ns
hold at the tree (fast)                  +0.040 ns               +0.039 ns
hold buffers at the tree                 1,113                   883
======================================== ======================= =======================

The release 1.0 column's spread, skew and slew come from its routed database, as the other columns are not recorded for it at the tree. The setup miss at the tree is a lane 1 accumulator path (``u_vaccum.take_stored_reg`` to ``write_data[31]``) of 7.1 ns of logic, launched from the control gate's branch about 0.3 ns after its capture flop. The branch balance evens out the branches' means and not the offsets between sub-branches, and the global-route and post-route repairs are left to close it.

The first full build with this tree (commit 21b989f, the netlist with the BIST boundary fix) gave these figures at the tree on placement estimates (``4_cts.odb``) and at global route (``5_1_grt.odb`` with ``CHECK_PARASITICS=global_routing``), both from ``flow/check_clocks.tcl``:

======================================== ======================= =======================
figure                                   tree                    global route
======================================== ======================= =======================
``clk_core`` flops min / mean / max      3.55 / 3.76 / 4.07 ns   3.42 / 3.66 / 4.02 ns
``clk_core`` skew, slow and fast         0.516, 0.271 ns         0.594, 0.290 ns
``clk_fabric`` skew, slow and fast       0.303, 0.154 ns         0.587, 0.306 ns
port registers from the mean, slow       -0.193 to +0.145 ns     -0.205 to +0.382 ns
sink slew, slow                          99.9 ps                 200.3 ps (18 pins over 120)
tree pin slew, slow                      297.8 ps                321.8 ps (4 pins over 300)
R6 gap, slow and fast                    -0.195, +0.011 ns       -0.340, -0.079 ns
SRAM lead at slow                        0.87 to 0.95 ns         1.00 to 1.10 ns
setup (slow), hold (fast)                +0.008, +0.031 ns       -0.113, -0.129 ns
hold buffers at the tree                 762                     
======================================== ======================= =======================

At global route the tree missed three of its own targets: sink slew on lane 0's accumulator write-data leaves (``u_vaccum.sum_clk``, 4 to 6 slice registers over about 210 um in the band between the SRAMs, up to 200 ps), four tree pins on the first levels of the fabric tree (322 ps), and the R6 gap at slow (-0.340 ns, as the fabric's root wire reads longer). Hold at global route is before any hold repair, which is left to the routed layout. The tree went on to detailed routing all the same, because a new tree and two more full builds would not have fitted the session, and the extracted figures of the routed build decide the sign-off items. Global-route estimates read clock slew high against extraction on release 1.0 (359 ps at slow at global route, 287 ps at typical extracted).

Trees judged at global route (release 1.2)
------------------------------------------

Release 1.1's tree met its targets on placement estimates and missed three at global route, and its routed layout missed the sign-off clock slew on lane 0's accumulator leaves. Three causes came out of the global-route databases of that build and of the trials below.

The builder clusters sinks within its 60 um diameter only on a tree of more than 200 register sinks (``min_clustering_sinks_`` in its H-tree code). Every gated branch has fewer, so its leaves are the H-tree's last regions of up to 8 sinks, whatever their span. Release 1.1's routed layout had 1,029 ``clk_core`` and 140 ``clk_fabric`` leaf nets over 60 um, the longest 833 um, and ``check_clocks.tcl`` now fails it on that figure::

    clock      leaves   worst um   over  worst leaf
    clk_core     1358      832.7   1029  clknet_5_8_0_clk_core_regs
    FAIL leaf span: 1029 clk_core leaves over 60 um
    clk_fabric    198      223.5    140  clknet_5_16_0_clk_fabric
    FAIL leaf span: 140 clk_fabric leaves over 60 um

The builder's regions also ignore the SRAMs. Metal1 to Metal4 are blocked over a macro and Metal5 runs east-west, so a wire from one side of an SRAM to the other goes round the SRAM's end. On the new placement 26 clock nets crossed lane 0's or lane 1's SRAMs, up to 580 um short of their route. One net of lane 0's ``sum_clk`` in trial T1 read 0.051 pF on the estimate and 0.246 pF at global route, and its registers came 0.3 to 0.4 ns later at global route than at the tree. One free-running path to the reset synchronizer at the west edge crossed lane 0's column-sum SRAM twice.

The estimate disagreed with the route on the long root wires as well. The fitted clock wire RC comes from short leaf nets, where vias dominate, and read ``clk_core``'s unrepeated 1,000 um root wire 0.13 ns slower than the global route, which moved the R6 gap from -0.195 to -0.378 ns in trial T0. The fabric chain of 18 buffers, all inserted at one spot and legalized afterwards, came out 0.11 ns later than measured.

The trials ran ``flow/tree.tcl``, ``flow/cts.tcl`` and ``flow/grt.tcl`` from the placed database of d1dda9e (the registered register port) at 4 threads, side by side, and ``check_clocks.tcl`` at the tree and with global-route parasitics. Each row adds to the one above it unless it says otherwise.

============================================ ======================================================================
trial                                        outcome at global route
============================================ ======================================================================
T0: the flow of release 1.1                  Sink slew 269 ps (22 pins over 120), tree pins 382 ps, skew 0.80 /
                                             0.48 ns, port registers +0.43 ns, R6 -0.378 ns, setup -0.89 ns on
                                             a chain of 30 rebuffer cells left by the global-route repair.
T1: leaves over 55 um split, port wires      Sink slew 85 ps and R6 -0.137 ns, but skew 0.96 ns: the split leaves
repeated, fabric chain legalized per buffer  came 0.13 ns later than the rest, and ``sum_clk`` 0.4 ns late.
T2: every leaf buffered, every gate          Skew 0.62 ns at the tree, 0.68 / 0.79 ns at global route. Port
balanced from the top down                   registers +0.41 / +0.45 ns, one SRAM lead 1.110 ns.
T3: SRAM crossings buffered at the channel,  Tree and route agree (skew 0.84 and 0.87 ns), tree pins 247 ps, but
rebuffer chains removed after global route   the reset synchronizers +0.53 ns: their path crossed an SRAM twice.
T4: early leaves padded                      218 delay cells, skew 0.83 / 1.07 ns, port registers +0.55 ns. One
                                             fabric leaf took four cells and ended 0.5 ns late; why was not found.
T5: T4 with the builder's dummy loads        Every target met but the leaf span: five leaves at 62 um. Only five
removed, leaf groups of sinks only, port     leaves were padded. Taken, with leaf groups of 50 um instead of 55.
register leaves moved
============================================ ======================================================================

The figures of T0 and T5, at the tree on placement estimates and at global route, at slow unless named:

======================================== =================== =================== =================== ===================
figure                                   T0 tree             T0 global route     T5 tree             T5 global route
======================================== =================== =================== =================== ===================
leaf nets over 60 um                     not measured        not measured        5 (62.1 um)         5 (62.1 um)
sink slew, slow and fast                 88.5, 45.4 ps       268.7, 183.0 ps     83.4, 35.4 ps       90.2, 37.9 ps
tree pin slew, slow                      290.9 ps            382.1 ps            263.8 ps            233.1 ps
``clk_core`` skew, slow and fast         0.561, 0.277 ns     0.803, 0.378 ns     0.650, 0.305 ns     0.591, 0.283 ns
``clk_fabric`` skew, slow and fast       0.325, 0.162 ns     0.478, 0.276 ns     0.480, 0.240 ns     0.595, 0.272 ns
port registers from the mean, slow       -0.230 to +0.200    -0.101 to +0.427    -0.216 to +0.246    -0.202 to +0.313
R6 gap, slow and fast                    -0.233, 0.000 ns    -0.378, -0.091 ns   -0.046, +0.029 ns   -0.126, -0.009 ns
SRAM lead at slow                        0.82 to 0.96 ns     0.96 to 1.10 ns     0.84 to 0.93 ns     0.86 to 1.02 ns
setup WNS (slow)                         +0.006 ns           -0.892 ns           -0.633 ns           -0.225 ns
hold WNS (fast)                          +0.033 ns           -0.092 ns           +0.039 ns           -0.104 ns
hold buffers at the tree                 1,034                                   1,061
clock buffers added after the builder    210                                     3,493
======================================== =================== =================== =================== ===================

T0's leaf span was not measured because its ``check_clocks.tcl`` predates the figure; on release 1.1's layout, from the same flow, it was 1,169 leaves over 60 um. Hold at global route is before the hold repair of the routed stages. ``check_sram_hold.tcl`` passed at global route on every trial. The worst AXI4-Lite input path at global route in T5 had 4.70 ns of setup slack (``s_axil_wvalid`` to ``write_data[26]``), the outputs 7.35 ns.

Two costs came with T5. The leaf buffers add about 3,300 ``sg13g2_buf_4`` cells to the tree. Setup at the tree is -0.633 ns, on lane 1's accumulator paths from ``take_stored`` and ``take_read`` (launched 0.19 ns after the free mean) to ``write_data`` (captured 0.15 ns before it), a 7.1 ns adder path that the gate balance does not touch because both ends sit inside balanced gates. The global-route repair took it to -0.225 ns. Hold buffers at the tree rose from release 1.1's 762 to 1,034 already in T0, with the new register-port RTL and placement, and the hold cells went mostly to the lanes' settings registers (470 against 369) and lane 0's normalizer.

The pre-release build of release 1.2 (d95647e, leaf groups of 50 um) gave these figures from ``check_clocks.tcl``, at the tree on placement estimates and at global route, at slow unless named:

======================================== ======================= =======================
figure                                   tree                    global route
======================================== ======================= =======================
leaf nets over 60 um                     1 (67.4 um)             1 (67.4 um)
sink slew, slow and fast                 81.5, 34.8 ps           86.2, 36.5 ps
tree pin slew, slow                      263.7 ps                306.4 ps (1 pin over 300)
``clk_core`` skew, slow and fast         0.635, 0.300 ns         0.603, 0.269 ns
``clk_fabric`` skew, slow and fast       0.480, 0.236 ns         0.507, 0.238 ns
port registers from the mean, slow       -0.215 to +0.244 ns     -0.197 to +0.258 ns
R6 gap, slow and fast                    -0.044, +0.030 ns       -0.111, -0.001 ns
SRAM lead at slow                        0.84 to 0.94 ns         0.86 to 1.02 ns
setup WNS (slow), hold WNS (fast)        -0.516, +0.039 ns       -0.156, -0.052 ns
hold buffers at the tree                 1,062
======================================== ======================= =======================

The tree went to detailed routing with three of its own targets missed at global route, each by a small margin: one leaf of 67.4 um (already at the tree, so not from legalization), ``clk_core`` skew 0.603 ns against 0.6, and 306 ps at the input of one delay cell of a moved port-register leaf, which a ``sg13g2_buf_16`` feeds from the tree node over about 450 um. A further tree and build would not have fitted the time left before the release records. ``check_sram_hold.tcl`` passed at global route, and the worst AXI4-Lite input path had 4.77 ns of setup slack there, the outputs 6.61 ns.

The pre-release candidate of 2e20df4 (new synthesis, same tree flow with a buffer beside far-moved gates) gave, from ``check_clocks.tcl`` at the tree on placement estimates and at global route, at slow unless named:

======================================== ======================= =======================
figure                                   tree                    global route
======================================== ======================= =======================
leaf nets over 60 um                     11 (74.4 um)            15 (74.4 um)
sink slew, slow and fast                 80.2, 34.4 ps           88.1, 37.1 ps
tree pin slew, slow                      307.9 ps (1 pin over)   312.2 ps (1 pin over)
``clk_core`` skew, slow and fast         0.513, 0.255 ns         0.638, 0.292 ns
``clk_fabric`` skew, slow and fast       0.538, 0.277 ns         0.595, 0.274 ns
port registers from the mean, slow       -0.165 to +0.282 ns     -0.162 to +0.300 ns
R6 gap, slow and fast                    +0.007, +0.054 ns       -0.048, +0.030 ns
SRAM lead at slow                        0.73 to 0.92 ns         0.84 to 1.03 ns
setup WNS (slow), hold WNS (fast)        -0.455, +0.029 ns       -0.004, -0.048 ns
hold buffers at the tree                 1,094
======================================== ======================= =======================

The tree missed four of its own targets at the tree or at global route: leaf span (11 and 15 leaves, worst 74.4 um), one tree pin (``clock_long20690/A`` at the tree, ``clock_local24433/A`` at global route: the buffer beside a far-moved gate now takes the long feed wire, and its input reads 312 ps), ``clk_core`` skew at global route (0.638 ns), and lane 0's row-buffer SRAM lead at the tree (0.729 ns, 0.840 at global route). Hold buffers at the tree rose from 1,062 to 1,094 with the new netlist. The candidate was routed with these misses, since the clock targets of ``check_clocks.tcl`` are tighter than the sign-off command's and there was no time for another tree before the release records.

Offsets between the gated branches of each lane that pass data to each other (``flow/gate_offsets.tcl``: capture gate's mean clock arrival less the launch gate's, slow; the SRAM's clock leads by design):

================ ======================= =========== ===========
lane, unit       launch to capture       tree (ns)   global route (ns)
================ ======================= =========== ===========
0, accumulator   SRAM to read capture    +0.934      +0.983
0, accumulator   read capture to sum     +0.073      +0.073
0, accumulator   held column to sum      -0.054      -0.022
0, accumulator   control to sum          +0.032      -0.193
0, accumulator   sum to SRAM             -1.007      -1.055
0, accumulator   port to SRAM            -0.923      -1.072
0, row buffer    SRAM to read capture    +0.820      +0.997
0, row buffer    port to SRAM            -0.748      -0.896
1, accumulator   SRAM to read capture    +0.963      +0.985
1, accumulator   read capture to sum     -0.019      -0.016
1, accumulator   held column to sum      +0.002      -0.024
1, accumulator   control to sum          -0.041      -0.055
1, accumulator   sum to SRAM             -0.944      -0.969
1, accumulator   port to SRAM            -0.969      -1.005
1, row buffer    SRAM to read capture    +0.960      +1.034
1, row buffer    port to SRAM            -1.012      -1.129
================ ======================= =========== ===========

The gate means of the accumulator's read, held, control and sum branches lie within 0.08 ns of each other at the tree, and within 0.2 ns at global route. The pre-release build's 0.34 ns between the worst path's launch and capture registers was an offset between leaves inside those branches, which the gate balance does not reach.

Trees that leave the logic in place (release 1.2, after the second pre-release build)
-------------------------------------------------------------------------------------

The second pre-release build's tree stage (2e20df4) added 6,625 tree cells (181,008 um2, 2,724 of them ``sg13g2_buf_16``), moved 3,532 cells over 20 um between ``3_place.odb`` and ``4_cts.odb``, and cost lane 0's accumulator 1.35 ns of slack. Its 3,503 leaf buffers held two or three sinks each: the builder clusters sinks only on trees of more than 200 register sinks, so under each gate its leaves were H-tree regions of up to 8 sinks spread over hundreds of microns, which the leaf step cut into groups within 50 um. At global route the worst paths were clock-gate enables (``flow/gate_enables.tcl`` on that build's ``5_1_grt.odb``; ``make stage-reports`` now writes this table as ``gate_enables_grt.rpt``). Five of its ten rows, in ns at slow; the lead is the mean clock arrival of the gate's own registers less the gate's, and levels are the buffer levels below the gate:

====== ======== ===== ===== ====== =========================================== ==============================
slack  gate clk sinks lead  levels gate                                        startpoint
====== ======== ===== ===== ====== =========================================== ==============================
-0.004 3.167    4.119 0.952 6      lane 0 ``u_pack.gen_entry[1].u_entry_gate`` lane 0 ``u_pack.fill[1]``
+0.011 3.170    4.116 0.945 6      lane 0 ``u_pack.gen_entry[5].u_entry_gate`` lane 0 ``u_pack.fill[1]``
+0.017 3.273    4.100 0.827 5      lane 1 ``u_ctrl.u_data_gate``               lane 1 ``u_ctrl.rows_left[0]``
+0.028 3.149    4.148 0.999 6      lane 1 ``u_pack.gen_entry[5].u_entry_gate`` lane 1 ``u_pack.count[1]``
+0.029 3.205    4.015 0.810 5      lane 0 ``u_ctrl.u_data_gate``               lane 0 ``u_ctrl.rows_left[0]``
====== ======== ===== ===== ====== =========================================== ==============================


Trials
~~~~~~

Each trial placed 2e20df4's netlist (with the F5 floorplan of ``floorplan.rst`` unless named) and ran ``flow/tree.tcl``, ``flow/cts.tcl`` and ``flow/grt.tcl`` at 4 threads, two or three side by side. "Moved" counts cells present at placement that moved over 20 um by ``4_cts.odb``; tree cells are the buffers and delay cells that drive clock nets (``flow/tree_cells.py``), the builder's included; slack is in ns at slow on placement estimates at the tree and on global-route parasitics after the global-route repair, hold at fast; the accumulator columns are the worst slack over each lane's ``write_data`` endpoints.

======= ================================================================ =========== =============== ======= ======== ========= ============ ======= ======== ============
trial   tree flow                                                        leaves      tree cells, um2 moved   tree WNS tree hold acc. at tree GRT WNS GRT hold acc. at GRT
======= ================================================================ =========== =============== ======= ======== ========= ============ ======= ======== ============
2e20df4 builder, leaves cut within 50 um (base floorplan)                3,503       6,625, 181,008  3,532   -0.455   +0.029    +1.42, +1.33 -0.004  -0.048   +0.56, +0.63
TR1     every gate's tree rebuilt, leaves within 50 um (base floorplan)  2,676 + 641 4,948, 99,485   1,680   -0.808   +0.026    +2.37, +3.03 not run not run  not run
TR3     builder, leaves cut within 50 um (as 2e20df4)                    3,414       6,738, 185,981  4,678   -0.328   +0.036    -0.06, -0.06 -0.062  -0.061   -0.02, -0.06
TR4     trees of register-only gates rebuilt, leaves packed within 90 um 1,562 + 358 3,518, 81,586   1,721   +0.015   +0.035    +1.95, +2.07 -0.195  -0.165   +1.76, +1.96
TR6     TR4, builder limited to the other trees (``-clk_nets``)          1,559 + 358 not counted     not run -5.509   -0.237    not run      not run not run  not run
TR8     TR4, builder not legalized, SRAM-side splits, feed crossings     1,553 + 353 3,445, 80,115   766     -0.621   +0.037    +2.67, +2.68 +0.000  -0.053   +2.46, +2.41
TR9     TR8 with leaves packed within 60 um                              2,187 + 547 4,397, 95,305   1,097   -0.500   +0.031    +1.93, +2.50 +0.006  -0.102   +1.74, +2.29
TR10    TR8, each register-only gate left where placement put it         1,553 + 353 not counted     664     +0.021   +0.030    +2.63, +2.48 -0.041  -0.065   +2.28, +2.20
======= ================================================================ =========== =============== ======= ======== ========= ============ ======= ======== ============

Leaves are the rebuilt gated branches' plus the builder's other leaves. Hold cells at the tree: 1,094 in 2e20df4, 1,841 in TR1, 894 in TR3, 891 in TR4, 959 in TR8 and 984 in TR9. No trial overflowed at global route.

What the trials showed:

- The new floorplan alone (TR3) made the old tree worse: the slice rows that now hold the accumulator's arriving and held sums are full, and 4,678 cells moved over 20 um.
- Rebuilding every gate's tree (TR1) left the SRAM clocks 0.18 to 0.43 ns late: the lane root gate's tree became too shallow for the SRAM gates to move up it. Only gates whose outputs reach registers only are rebuilt from TR4 on.
- Limiting the builder to the other trees (TR6) let it balance the ports' trees against bare gate pins; the gated branches came about 0.8 ns late, and the early-leaf step added 1,149 delay cells. The builder builds every tree again from TR8 on, and ``flow/cts.tcl`` removes its buffers under the register-only gates before legalizing once: the builder's own legalization had moved 1,111 cells over 20 um in TR4.
- Packing within 90 um against 60 um (TR8 against TR9) took 29% fewer leaves, 16% less tree area and 30% fewer moved cells, with 0.7 ns more accumulator slack in lane 0 at the tree; the worst sink slew at slow was 105.5 ps at global route in TR8 (120 ps target), with leaf nets up to 106.1 um. The specification's leaf span target is now 120 um (section Clock trees).
- In TR4 the feed wire of a port-register leaf moved up the tree ran from south of lane 0's column-sum SRAM to north of it, 574 ps of slew at global route, and lane 0's accumulator arriving-sum branch straddled that SRAM and came 0.4 ns late there. From TR8 on, a group that would straddle an SRAM is split there first (``flow/fanout.tcl``), and feed wires across an SRAM get the crossing buffer at its end; the worst tree pin at global route was 200 ps.
- At the tree, TR8's worst paths were lane 0's packer gate enables (-0.621 ns): the builder had moved those gates to the centre of their sinks, and the last gate of the enable logic drove 70 fF at 1.4 ns of slew. The global-route repair took them to +0.000 ns.
- Leaving each register-only gate where placement put it, next to its enable logic (TR10), met setup at the tree (+0.021 ns) and moved fewer cells (664), but the gates then drove long wires to their sinks: 13 tree pins over 300 ps at slow at the tree, and setup -0.041 ns and hold -0.065 ns at global route against TR8's +0.000 and -0.053 ns. TR8's flow is the one taken.

``check_clocks.tcl`` on TR8:

======================================== ======================= =======================
figure                                   tree                    global route
======================================== ======================= =======================
leaf nets over 120 um                    0 (106.1 um)            0 (106.1 um)
sink slew, slow and fast                 99.4, 41.3 ps           105.5, 44.0 ps
tree pin slew, slow                      267.2 ps                200.3 ps
``clk_core`` skew, slow and fast         0.476, 0.260 ns         0.717, 0.340 ns
``clk_fabric`` skew, slow and fast       0.685, 0.341 ns         0.732, 0.320 ns
SRAM lead at slow                        0.754 to 0.900 ns       0.786 to 0.943 ns
======================================== ======================= =======================

Open after TR8: ``clk_core`` skew grows from 0.476 ns on placement estimates to 0.717 ns at global route (lane 0's prescaler branch, north of its column-sum SRAM, came 0.4 ns after the mean and lane 1's normalizer 0.3 ns before it); ``clk_fabric`` skew is over 0.6 ns at the tree already; one row-buffer SRAM lead is under 0.8 ns; 766 cells still move over 20 um (500 is the aim); and setup after the global-route repair is +0.000 ns, short of the +0.15 ns that a candidate needs before routing.

The committed flow to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run of 9029217 (floorplan F5, the scan enable tree with ``sg13g2_buf_2`` leaves, TR8's tree flow) from 2e20df4's netlist through ``make build/pompano_rsz/5_1_grt.odb`` and ``make stage-reports``, at 4 threads beside CI, in 39 min:

=========================================== ======================= =======================
figure                                      tree                    global route
=========================================== ======================= =======================
setup WNS (slow), hold WNS (fast)           -0.443, +0.035 ns       -0.018, -0.062 ns
accumulators, lane 0 and lane 1             (not measured)          +2.081, +2.482 ns
tree cells (``tree_cells.rpt``)             3,469, 80,552 um2
cells moved over 20 um from placement       670
hold cells at the tree                      930
leaf nets over 120 um                                               0 (109.5 um)
sink slew, slow and fast                                            105.9, 44.0 ps
tree pin slew, slow and fast                                        189.5, 108.2 ps
``clk_core`` skew, slow and fast                                    0.586, 0.262 ns
``clk_fabric`` skew, slow and fast                                  0.615, 0.261 ns
port registers from the mean, slow                                  -0.197 to +0.249 ns
R6 gap, slow and fast                                               -0.024, +0.010 ns
SRAM lead at slow                                                   0.790 to 0.961 ns
global-route overflow                                               0
=========================================== ======================= =======================

``check_clocks.tcl`` at global route failed on two of its targets, each by a small margin: ``clk_fabric`` skew (0.615 ns against 0.6) and lane 0's row-buffer SRAM lead (0.790 ns against 0.8). The ten worst setup paths at global route (``path_table_grt.rpt``, ``gate_enables_grt.rpt``) are lane 0's eight packer entry gate enables, from ``u_pack.mode[1]_reg`` through 5.5 ns of logic into gates that take their clock 0.78 to 0.84 ns ahead of their registers, four levels of buffers above them; the worst is -0.018 ns. That logic depth is the reason an RTL change to those enables would cite. Setup after the global-route repair (-0.018 ns) and hold (-0.062 ns) are short of what a candidate needs before routing (+0.15 and -0.05 ns).

One drive buffer under a rebuilt gate (TR11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the run above the rebuilt gates drove their trees through a ``sg13g2_buf_4`` and a ``sg13g2_buf_16`` beside them, four levels in all. Trial TR11 gave a rebuilt gate the ``sg13g2_buf_16`` alone, from the same ``4_1_tree.odb`` (``flow/tree.tcl`` is unchanged), at 4 threads; this is the flow of 2610812:

=========================================== ======================= =======================
figure                                      tree                    global route
=========================================== ======================= =======================
setup WNS (slow), hold WNS (fast)           -0.333, +0.031 ns       -0.007, -0.015 ns
accumulators, lane 0 and lane 1                                     +2.339, +2.531 ns
tree cells (``flow/tree_cells.py``)         3,364, 79,128 um2
cells moved over 20 um from placement       491
hold cells at the tree                      915
leaf nets over 120 um                                               0 (102.0 um)
sink slew, slow and fast                                            106.0, 44.1 ps
tree pin slew, slow and fast                                        305.6, 134.6 ps (4 pins over 300 at slow)
``clk_core`` skew, slow and fast                                    0.536, 0.294 ns
``clk_fabric`` skew, slow and fast                                  0.645, 0.279 ns
R6 gap, slow and fast                                               -0.007, +0.017 ns
SRAM lead at slow                                                   0.998 to 1.098 ns
global-route overflow                                               0
=========================================== ======================= =======================

The gates' clock lead fell to about 0.75 ns with three levels below them, and the worst gate-enable path at global route is lane 1's packer entry gate 7 at -0.007 ns, from ``u_pack.remaining[15]_reg`` through 5.32 ns of logic; the packers' other entry gates follow with 5.3 to 5.6 ns (``flow/path_table.tcl`` on the trial's ``5_1_grt.odb``). ``check_clocks.tcl`` at global route failed on ``clk_fabric`` skew (0.645 ns against 0.6) and on four tree pins, the worst ``clock_feed27066/A`` at 305.6 ps, the input of a feed buffer that the branch balance added. Setup after the global-route repair is still short of the +0.15 ns that a candidate needs; hold (-0.015 ns) and the cells moved (491) now meet the candidate's figures.

Gate enables, repair margins, SRAM clock moves and early leaves (TR12, N1 to N7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After TR11 the worst paths at global route were gate enables, and setup after the global-route repair stayed under the +0.15 ns that a candidate needs. Seven more trials were run to global route, each at 4 threads, two or three side by side, from the trial scripts of TR11 (``flow/tree.tcl``, ``flow/cts.tcl``, ``flow/grt.tcl``, then ``flow/check_clocks.tcl`` and the displacement count). TR12 starts from TR11's ``4_1_tree.odb`` (2e20df4's netlist). N1 to N4 are full runs from synthesis of the RTL of f2f5fce (N1 and N2 without its data-gate change), N5 and N6 start from N3's ``4_1_tree.odb``, and N7 from N6's ``4_cts.odb``.

- **TR12**: TR11 with setup repair to a margin of 0.2 ns at the tree and at global route.
- **N1**: the packer's FIFO entry gates open on room (f2f5fce), on TR11's flow.
- **N2**: N1 with the high-fanout trees of the placement repair (cfb6605) and TR12's margins.
- **N3**: the RTL of f2f5fce, N2's flow, leaves over 0.3 ns late moved up the tree, and a hold pass at global route when hold is under -0.03 ns.
- **N4**: N3 without the late-leaf move.
- **N5**: N3 with the fallback of the gate move: where no node is 0.3 ns early enough, the earliest node with a free load that gains over 0.1 ns.
- **N6**: N5 with a setup margin of 0.4 ns at the tree (6586c07).
- **N7**: N6's tree with delay cells ahead of the leaves that come over 0.15 ns early on the global route, routed before the repair (68ee16e).

=========== ============ ============ ============ ============= ========== ===============================
trial       setup, tree  setup, GRT   hold, GRT    moved > 20 um hold cells check_clocks at global route
=========== ============ ============ ============ ============= ========== ===============================
TR11        -0.333       -0.007       -0.015       491           915        2 fails
TR12        -0.274       +0.155       -0.016       491           915        2 fails
N1          -0.021       +0.013       -0.018       720           1,334      3 fails (lane 0 SRAM leads)
N2          -0.012       +0.146       -0.083       744           1,317      3 fails (lane 0 SRAM leads)
N3          +0.352       +0.099       -0.002       696           1,114      3 fails
N4          +0.352       +0.101       +0.001       678           1,107      4 fails
N5          +0.352       +0.102       +0.002       478           829        4 fails
N6          +0.352       +0.097       +0.001       478           829        2 fails
N7          (N6)         +0.192       +0.001       (N6)          (N6)       2 fails
=========== ============ ============ ============ ============= ========== ===============================

Setup is the worst slack at slow after each stage's repair, hold the worst at fast, both in ns. "Moved" counts cells that moved over 20 um from the placed database to ``4_cts.odb``, and "hold cells" the buffers of the tree stage's hold repair. No trial overflowed at global route.

What the trials showed:

- **The packers' gate enables.** With the entry gates opened on room (N1), the packers left the worst paths: in N5 the ten worst gate-enable paths at global route have +0.411 to +1.524 ns (``flow/gate_enables.tcl``), against -0.018 to +0.229 ns in TR11. The worst is now lane 1's interpolator stage gate, with a lead of 0.730 ns.
- **Lane control's data gate.** In N2 the one path under +0.15 ns after the global-route repair was lane 0's data gate enable, +0.146 ns: from ``u_ctrl.rows_left[1]_reg`` through 5.8 ns of window logic into a gate whose clock came about 0.6 ns ahead of its registers. The data register now takes every beat (f2f5fce), and from N3 on that gate is not among the worst.
- **Margins.** On TR11's tree the margins alone took the global-route repair from -0.007 to +0.155 ns (TR12). In N3 to N5 one path stayed at about +0.10 ns: lane 1's ``u_ctrl.lane_sof_reg`` to ``u_hscale.step_sum[25]_reg``, 6.0 ns of logic with two placement chain buffers, which had +0.352 ns at the tree, outside the tree repair's margin of 0.2 ns, and read -0.119 ns at global route before its repair. The next path had +0.25 ns. In N6 the tree's margin of 0.4 ns took that path to +0.411 ns in the setup repair, but the hold repair that follows gave back 0.06 ns, and the path read +0.097 ns after the global-route repair.
- **Early leaves on the global route.** At global route that path captured 0.36 ns before ``clk_core``'s mean, 0.15 ns earlier than at the tree: the branch balance runs on placement estimates, and ``clk_core``'s skew grew from under 0.6 ns at the tree to 0.774 ns at global route (N6). N7 gives each leaf over 0.15 ns early on the global route delay cells, as the tree stage does on its estimates, and routes them before the repair: 31 leaves took 32 cells, skew fell to 0.614 ns, and setup after the repair rose to +0.192 ns, the same path still the worst. The next path, in lane 1's normalizer, has +0.25 ns.
- **Lane 0's SRAM clocks.** On the new netlist, lane 0's SRAM clocks started 0.15 to 0.30 ns after their registers, and no node of the branch up to the root gate was 1.45 ns ahead, which the move asked for (0.9 ns of lead and 0.3 ns for the new buffer). They were not moved (N1 to N4), leads stayed negative, and the hold repair at the tree took some 400 more cells, which pushed the displacement over 500. With the fallback (N5) they moved 11 levels up and led by 0.70 and 0.72 ns; hold cells fell to 829 and cells moved to 478.
- **Late leaves.** Moving leaves over 0.3 ns late took ``clk_fabric`` skew at global route from 0.573 ns (N4) to 0.452 ns (N3).
- **Antenna diodes on a clock net.** In N3 the antenna repair at global route put six diodes on the net of a gate's drive buffer, which already drove eight leaves, and ``check_clocks.tcl`` counted 14 clock pins against the fanout of 8. The repair does not yet keep off clock nets.
- **Hold at global route.** In N2 one scan shift path read -0.083 ns at global route, behind a leaf whose wire grew there. The small hold pass at global route left -0.002 to +0.002 ns from N3 on.

N7 meets every figure that a release candidate needs before routing: setup +0.192 ns after the global-route repair, hold +0.001 ns, no overflow, 478 cells moved over 20 um by the tree stage, 829 hold cells, and the tree's cells counted. Its accumulators keep +2.341 and +2.600 ns at global route, and its SRAM leads are 0.855 to 0.957 ns at slow. The tree's own targets fail on two items: ``clk_core`` skew 0.614 ns against 0.6, and two tree pins over 300 ps at slow, the worst the input of a leaf delay cell at 349.9 ps.

The tree's own targets at global route (``check_clocks.tcl``) also failed in N5: ``clk_core`` skew 0.756 ns against 0.6, one port register 0.411 ns from the mean against 0.4 (sign-off's limit is 0.5), and three tree pins up to 328.7 ps against 300, the worst the input of a crossing buffer. At the tree the same check passes in N5. The gap is the branch balance, which runs on placement estimates; a balance on global-route parasitics is still to be written. In N5 the tree took 3,419 cells, 78,549 um2 (``flow/tree_cells.py``).
