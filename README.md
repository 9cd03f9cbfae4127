# Pompano-RSZ

Pompano-RSZ is a multi-ROI crop-and-resize engine for an industrial smart-camera SoC. It takes one 1080p60 RGB stream from the ISP (two pixels a cycle, never stalled), and each of its two lanes cuts one region of interest per frame, box-filters it by integer ratios, resizes it bilinearly to an exact output size, normalizes it to INT8 and sends it to the neural accelerator's DMA as a packed tensor. It is a flat hard macro in IHP SG13G2 at 133 MHz, with four 256x48 SRAMs.

![Routed layout](doc/layout.png)

**Status: not signed off.** The sixth release 1.2 pre-release build is a clean `make signoff` of d8fb332 in a fresh clone with an empty build folder (`runs/release.rst`). It lays out the RTL of 23d4ebf, whose pixels and shortfall tokens carry a 2-bit tensor tag, so that a BIST session around a frame start no longer loses or adds a tensor (specification, section Lane control), with hand-off models that give the handshake ports the block's early clock-to-output (integration notes, section Timing views). It routed with no DRC and closed setup at +0.534 ns (slow) and hold at +0.050 ns (fast) after two repair passes. That build's own `make signoff` gave SIGNOFF FAIL (27 passed; rebuilt, because its checkout held the fifth build's views, and mutants, 80% against 85% with the bench of d8fb332) and exited with an error. 70da866 holds the build's LEF and Liberty models and the bench that catches those survivors, and `signoff run --record` of 70da866 on the same build gave **SIGNOFF PASS** (29 passed), and `signoff run --release` of 5953fbe, which adds that run's `runs/signoff.csv`, gave **SIGNOFF PASS** (30 passed, the record compared). 70da866 differs from d8fb332 only in the views, the bench and documents, none of which the layout reads. By the requirements' definition the design is not signed off: no single `make signoff` run has passed, and one of the project's own checks fails.

A clean `make signoff` of 7f9f335 on a second machine gave the sixth build's placement and tree figures but routed with 2 Metal4 shorts to VDD at the top edge of lane 0's column-sum SRAM, which the repair passes kept; it was stopped in sign-off (`runs/diode_fanout.rst`). That build also showed the first repair pass splitting a reset net that only its antenna diode put over the fanout limit, behind a new `sg13g2_buf_1`; the passes now hold such nets out of the electrical repair, and the last pass runs settling rounds on its own extraction (`runs/eco_stage.rst`). The new passes converged on that build's route; fill, views and sign-off of their result were not run. Layouts are not the same from build to build and machine to machine at the pinned 8 threads.

One of the project's own checks fails on this layout, in `signoff/pending`:
- `check_detours.tcl`: 99 detour nets against 20, none of them on a path within 0.5 ns of setup slack.

`check_clocks.tcl` and `make views-check`, open on the fifth build, pass on this one. The figures below come from the sixth build. No ECO script or metal patch of an earlier layout is in the tree. Release 1.1 (`doc/release_notes.rst`) was SIGNOFF FAIL with a register-bus setup miss, clock slew at typical and stale views.

## Targets and results

Figures are from the sixth release 1.2 pre-release build (d8fb332) and its sign-off runs (`runs/release.rst`): the build's own, and `signoff run --record` of 70da866 on the same layout, unless the row names another run.

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at slow (1.08 V, 125 C) | 7.5 ns, slack at least 0 | +0.534 ns; +1.730 ns typical, +2.379 ns fast | sign-off slack |
| hold at fast (1.32 V, -40 C) and every corner | slack at least 0 | +0.050 ns at fast, +0.120 ns slow, +0.071 ns typical | sign-off slack |
| fabric clock | 15 ns | met | sign-off slack |
| scan shift | 40 ns, both modes timed | met (+19.363 ns setup at slow) | sign-off slack |
| uncertainty, OCV | 0.23 / 0.05 ns, 5% derates | in the constraints, sdc check passes | sign-off sdc |
| port budgets | ISP 3.4, DMA 3.8, AXI4-Lite 6.0, BIST 3.0 ns | in the constraints at the mean clock arrival, met | sign-off slack |
| port-register skew | 0.5 ns | 0.311 ns clk_core, 0.133 ns clk_fabric at slow | sign-off clocks |
| clock slew at typical | 150 ps | 63.1 ps | sign-off clocks |
| slew, capacitance, fanout | kit limits, fanout 8 | met (worst 268.7 fF against 300) | sign-off electrical |
| clk_fabric balance (R6) | within 0.3 ns | -0.062 ns slow, -0.005 ns fast | `check_clocks.tcl` |
| SRAM clock lead (R5) | 0.8 to 1.1 ns at slow | 0.954 to 1.015 ns | `check_clocks.tcl` |
| clock tree targets | register skew 0.6 ns, leaf span 120 um, tree pins 300 ps (specification, Clock trees) | skew 0.492 ns clk_core at slow, tree pins 261.8 ps, leaf nets at most 95.6 um | `check_clocks.tcl` |
| outline | frozen 2019.90 x 1009.95 um (goal 2,039,000 to 2,041,000 um2) | 2,039,998 um2, 2:1, long edge north | sign-off goals, floorplan check |
| placed cells | about 31,000 planned; the synthesized netlist within 93,000 | 54,877 synthesized cells, 71,755 placed; 71% of the core | sign-off size |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no net above Metal5, no TopMetal2 shape | sign-off routing, `check_gds_layers.py` |
| static IR drop | 3% per rail | 0.228% VDD, 0.174% VSS | sign-off ir |
| slice placement | within 8 um after routing | 1,330 registers, worst 4.98 um | `slice_report.py` |
| throughput | 2 pixels a cycle | 2.0 | sign-off goals (bench workload) |
| power | (recorded) | 38.4 mW on the workload, typical corner, 22.2 mW of it in the clock network | sign-off power |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 16 of 16 items; lines 100%, branches 99.2%; 86.7% and 95% (70da866's bench; 80% and 90% with d8fb332's, in the build's own run) | sign-off bench, coverage, mutants |
| gate-level simulation | every run, synthesized and final | pass | sign-off gatesim |
| equivalence | final to synthesized, and to the RTL | pass | sign-off equiv and rtl |
| clock-domain crossings | each reset enters a two-flop synchronizer; the settings, status and clear transfers between `clk_core` and `clk_fabric` are levels on related clocks with no synchronizer, timed as synchronous | pass, because the two clocks are declared as one source | sign-off crossings |
| DRC and LVS | kit decks, no waiver | DRC clean (862 rules), LVS clean | sign-off drc and lvs |
| routed detours | at most 20 nets over twice their half-perimeter plus 150 um, none within 0.5 ns | **99 nets**, none on a path within 0.5 ns (open) | `check_detours.tcl` |
| scan | every chain shifts | 8 chains (1,117 to 1,118 and 639 to 640 flops) | `make scan-shift` |
| reset | no control output unknown after reset | pass | `make xprop` |
| hand-off views | read back by their consumers | sign-off rebuilt passes (70da866); `make views-check` passes, every port within 0.5 ps of the block at both corners, against 5 ps | `make views-check`, sign-off rebuilt |

Open items and their causes are in `signoff/pending`, `runs/release.rst` and `doc/release_notes.rst`. The timing figures rest on the kit's Liberty models of the SRAMs at each corner.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: data flow, arithmetic, tensors, memories, clocks and resets, floorplan, budgets |
| `doc/interface.rst` | ports, registers, ordering rules, resets and BIST, enough to verify from |
| `doc/design_review.rst` | the review findings, their fixes and the tests or runs that cover them |
| `doc/integration.rst` | placement, supplies, clocks, budgets, views and test for the chip team |
| `doc/release_notes.rst` | release 1.2, 1.1 and 1.0: commit, sign-off state, changes and the hand-off set |
| `runs/` | the table of runs and a record of each run that decided something |
| `tb/README.rst` | what each testbench run checks |

## Tools

The build needs the machine's installed tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not contain. The design is signed off when one `make signoff` run from a clean checkout gives SIGNOFF PASS and the project's own checks pass.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks that `.ci/run` calls: model tests and case check, four-state reset check, the stage-count check of the BIST token delay and the register port latency check, each with its self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its gate, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make final` | every stage from synthesis to the routed database and GDS in `build/pompano_rsz/`, with both repair passes on the routed layout |
| `make views` | the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run with `--record` (which rewrites `runs/signoff.csv`), and the project's own checks and the views' read-back on the layout |
| `make views-check` | the read-back of the hand-off views |
| `make stage-reports` | report tables of a build: the worst register-to-register paths at placement, at the tree and at global route (`flow/path_table.tcl`), and the offsets between each lane's gated branches (`flow/gate_offsets.tcl`); `make signoff` runs it |
| `make stages` | the bench's narrow run on the RTL, and again on a copy whose normalizer stage count is one too high, where it must stop on the normalizer's assertion |
| `make regfile-latency` | the bench's axil run on the RTL, and again on a copy without the register file's read-address register, where it must fail |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
