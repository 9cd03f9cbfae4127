Release build
=============

Release 1.2 pre-release, fourth build (f2c47d7)
-----------------------------------------------

The fourth build carries three RTL repairs and one flow check repair (57d0f45 and f2c47d7), each with a test that fails without it. Its layout is ``make signoff`` of f2c47d7 in a fresh clone with an empty build folder, in one invocation at 4 threads a tool, with the flow of 68ee16e; the commits after f2c47d7 change records, bench messages, the place-gate self-test and the new ``make clock-pin-skew``, none of which the build reads.

Stages
~~~~~~

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to placement       6          0.000        0.000        -0.275 ideal
clock trees and repair       60         +0.402       0.000        +0.035
global route and repair      4          +0.211       0.000        -0.037       0
detailed route               90                                                0 DRC
repair pass 1                53         +0.561       0.000        -0.057
                                        +0.268       0.000        +0.032
repair pass 2                49         +0.268       0.000        +0.032
                                        +0.271       0.000        +0.030
sign-off                     38         +0.271       0.000        +0.030
============================ ========== ============ ============ ============ ==========

Slack is at the slow corner (setup) and the fast corner (hold), with ideal clocks at placement, estimates at the tree and global route, and the stage's own extraction after routing (the repair row gives the pass's input, then its output). The tree stage's minutes include the contention of a CI run and six bench builds beside it. Its hold repair added 913 cells (827 in the third build), and on the global route 29 early leaves took 29 delay cells. The first extraction reads setup 0.35 ns better than the global route. Repair pass 1 (``reports/eco.rpt``) read 43 violations (42 hold endpoints and one capacitance pin, no setup endpoint within its 0.15 ns margin), added 187 hold cells, rerouted 187 nets with one antenna round and no net left over the ratio, and left the one capacitance pin; its own setup figure was 0.229 ns against 0.268 ns on the extraction after it (gap -0.038 ns). Repair pass 2 (``reports/eco2.rpt``) upsized the 5 registers loaded over 90% of their limit and added 14 cells, rerouted 41 nets with one antenna round, and left no violation (its own setup figure 0.268 ns, 0.271 ns on the extraction after it).

The sign-off (``signoff run --record`` in the build, which rewrote ``runs/signoff.csv``) gave SIGNOFF FAIL with 26 checks passed and failed only on the build's checkout::

    FAIL  rebuilt      0 of 3 items passed: the checkout's views (d95647e's) differ from the build's
    FAIL  electrical   19 of 20 items passed: nothing fails under the pending row capacitance/*/slow_1p08V_125C
    FAIL  slack        36 of 37 items passed: nothing fails under the pending row setup/func/slow_1p08V_125C
    PASS  drc, lvs, antenna, routing, grid, ir, power, clocks, sdc, constrained, bench, gatesim, coverage, mutants, equiv, rtl, ...

Setup slack is +0.271 ns at slow, +1.831 ns at typical and +2.403 ns at fast, and hold +0.099, +0.069 and +0.030 ns. Power on the workload at typical is 38.5 mW, 22.4 mW of it in the clock network (27.1 mW on the first pre-release build); clock slew at typical is 62.9 ps and the port-register skew 0.337 ns. The build's LEF and Liberty models and a pending list of the two own-check misses below are committed with these records, so the build's failures are those of its checkout. No release build of that commit has been run.

The project's own checks on the final layout, run by hand beside the sign-off with the build's scripts: ``check_clocks.tcl`` fails on one ``clk_core`` leaf net of 130.3 um against 120 (``clock_leaf_net25772``) and meets the rest (skew 0.535 ns ``clk_core`` and 0.500 ns ``clk_fabric`` at slow, tree pins 200.3 ps, sink slew 99.1 ps at slow, the R6 gap -0.029 ns, SRAM leads 0.890 to 1.041 ns). ``check_detours.tcl`` counts 86 of 69,174 signal nets over twice their half-perimeter plus 150 um against at most 20 (124 in the third build), two of them, ``gen_lane[0].u_lane.hcol_valid`` and ``_26863_``, on a path with 0.421 ns of setup slack at slow against at least 0.5. By name: 39 buffer or synthesis nets, 17 of lane 1's normalized pixel bus (``norm_bytes``), 21 of lane 0's column-sum bus (``hcol_sum``, ``hcol_col``, ``hcol_line``, ``hcol_valid``), 9 of lane 0's accumulator (``arrival_line``, ``read_slot``, ``held_last``). ``make clock-pin-skew`` on the same layout gives the skew allowed between the clock pins (integration notes, section Clocks and resets): ``clk_fabric`` 0.391 ns late or 0.310 ns early at slow, 0.171 ns late or 0.067 ns early at fast.

RTL repairs and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Ports open into reset.** The port registers reset through D, one edge after the registers on the reset pin, so at the second edge after the reset acted ``s_axis_tready`` and the AXI4-Lite readies still took a transfer that was then lost, and ``m_axis_tvalid`` still sent a word after the FIFOs were cleared. Each handshake port is now its register ANDed with the synchronized reset. The bench's reset window now blocks edges ``n+2`` to ``m+2``, and the resets run adds a core reset with a DMA word waiting and ISP beats offered, and a fabric reset with an access raised after its first edge.
- **Pending level after a reset.** UPDATE and STATUS bit 17 left out the lane's reload flag, so after a reset they followed the parity of past updates. The register file now reads the reload flag, which resets through D. The resets run reads the level after both resets, after the copy, and after a core reset and a fabric reset that follow one and two updates; the axil run expects it at power-up.
- **Frames skipped behind a closed tensor.** A shortfall in the frame start's cycle or a token on its way skipped the frame start whether or not the tensor owed a byte. It now skips only while the packer has not closed the latest tensor, and the start drops that tensor's token. Case skipgap (model cases, ``make_cases.py``) sweeps a whole frame 0 to 48 cycles after a short line that comes after both output pixels, and a short frame followed by a frame of 1 to 6 beats and a whole frame; it runs in the shortfall run.

Each repair was taken out of a copy of the new RTL in turn and the bench (Verilator, ``-O0``) run on it:

================================ ===================== ====================================================================================================
copy of 57d0f45                  run                   outcome
================================ ===================== ====================================================================================================
as committed                     all twelve            ``BENCH PASS``
ports not gated by the reset     resets                ``BENCH FAIL``, 54 errors, first ``s_axis_tready high in core reset`` and ``AXI4-Lite ready high in fabric reset``
ports not gated by the reset     shortfall+status      ``BENCH FAIL``, 34 errors, the same two
pending level without reload     resets                ``BENCH FAIL``, 6 errors, ``core reset after 1 updates: UPDATE ... reads 00000000, expected 00000001``
pending level without reload     backpressure+axil     ``BENCH FAIL``, 4 errors, ``UPDATE after reset ... reads 00000000, expected 00000001``
old frame-start rule             shortfall+status      ``BENCH FAIL``, 6 errors: skipgap delivered 83 of 110 tensors in each lane
================================ ===================== ====================================================================================================

On the RTL before the repairs (6772bd0) the new bench fails nine of its twelve runs on the reset window alone; workload, backtoback and overflow pass.

The placed-design gate matched only instance pins in ``check_setup``'s list, so an output port without an output delay passed. On the placement of f2c47d7, with the functional constraints less the two ``s_axis_tready`` lines, ``check_setup`` lists ``s_axis_tready`` and the two reset synchronizer inputs; the gate of 6772bd0 passes (``CHECK PASS``) and the gate of f2c47d7 fails with FLW 902 naming the port. ``unset_output_delay`` leaves the port's output-delay entry in place, so the self-test writes the constraints without those lines (5258933).

Release 1.2 pre-release, third build (68ee16e)
----------------------------------------------

The third candidate is the flow of 68ee16e on the RTL of f2f5fce (design review C17, C18; ``clock_trees.rst``, trials N1 to N7). Its build is ``make signoff`` in a fresh clone with an empty build folder, in one invocation at 4 threads a tool. The clone was made at 6586c07 and fast-forwarded to 68ee16e while the tree stage ran, before global route began; the two commits differ only in ``flow/grt.tcl``, which no earlier stage reads, and the synthesized netlist is byte-identical to that of trials N3 to N7. Before routing it met every figure that a candidate needs:

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to placement       4          0.000        0.000        -0.283
clock trees and repair       37         +0.352       0.000        +0.040
global route and repair      4          +0.183       0.000        +0.002       0
detailed route               74                                                0 DRC
repair pass 1, input                    +0.45                     -0.04
============================ ========== ============ ============ ============ ==========

Slack is at the slow corner (setup) and the fast corner (hold), with ideal clocks at placement, estimates at the tree and global route, and the stage's own extraction after routing. At the tree stage 469 cells moved over 20 um from placement, and its hold repair added 827 cells. On the global route 24 leaves took 25 early-leaf delay cells. The first extraction reads setup 0.27 ns better than the global route, so the loss that the repair margin covers did not occur here; its worst path is ``u_bist_if.pin_en_reg`` into lane 0's column-sum SRAM (+0.45 ns). The first repair pass read 30 violations (12 slew, 15 capacitance and 3 fanout pins besides hold), no endpoint within its setup margin, and 102 hold endpoints; it added 106 cells and resized 7. The worst slew, 4.14 ns on the net of ``_72924_/Y``, drives ``place17380``, ``place17385`` and an antenna diode.

Detours after routing (``flow/check_detours.tcl`` from 8dc36e9, run by hand on this build's ``5_2_route.odb`` and its extraction, since the build's checkout predates the check): 124 of 68,216 routed signal nets are over twice their half-perimeter plus 150 um, against at most 20, and none lies on a path within 0.5 ns of its requirement at slow (the nearest at +0.886 ns; two, among them a scan-enable leaf net, are untimed in the functional mode). By unit: 73 nets without a unit in their name (buffer and synthesis nets), 22 in lane 1 and 17 in lane 0 at the lane level, most of them the scaler's column-sum bus (``hcol_sum``, ``hcol_line``) that the specification takes through the channels, 9 in the register file's lane 0 staging and crop registers, and 3 in lane 0's scaler. The detour figure is missed.

The build's repair passes, views and sign-off had not finished when these records were written. After 94 minutes the first pass was in the last of its three antenna rounds: the first detailed route of its 126 changed nets left 20 nets over the antenna ratio, and each round since has left one, so no sign-off figure of this candidate is recorded here, and the committed views and pending list are still the first pre-release build's.

Release 1.2 pre-release, second build (2e20df4)
-----------------------------------------------

The second pre-release build is a clean ``make signoff`` of 2e20df4, from a fresh clone with an empty build folder, in one invocation at 4 threads a tool. Its candidate maps the lane units one to an ABC run (design review C12) and repairs to margins set by the first build's gaps to sign-off (C13); ``accumulator.rst`` gives the trials. A first candidate, f95d093 with the band above each column-sum SRAM closed to placement, was stopped in global route after its tree stage gave -9.046 ns (``accumulator.rst``, section The band blockage at the tree).

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to placement       4          +0.753       0.000
clock trees and repair       35         -0.455       -0.646       +0.029
global route and repair      3          -0.004       -0.004       -0.048       0
detailed route               44                                                0 DRC
repair pass 1                49         -0.339       -1.890       -0.127
                                        -0.178       -0.914       +0.035
repair pass 2                2          (stopped)
============================ ========== ============ ============ ============ ==========

Slack is at the slow corner (setup) and the fast corner (hold), with ideal clocks at placement, estimates at the tree and global route, and the stages' own extraction after routing (each repair pass gives its input, then its output).

The first repair pass read 81 violations: 7 setup endpoints, 55 hold endpoints, 8 slew and 11 capacitance pins, and 7 endpoints within its 0.15 ns margin. Its setup list held no accumulator path and no AXI4-Lite path: the seven were lane 0's BIST token timer and parity (``u_ctrl.token_timer[*]``, ``token_parity``) from ``u_vaccum.read_captured`` (-0.34 ns), a register above lane 0's column-sum SRAM whose output net reads 160 fF and whose path runs through a ``buf_8`` into 250 fF, round the SRAM (design review C14). It left 24 violations, setup at -0.178 ns on the same six paths.

The second pass read 24 violations and 7 endpoints within its margin, and upsized the 23 registers loaded over 90% of their limit (among them lane 0's ``held_sum`` and ``held_col`` registers above the SRAM) and buffered six nets. Two of the upsized registers, ``gen_lane[0].u_lane.u_vaccum.held_col[7]_reg`` and ``held_sum[27]_reg``, found no room among the locked cells, and the legalizer stopped the stage (DPL-0036); ``make signoff`` ended there with status 2 after 2 h 17 min, before fill, views and sign-off. The build's sign-off has therefore not been run, and release 1.2 has no pre-release of this candidate. The pass now frees the cells within 30 um of a changed cell when that legalization fails (1184a8e).

To learn what the rest of the flow gives, the second pass was run again on this build's ``5_3_eco.odb`` with that change (not a clean build, and not a pre-release). The legalization with only the changed cells free failed again, the retry freed 3,712 cells within 30 um and legalized, and 169 nets were routed again; but the pass did not converge and stopped the stage (FLW-0860), with 36 violations after it against 24 before::

                                   before        after
    setup WNS slow (ns)            -0.178       -0.334
    setup TNS slow (ns)            -0.914       -1.850
    hold WNS fast (ns)              0.035        0.002
    slew violations                     6           22
    capacitance violations             12            8
    violations in all                  24           36
    setup gen_lane[0].u_lane.u_ctrl.token_timer[2]_reg/D -0.334 ns: from gen_lane[0].u_lane.u_vaccum.read_captured_reg/Q;
      slowest stage _65254_/Y (sg13g2_nand4_1) 0.994 ns into 0.043 pF; the repair's own timing gave +0.259
    slew gen_lane[0].u_lane.u_vaccum.held_sum[15]_reg/SCE 2.81 (limit 2.51): driver fanout11223/X (sg13g2_buf_1), 0.430 pF extracted

Two causes show. The token timer paths run from a register above lane 0's column-sum SRAM to control below it, round the SRAM's end, and the pass's own timing of the nets it changes reads them 0.59 ns faster than the extraction, far beyond the 0.15 ns margin set from the first build's gap (design review C14). And the register rule's 23 upsized registers, most of them lane 0's ``held_sum`` and ``held_col`` above the SRAM, load their shared scan-enable and scan-data nets more heavily, and the freed cells lengthened those nets: 22 slew violations, up from 6. So on this layout the margins of C13 did not hold, and a clean build of the flow as it stands is expected to stop in the same pass. The next candidate has to take lane 0's accumulator and control off the far side of the SRAM (C14) before the repair rules can be judged.

Release 1.2 pre-release, first build (d95647e)
----------------------------------------------

Release 1.2 carries the registered register port (design review C9) and the clock trees rebuilt after the builder (C10, C11, ``clock_trees.rst``). Its pre-release build is a clean ``make signoff`` of d95647e, from a fresh clone with an empty build folder, in one invocation at 4 threads a tool. It took 2 h 48 min. Its views and pending list are committed in 72e16e0 and 23c3c01. The flow has changed since (18c0dfe and later), so a build of a later commit does not reproduce them, and no release run of 1.2 has been run.

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to placement       3          0.000        0.000        -0.285
clock trees and repair       38         -0.516       -1.195       +0.039
global route and repair      3          -0.156       -0.650       -0.052       0
detailed route               35                                                0 DRC
repair pass 1                31         -0.284       -0.472       -0.098
repair pass 2                18         -0.145       -0.161       +0.033
final, GDS and views         3          -0.065       -0.065       +0.033
sign-off and own checks      41
============================ ========== ============ ============ ============ ==========

Slack is at the slow corner (setup) and the fast corner (hold), with ideal clocks at placement, estimates at the tree and global route, and the stages' own extraction after routing (the repair rows give the pass's input and output). The placement is byte-identical to the one the clock tree trials started from.

The first repair pass read 52 violations: three setup endpoints, 35 hold endpoints, 9 slew and 5 capacitance pins. The setup list held lane 1's accumulator paths only, from ``read_data[16]`` to ``write_data[31]`` (-0.28 ns) and ``write_data[30]`` (-0.15 ns) and from ``take_read`` to ``write_data[15]`` (-0.03 ns), and no AXI4-Lite path. They are the tree's setup miss (``clock_trees.rst``), which the global-route repair had taken only to -0.156 ns. The second pass upsized 14 loaded registers and buffered one net, and warned of the one miss it left::

    [WARNING FLW-0865] Repair pass 2: 1 violations remain after the last pass (7 before it).
    setup gen_lane[1].u_lane.u_vaccum.write_data[31]_reg/D -0.065 ns: from gen_lane[1].u_lane.u_vaccum.read_data[18]_reg/Q;
      slowest stage _47662_/Y (sg13g2_o21ai_1) 0.587 ns into 0.037 pF; the repair's own timing gave +0.072 ns,
      so the loss is in the rerouted wires

The sign-off of the pre-release (``signoff run --record``, which rewrote ``runs/signoff.csv``)::

    FAIL  rebuilt      0 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_lane[0].u_lane.u_vaccum.held_sum[14]_reg/Q 301 fF (at most 300)
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.065456 ns (at least 0), gen_lane[1].u_lane.u_vaccum.read_data[18]_reg/Q to
            gen_lane[1].u_lane.u_vaccum.write_data[31]_reg/D; 1 of 16628 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
    PASS  drc          3 of 3 items passed, 1763 s
    SIGNOFF FAIL pompano_rsz (not signed off): 25 passed; failed: clocks, electrical, rebuilt; open: slack

The rebuilt and clocks failures come from its checkout, which held release 1.1's views and pending rows; the commits above replace both. The two real misses stand in ``signoff/pending``. Against release 1.1's run A:

================================ ======================== ========================
figure                           release 1.1, run A       1.2 pre-release
================================ ======================== ========================
setup, slow                      -0.023 ns (register bus) -0.065 ns (lane 1 adder)
hold, fast                       +0.038 ns                +0.033 ns
clock slew, typical              161 ps (9 pins over)     51.6 ps
port-register skew, slow         0.256 / 0.460 ns         0.287 / 0.176 ns
capacitance                      met                      301 fF on one pin
placed cells                     about 65,000             69,167
hold cells                       1,013                    1,235
power, typical                   37.9 mW                  42.6 mW (27.1 mW clock)
static drop                      0.34% VDD                0.161% VDD
DRC, LVS                         clean                    clean
================================ ======================== ========================

The project's own checks: ``check_sram_hold.tcl``, ``check_gds_layers.py`` (no TopMetal2 shape), the slice report (1,142 registers, none over 8 um, worst 4.98 um), ``make xprop``, ``make scan-shift`` (8 chains, 1,107 to 1,108 and 639 to 640 flops) and ``make views-check`` with its self-tests passed. ``check_clocks.tcl`` failed four times on its own targets (extracted, slow unless named)::

    clk_core     3053      136.6      4  clock_leaf_net27229
    FAIL leaf span: 4 clk_core leaves over 60 um
    slow  tree   13426      300    392.0      1  clock_delay28711/A
    clk_core   slow    6649    3.433    3.743    4.140    0.707
    slow  clk_fabric 3.810 clk_core 3.748 gap -0.062 ns, worst hold fabric to core 0.297 ns

In the build itself ``make views-check`` failed its last self-test, because ``/dev/null`` had become a regular file on the machine and the model session sourced it as its derate file. With the null device made again the target passed unchanged on the same build; what replaced the device was not found. Hold cells rose above release 1.1's count, which this release meant to avoid; the rise is already in trial T0 with the old tree on the new placement (``clock_trees.rst``).

Release 1.1
-----------

Release 1.1 carries the new clock-tree stage (``clock_trees.rst``), the post-route repair passes that work from the violations they read (``eco_stage.rst``), the BIST enables placed beside their SRAMs, the BIST boundary fix in the RTL and the derated hand-off models. Three builds of the same flow were made, each ``make signoff`` with an empty build folder, at 4 threads a tool and 8 cores for the sign-off command:

============ ========================================================== ============================================================
build        checkout                                                   purpose
============ ========================================================== ============================================================
pre-release  21b989f, brought to d3582ee before its repair stages ran   first build of the new tree; views and the pending list
run A        clean checkout of d3582ee                                  release run of the flow as the pre-release ran it
run B        clean checkout of ece5f36 (views and pending list added)   release run with the views it must reproduce committed
============ ========================================================== ============================================================

The commits between 21b989f and d3582ee changed only the repair stages and documents, and the pre-release took them before those stages ran, so its inputs equal a clean build of d3582ee. Run A confirmed this up to global route, where its database and reports were bit-identical to the pre-release's. The pre-release stopped once at the first repair pass, whose report parser did not know a fanout line without a slack column (``FLW-0864``). The parser was fixed (d3582ee) and make carried on from the routed database.

Stages of the pre-release
~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to placement       9          
clock trees and repair       17         +0.008       0.000        +0.031
global route and repair      8          -0.113       -0.340       -0.129       0
detailed route               30                                                0 DRC
first repair pass            37         -0.054       -0.054       +0.038
second repair pass           25         -0.024       -0.024       +0.038
final, GDS and views         6
sign-off command             32
============================ ========== ============ ============ ============ ==========

Slack is at the slow corner (setup) and the fast corner (hold), on the flow's estimates up to global route and on the stages' own extraction after it. The first repair pass took 115 violations (1 setup endpoint, 103 hold endpoints, 7 slew and 4 capacitance pins) to 12, with 260 cells added. The second took the 12 to 1, upsizing 8 loaded registers and buffering 3 slow nets, and warned of the one it left::

    [INFO FLW-0853] 8 sg13g2_sdfrbpq_1 registers loaded over 90% of their limit take sg13g2_sdfrbpq_2.
    [INFO FLW-0854] _38015_: slew 2.61 over 2.51, repair_net at 178 um added 1 buffers.
    [WARNING FLW-0865] Repair pass 2: 1 violations remain after the last pass (12 before it).
    [INFO FLW-0863] Pass 2 converged: 12 violations before, 1 after.

The one left is the register-bus read path from ``s_axil_araddr[6]`` to ``u_regfile.s_axil_rdata[12]``, 0.024 ns short. The pass repairs setup by sizing and pin swaps only, and this path had no cell left to size.

Sign-off of the pre-release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run gave SIGNOFF FAIL with 27 checks passed::

    FAIL  rebuilt      0 of 3 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.023361 ns (at least 0), s_axil_araddr[6] to u_regfile.s_axil_rdata[12]_reg/D; 1 of 16606 endpoints miss
    FAIL  clocks       14 of 18 items passed
            fail pending/port_skew/func/slow_1p08V_125C/clk_core: nothing fails under the pending row ...: remove the row
            fail pending/port_skew/func/slow_1p08V_125C/clk_fabric: nothing fails under the pending row ...: remove the row
            fail slew/func/typ_1p20V_25C: 160.96 ps (at most 150), gen_lane[0].u_lane.u_vaccum.write_data[19]_reg/CLK; 9 of 7919 pins over
    PASS  drc          3 of 3 items passed, 1883 s
    SIGNOFF FAIL pompano_rsz (not signed off): 27 passed; failed: slack, clocks, rebuilt

The rebuilt check compared the views of release 1.0, which its checkout still held, and both port-skew rows of the pending list had nothing left under them. The views of this build and the new pending list were committed afterwards (e5a5238, ece5f36), so run B starts from them. The real misses are the setup path above and clock slew at typical on 9 pins.

=============================== ======================== ========================================================
figure                          release 1.0 (run E)      pre-release
=============================== ======================== ========================================================
setup, slow                     +0.133 ns                -0.023 ns on one register-bus endpoint
hold, fast                      +0.018 ns                +0.038 ns
slew, capacitance, fanout       met                      met (worst capacitance 299.6 fF of 300)
port skew, slow                 0.569 / 0.560 ns         0.256 ns ``clk_core``, 0.460 ns ``clk_fabric`` (limit 0.5)
port skew, typical and fast     0.40 / 0.48, 0.33 / 0.42 0.159 / 0.348 ns, 0.130 / 0.272 ns
clock slew, typical             287 ps on 29 pins        161 ps on 9 pins
register skew, slow             1.193 / 0.732 ns         0.634 / 0.679 ns (``check_clocks.tcl``)
static drop                     0.13% VDD, 0.12% VSS     0.34% VDD, 0.12% VSS
power, workload, typical        35.1 mW                  37.9 mW
coverage                        99.56% / 98.3%           100% lines, 98.6% branches
mutants                         26/30, 19/20             26/30, 19/20
DRC, LVS                        clean                    clean (862 rules)
=============================== ======================== ========================================================

The project's own checks on the pre-release: ``check_sram_hold.tcl``, ``check_gds_layers.py`` (no TopMetal2 shape), the slice report (1,142 registers, none over 8 um), ``make xprop``, ``make scan-shift`` (8 chains, 1,107 to 1,108 and 634 flops) and ``make views-check`` with its five self-tests passed. ``check_clocks.tcl`` failed 9 times on its own targets, which are tighter than sign-off's (extracted, slow corner unless named)::

    slow  sink    7923      150    201.7     15  gen_lane[0].u_lane.u_vaccum.write_data[19]_reg/CLK
    typ   sink    7923      150    161.0      9  gen_lane[0].u_lane.u_vaccum.write_data[19]_reg/CLK
    slow  tree    6655      300    410.9      9  gen_lane[0].u_lane.u_vaccum.u_port_gate.u_cell/CLK
    clk_core   slow    6649    3.279    3.519    3.913    0.634
    clk_fabric slow    1270    3.657    3.876    4.336    0.679
    slow  clk_fabric 3.869 clk_core 3.536 gap -0.333 ns, worst hold fabric to core 0.462 ns
    gen_lane[0].u_lane.u_vaccum.u_column_sums.u_macro             1.100      0.511

Register skew is 0.634 ns on ``clk_core`` and 0.679 ns on ``clk_fabric`` against the tree's target of 0.6, the R6 gap -0.333 ns against 0.3 at slow (the fast corner's is -0.090 ns), and one SRAM lead sits on the top of its range. Every item moved from the tree's estimate towards a later and slower tree after routing (``clock_trees.rst``).

Worst path of each kind in ``func``, from the sign-off run::

    recovery/func/slow_1p08V_125C      1.6077 ns, u_core_reset.stage2_reg/Q to gen_lane[1].u_lane.u_pack.read_pointer[0]_reg/RESET_B
    setup/func/slow_1p08V_125C         -0.023361 ns, s_axil_araddr[6] to u_regfile.s_axil_rdata[12]_reg/D
    output_setup/func/slow_1p08V_125C  2.3642 ns, u_bist_if.bist_dout[42]_reg/Q to bist_dout[42]
    hold/func/slow_1p08V_125C          0.086567 ns, gen_lane[0].u_lane.u_rowbuf.write_data[18]_reg/Q to gen_lane[0].u_lane.u_rowbuf.u_row_buffer.u_macro/A_DIN
    output_hold/func/slow_1p08V_125C   0.46509 ns, u_regfile.s_axil_bvalid_reg/Q to s_axil_bvalid
    setup/func/fast_1p32V_m40C         2.297 ns, m_axis_tready to u_axis_out.output_word[34]_reg/D
    hold/func/fast_1p32V_m40C          0.037538 ns, gen_lane[0].u_lane.u_ctrl.lane_data[33]_reg/Q to u_axis_in.beat_data[28]_reg/SCD
    output_hold/func/fast_1p32V_m40C   0.16991 ns, u_regfile.s_axil_bvalid_reg/Q to s_axil_bvalid

Runs A and B
~~~~~~~~~~~~

Run A, ``make signoff`` in a clean checkout of d3582ee with an empty build folder, is the release run of release 1.1. It took 2 h 34 min. Its final database, views and reports are bit-identical to the pre-release's, and so is its sign-off::

    FAIL  rebuilt      0 of 3 items passed
            fail views/pompano_rsz_slow.lib: 1886 entries differ from build/pompano_rsz/views/pompano_rsz_slow.lib: ...
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.023361 ns (at least 0), s_axil_araddr[6] to u_regfile.s_axil_rdata[12]_reg/D; 1 of 16606 endpoints miss
    FAIL  clocks       14 of 18 items passed
            fail slew/func/typ_1p20V_25C: 160.96 ps (at most 150), gen_lane[0].u_lane.u_vaccum.write_data[19]_reg/CLK; 9 of 7919 pins over
    PASS  drc          3 of 3 items passed, 1788 s
    SIGNOFF FAIL pompano_rsz (not signed off): 27 passed; failed: slack, clocks, rebuilt; not applicable: frozen, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` in its checkout, and that file is committed. Every project check gave the same result as on the pre-release: ``check_clocks.tcl`` fails 9 times, the others pass. The views committed in e5a5238 are byte-identical to the views that run A built, so its rebuilt failure is the stale views of its own checkout and not a difference in the build.

Run B started from a clean checkout of ece5f36, which holds those views and the corrected pending list, so that its rebuilt check and pending rows would match. It would have finished at about 06:10, too late to record it in the session, and it was stopped in detailed routing after 46 minutes. A ``make signoff`` of ece5f36 or later is therefore the next release run, and it should give SIGNOFF OPEN on the two pending items.

Release 1.0
-----------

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
~~~~~~

============================ ========== ============ ============ ============ ==========
stage                        minutes    setup WNS    setup TNS    hold WNS     overflow
============================ ========== ============ ============ ============ ==========
synthesis to floorplan       1
placement and repair         3          0.000        0.000        -0.282 ideal
clock trees and repair       5          +0.007       0.000        +0.040
global route and repair      2          -0.033       -0.103       -0.209       0
detailed route               33                                                0 DRC
first repair pass            25         -0.208       -0.208       +0.017
second repair pass           22         +0.132       0.000        +0.018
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
~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

The three clock items of ``signoff/pending``, with the causes given in the release notes. Neither repair pass touches the clock tree, so they need a new tree stage and a full rebuild.
