Release build
=============

The release build is ``make signoff`` from a clean checkout with an empty build folder. It started at commit 818a137, which holds every change of this round: the registered root-gate enable and one BIST stage per lane in the RTL, the fitted estimate RC, the south band closed to global placement, the chain ends near the mean clock, the clock fanout split, the rebuffer-chain cleanup and the first repair stage on the routed layout. The build ran to GDS and views in 72 minutes at 4 threads a tool.

The checkout then moved forward four times, and each time ``make signoff`` was run again in it, which redid only the stages whose scripts had changed. No earlier stage's inputs changed, so a clean build of the last commit gives the same databases. Two clean builds of 818a137 gave bit-identical placement databases, and the committed views built from the second one passed sign-off's rebuilt check on this build.

=========== ==================================================================== =====================================================
commit      change                                                               sign-off run on it
=========== ==================================================================== =====================================================
818a137     clean build to GDS                                                   stopped: Yosys could not read the exported netlist
81cb5d5     the final stage renames a net that shares an instance's name         whole run, SIGNOFF OPEN (run A below)
43d1fd5     second repair pass (``eco2.rst``), views and pending list            stopped: gate-level simulation and rtl failed
311769e     the second pass's slew buffer takes the far loads                    stopped: rebuilt failed on views committed from 43d1fd5
b8c0301     views rebuilt from a build of 311769e                                whole run, SIGNOFF OPEN (run E below)
=========== ==================================================================== =====================================================

The first stop came from ``insert_buffer``, which gave five of the tree stage's split buffers and their nets the same name (``Cannot add cell `\clock_split24865' because a signal with the same name was already created``). The second came from the second pass's slew buffer. It was given the driver pin to move instead of the far loads, so two outputs shared the new net and the loads were left undriven. Static timing and LVS passed on that layout, while gate-level simulation (lane 0's first words wrong in every run) and the RTL comparison (``pending_bank[126]`` and ``output_word[3]``) caught it. The third stop was the rebuilt check, which found the committed Liberty models 1 to 2% off on 36 port arcs, because they had been written from the miswired build. The views of a second build of 311769e were byte-identical to this build's, and were committed.

Stages
------

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to floorplan       1
placement and repair         3          0.000        0.000        -0.282 (ideal)
clock trees and repair       5          +0.007       0.000        +0.040
global route and repair      2          -0.033       -0.103       -0.209       0
detailed route               33                                                0 DRC
first repair pass            25         -0.208       -0.208       +0.017
second repair pass           22  +0.132  0.000        +0.018
============================ ========== ============ ============ ============ ==========

Slack is at the slow corner (setup) and the fast corner (hold), on the flow's estimates up to global route and on extraction after it. Global route repairs no hold, so its hold figure is before any hold buffer after the tree stage's. The synthesized netlist has 47,920 cells and 1,051,205 um2, and the design area after fill is 1.40 mm2 (71% of the core).

The first repair pass (``reports/eco.rpt``) added 672 cells (two slew buffers, the rest hold delay cells, +0.8% of area), resized one and rerouted 676 nets, with one antenna round. Its setup repair resized one cell on the path to lane 0's row-buffer ``A_MEN`` and counted the path as met on its estimate of the changed net, but the routed path still missed by 0.208 ns. The second pass (``reports/eco2.rpt``) upsized the two weak drivers on that path and 14 heavily loaded registers, buffered one slow net and guarded three hold pins::

                                   before        after
    setup WNS slow (ns)            -0.208        0.132
    setup TNS slow (ns)            -0.208        0.000
    hold WNS fast (ns)              0.017        0.018
    hold TNS fast (ns)              0.000        0.000
    slew violations                     3            0
    capacitance violations              8            0
    fanout violations                   0            0

    cells added 4, resized 16
    nets rerouted 80
    router violations 0
    antenna rounds 1, nets still over 0
    run time 22 min

Sign-off
--------

Run A, on the first repair pass (commit 81cb5d5), gave SIGNOFF OPEN with 27 checks passed. Its open items were setup (-0.208 ns on the ``A_MEN`` path), 3 slew and 8 capacitance pins at slow, and the three clock misses below. Its longest check was DRC, at 31 minutes with 8 cores, and the whole ``make signoff`` step from the final stage to the last project check took 37 minutes.

Run E, on the second pass (commit b8c0301), is the release run:

It gave SIGNOFF OPEN, with 29 checks passed, ``clocks`` open on its three pending items, and frozen, levels, faults and record not applicable (``--record`` wrote its 16 figures to ``runs/signoff.csv``). The whole ``make signoff`` step on the built layout (views, the sign-off command, the project's checks) took 34 minutes, and DRC (862 rules, 29 minutes) was the longest check::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  clocks       12 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rebuilt      3 of 3 items passed
    figures: ... power_mw=35.099 period_ns=7.5 setup_slack_ns=0.13344 hold_slack_ns=0.017904
    SIGNOFF OPEN pompano_rsz (not signed off): 29 passed; open: clocks

=========================== ================================================================
figure                      run E
=========================== ================================================================
setup, slow                 +0.133 ns (``s_axil_araddr[4]`` to ``u_regfile.s_axil_rdata[10]``)
hold, fast                  +0.018 ns
slew, capacitance, fanout   no pin over at any corner
port skew, slow             0.569 ns ``clk_core``, 0.560 ns ``clk_fabric`` (open)
clock slew, typical         287 ps on 29 pins (open)
static drop                 0.13% VDD, 0.12% VSS
power, workload, typical    35.1 mW
coverage                    lines 99.56%, branches 98.3%
mutants                     26 of 30 (2 proved equivalent), control 19 of 20
=========================== ================================================================

Report excerpts
---------------

Worst path of each kind in ``func``, from the sign-off run::

    recovery/func/slow_1p08V_125C      1.5168 ns (at least 0), u_core_reset.stage2_reg/Q to gen_lane[0].u_lane.u_normalize.beyond[1]_reg/RESET_B
    setup/func/slow_1p08V_125C         0.13344 ns (at least 0), s_axil_araddr[4] to u_regfile.s_axil_rdata[10]_reg/D
    output_setup/func/slow_1p08V_125C  1.8126 ns (at least 0), u_bist_if.bist_dout[41]_reg/Q to bist_dout[41]
    removal/func/slow_1p08V_125C       2.4284 ns (at least 0), u_fabric_reset.stage2_reg/Q to u_regfile.gen_lane[1].staging[33]_reg/RESET_B
    hold/func/slow_1p08V_125C          0.13767 ns (at least 0), gen_lane[1].u_lane.u_vaccum.write_data[10]_reg/Q to gen_lane[1].u_lane.u_vaccum.u_column_sums.u_macro/A_DIN[10]
    output_hold/func/slow_1p08V_125C   0.42735 ns (at least 0), u_regfile.s_axil_rdata[25]_reg/Q to s_axil_rdata[25]
    recovery/func/fast_1p32V_m40C      5.0791 ns (at least 0), u_core_reset.stage2_reg/Q to gen_lane[0].u_lane.u_vaccum.take_stored_reg/RESET_B
    setup/func/fast_1p32V_m40C         2.2716 ns (at least 0), m_axis_tready to u_axis_out.output_word[12]_reg/D
    output_setup/func/fast_1p32V_m40C  2.9973 ns (at least 0), u_axis_out.output_word[2]_reg/Q to m_axis_tlast
    removal/func/fast_1p32V_m40C       1.0077 ns (at least 0), u_core_reset.stage2_reg/Q to gen_lane[0].u_lane.u_ctrl.after_eol_reg/RESET_B
    hold/func/fast_1p32V_m40C          0.017907 ns (at least 0), gen_lane[0].u_lane.u_normalize.scale_high[10]_reg/Q to gen_lane[0].u_lane.u_ctrl.gen_bank[0].stored[31]_reg/SCD
    output_hold/func/fast_1p32V_m40C   0.14051 ns (at least 0), u_regfile.s_axil_rdata[25]_reg/Q to s_axil_rdata[25]

Clock trees on the final layout, from ``check_clocks.tcl`` (``reports/check_clocks.rpt``)::

    clock nets: 2422, over a fanout of 8: 0

    corner worst ps   over  worst pin
    slow     350.9     48  gen_lane[0].u_lane.u_vaccum.write_data[17]_reg/CLK
    FAIL slew: 48 clock pins over 150.0 ps at the slow corner
    fast     240.4     16  gen_lane[0].u_lane.u_vaccum.write_data[17]_reg/CLK
    FAIL slew: 16 clock pins over 150.0 ps at the fast corner

    clock      corner  flops      min     mean      max     skew
    clk_core   slow    6649    2.378    3.001    3.570    1.193
    clk_core   fast    6649    1.009    1.293    1.621    0.612
    clk_fabric slow    1270    3.362    3.532    4.094    0.732
    clk_fabric fast    1270    1.402    1.485    1.911    0.510

    clock      corner  ports     from the mean  furthest register
    clk_core   slow     303    0.175    0.569  u_axis_in.beat_data[24]_reg/CLK
    FAIL port skew: clk_core at slow, u_axis_in.beat_data[24]_reg/CLK +0.569 ns from the mean
    clk_core   fast     303    0.085    0.328  u_axis_in.beat_data[24]_reg/CLK
    clk_fabric slow    1227   -0.170    0.562  u_fabric_reset.stage1_reg/CLK
    FAIL port skew: clk_fabric at slow, u_fabric_reset.stage1_reg/CLK +0.562 ns from the mean
    clk_fabric fast    1227   -0.083    0.426  u_fabric_reset.stage1_reg/CLK

    settings registers: 600 clk_fabric, 750 clk_core
    slow  clk_fabric 3.540 clk_core 3.374 gap -0.165 ns, worst hold fabric to core 0.337 ns: pass
    fast  clk_fabric 1.493 clk_core 1.475 gap -0.017 ns, worst hold fabric to core 0.043 ns: pass

    macro                                                     lead slow  lead fast
    gen_lane[0].u_lane.u_rowbuf.u_row_buffer.u_macro              1.039      0.466
    gen_lane[0].u_lane.u_vaccum.u_column_sums.u_macro             1.143      0.517
    gen_lane[1].u_lane.u_rowbuf.u_row_buffer.u_macro              0.854      0.378
    gen_lane[1].u_lane.u_vaccum.u_column_sums.u_macro             0.956      0.440
    check_clocks: 4 failures

Project checks
--------------

Every project check ran in the same ``make signoff``. ``make`` ends with an error because ``check_clocks.tcl`` fails, on the same clock items as sign-off (48 clock pins over 150 ps at slow on the extracted final layout, and port registers 0.569 and 0.562 ns from the mean at slow). The rest pass:

=============================== ===============================================================
check                           result
=============================== ===============================================================
``check_clocks.tcl``            fails: clock slew and port skew as above; fanout 0 nets over 8;
                                R6 gap -0.165 ns slow, -0.017 ns fast; SRAM lead 0.85 to 1.14 ns
``check_sram_hold.tcl``         pass
``check_gds_layers.py``         0 TopMetal2 shapes
``slice_report.py``             1,140 registers, worst 4.98 um, none over 8 um
``make xprop``                  pass, and fails on its self-test
``make scan-shift``             8 chains shift (1,107, 1,108 x 5, 634, 634 flops)
``make views-check``            pass: netlist slack within 0.3 ps of the flow's, models agree
=============================== ===============================================================

What is open
------------

The three clock items of ``signoff/pending``, with the causes given in the release notes. Neither repair pass touches the clock tree, so they need a new tree stage and a full rebuild.
