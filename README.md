# Pompano-RSZ

Pompano-RSZ is a multi-ROI crop-and-resize engine for an industrial smart-camera SoC. It takes one 1080p60 RGB stream from the ISP (two pixels a cycle, never stalled), and each of its two lanes cuts one region of interest per frame, box-filters it by integer ratios, resizes it bilinearly to an exact output size, normalizes it to INT8 and sends it to the neural accelerator's DMA as a packed tensor. It is a flat hard macro in IHP SG13G2 at 133 MHz, with four 256x48 SRAMs.

![Routed layout](doc/layout.png)

**Status: not signed off.** Release 1.2 carries the register port of d1dda9e, which registers each access before it acts (interface document, section Access order). Its first pre-release build, a clean `make signoff` of d95647e (`runs/release.rst`), left two misses, which stand in `signoff/pending` with that build's views: setup 0.065 ns short at slow on lane 1's accumulator, and one register output at 301 fF against 300. The figures below are still that build's, and the committed views and pending list belong to it. The second pre-release build, a clean `make signoff` of 2e20df4 (unit-by-unit synthesis, design review C12, and new repair margins, C13), stopped in its second repair pass before sign-off. Its records showed three causes, all before routing: lane 0's accumulator and control sat on the far side of its column-sum SRAM (C14), the tree stage added 181,008 um2 of buffers and moved 3,532 cells over 20 um (C15), and `scan_en` was buffered with `sg13g2_buf_1` cells that left scan pins over their slew limit (C16). The flow now places the accumulator's arriving and held sums in the slices and its SRAM control registers at their pins (nets of lane logic crossing an SRAM at placement: 99 before, 14 now, `runs/floorplan.rst`), rebuilds the trees under register-only clock gates (accumulator slack +2.34/+2.53 ns at global route against +0.56/+0.63), and builds `scan_en` as a tree with a check at 80% of its limit (`runs/scan_enable.rst`). The RTL of f2f5fce takes the deep control logic off the packers' FIFO entry gates and lane control's data gate (design review C17), and the flow of 68ee16e repairs to setup margins, rebuilds the placement's buffer chains on high-fanout nets (C18), always moves the SRAM clocks early, and delays early leaves on the global route (`runs/clock_trees.rst`, trials N1 to N7). A third pre-release build of 68ee16e (`runs/release.rst`) met every figure a candidate needs before routing: setup +0.183 ns and hold +0.002 ns after the global-route repair, no overflow, 469 cells moved over 20 um by the tree stage, 827 hold cells; it routed with no DRC, and its first extraction reads setup +0.45 ns and hold -0.04 ns. It misses the routed detour figure: 124 signal nets are routed over twice their half-perimeter plus 150 um against at most 20, none within 0.5 ns of its requirement. Its repair passes, views and sign-off had not finished when this status was written, so release 1.2 has no sign-off figures of it yet. Release 1.1 (`doc/release_notes.rst`) was SIGNOFF FAIL with a register-bus setup miss, clock slew at typical and stale views. The RTL is frozen at commit f7381d9, and every later RTL change names its reason in its commit.

## Targets and results

Figures are from the first release 1.2 pre-release build (d95647e) and its sign-off run (`runs/release.rst`), unless the row names another run.

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at slow (1.08 V, 125 C) | 7.5 ns, slack at least 0 | **-0.065 ns** on one endpoint, lane 1's `read_data[18]` to `write_data[31]` (open); met at typical and fast | sign-off slack |
| hold at fast (1.32 V, -40 C) and every corner | slack at least 0 | +0.033 ns at fast, met at every corner | sign-off slack |
| fabric clock | 15 ns | met; every AXI4-Lite input path had 4.77 ns or more at global route | sign-off slack, global-route report |
| scan shift | 40 ns, both modes timed | met | sign-off slack |
| uncertainty, OCV | 0.23 / 0.05 ns, 5% derates | in the constraints, sdc check passes | sign-off sdc |
| port budgets | ISP 3.4, DMA 3.8, AXI4-Lite 6.0, BIST 3.0 ns | in the constraints at the mean clock arrival, met | sign-off slack |
| port-register skew | 0.5 ns | 0.287 ns clk_core, 0.176 ns clk_fabric at slow; 0.20 and 0.12 ns at typical, 0.16 and 0.09 ns at fast | sign-off clocks |
| clock slew at typical | 150 ps | 51.6 ps | sign-off clocks |
| slew, capacitance, fanout | kit limits, fanout 8 | **301 fF** against 300 on `gen_lane[0].u_lane.u_vaccum.held_sum[14]_reg/Q` (open); slew and fanout met | sign-off electrical |
| clk_fabric balance (R6) | within 0.3 ns | -0.062 ns slow, +0.009 ns fast | `check_clocks.tcl` |
| SRAM clock lead (R5) | 0.8 to 1.1 ns at slow | 0.87 to 1.07 ns, no SRAM input hold miss | `check_clocks.tcl`, `check_sram_hold.tcl` |
| clock tree targets | register skew 0.6 ns, leaf span 120 um (60 um when that build ran), tree pins 300 ps (specification, Clock trees) | **0.707 ns** clk_core skew at slow, **4 leaves** over 60 um (worst 136.6 um, over 120 um too), **392 ps** on one tree pin (open) | `check_clocks.tcl` |
| outline | frozen 2019.90 x 1009.95 um (goal 2,039,000 to 2,041,000 um2) | 2,040,048 um2, 2:1, long edge north | sign-off goals, floorplan check |
| placed cells | about 31,000 planned; the synthesized netlist within 93,000 | 48,130 synthesized cells (buffers and ties aside), 69,167 placed; 74% of the core | sign-off size |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no net above Metal5, no TopMetal2 shape | sign-off routing, `check_gds_layers.py` |
| static IR drop | 3% per rail | 0.161% VDD, 0.161% VSS | sign-off ir |
| slice placement | within 8 um after routing | 1,142 registers (the BIST enables included), worst 4.98 um | `slice_report.py` |
| throughput | 2 pixels a cycle | 2.0 | sign-off goals (bench workload) |
| power | (recorded) | 42.6 mW on the workload, typical corner, 27.1 mW of it in the clock network | sign-off power |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 16 of 16 items; lines 100%, branches 98.6%; 26 of 30 and 19 of 20 | sign-off bench, coverage, mutants |
| gate-level simulation | every run, synthesized and final | pass | sign-off gatesim |
| equivalence | final to synthesized, and to the RTL | pass | sign-off equiv and rtl |
| clock-domain crossings | each reset enters a two-flop synchronizer; the settings, status and clear transfers between `clk_core` and `clk_fabric` are levels on related clocks with no synchronizer, timed as synchronous | pass, because the two clocks are declared as one source | sign-off crossings |
| DRC and LVS | kit decks, no waiver | DRC clean (862 rules), LVS clean | sign-off drc and lvs |
| scan | every chain shifts | 8 chains (1,107 to 1,108 and 639 to 640 flops) | `make scan-shift` |
| reset | no control output unknown after reset | pass | `make xprop` |
| hand-off views | read back by their consumers | pass; models with their derate commands within 5 ps of the block's derated port timing | `make views-check`, sign-off rebuilt |

Open items and their causes are in `signoff/pending`, `runs/release.rst` and `doc/release_notes.rst`. The timing figures rest on the kit's Liberty models of the SRAMs at each corner.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: data flow, arithmetic, tensors, memories, clocks and resets, floorplan, budgets |
| `doc/interface.rst` | ports, registers, ordering rules, resets and BIST, enough to verify from |
| `doc/design_review.rst` | the review findings, their fixes and the tests or runs that cover them |
| `doc/integration.rst` | placement, supplies, clocks, budgets, views and test for the chip team |
| `doc/release_notes.rst` | release 1.2 (pre-release), 1.1 and 1.0: commit, sign-off state, changes and the hand-off set |
| `runs/` | the table of runs and a record of each run that decided something |
| `tb/README.rst` | what each testbench run checks |

## Tools

The build needs the machine's installed tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not contain. Only its verdict SIGNOFF PASS counts as signed off.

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
