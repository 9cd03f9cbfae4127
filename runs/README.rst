Runs
====

Each row is one run of the flow that decided something. CI (``.ci/run`` on a clean checkout, with an empty HOME) took 22 min on 6586c07 beside a candidate build and two trials, 19 min 56 s on 3bae2b5 when run alone, 21 min 16 s on 9df5824 with a clock tree stage running beside it, 19 min 35 s on 088eb90 beside a repair stage, and 23 min 23 s and 23 min 45 s on f95d093 and 2e20df4 beside full builds; ``make regfile-latency`` takes about 50 s of it when run alone. ``make test`` runs the flow through global placement, so the floorplan changes of 4a05a7f are in it; the RTL change of f2f5fce is in it, and the commits after 6586c07 change no file that it runs. Slack is at the slow corner (setup) and the fast corner (hold), with the flow's own parasitics up to global route and extracted ones after it. Overflow is the global route's total, DRC the detailed router's count, and area the standard-cell area with the placement utilization over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 10 8 8 16

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - sizing (``sizing.rst``)
     - 2d6af4a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 763,030 um2 at two lanes
   * - channels (``channels.rst``)
     - f7381d9
     - global route after floorplan
     - 
     - 
     - 
     - 239, 0 in channels
     - 
     - 
   * - first placement
     - f7381d9
     - placed and repaired
     - 0.000
     - 0.000
     - -0.253 (ideal clocks)
     - 
     - 
     - 60,867 cells, 64%
   * - first full pass (``first_pass.rst``, ``placement.rst``), placement
     - 408b61b
     - placed and repaired
     - -0.046
     - -0.052
     - -0.252 (ideal clocks)
     - 
     - 
     - 60,687 cells
   * - first full pass, clock tree
     - 408b61b
     - clock tree and repair
     - -0.228
     - -0.445
     - +0.038
     - 
     - 
     - 
   * - first full pass, global route
     - 408b61b
     - global route, repair, antennas
     - -0.391
     - -3.953
     - +0.017
     - 0
     - 
     - 
   * - first full pass, routed
     - 408b61b
     - detailed route, fill, GDS, sign-off
     - -0.969
     - -6.335
     - -0.076
     - 0
     - 0
     - 1,105,211 um2, 70.3%, 65,152 cells
   * - parasitic fit (``rc_fit.rst``)
     - b6e82a7
     - estimates of the first pass's databases against its extraction
     - -1.074 (was -0.391)
     - -30.321
     - 
     - 
     - 
     - routed -0.969 ns
   * - post-route repair trial (``eco.rst``)
     - 332dbd6
     - repair stage on the first pass's routed database
     - -0.865
     - -10.885
     - +0.047
     - 
     - 0
     - 178 cells added
   * - normalizer placement trial (``normalizer.rst``)
     - 818a137
     - global route on the first pass's netlist
     - +0.001 (before hold repair)
     - 
     - 
     - 
     - 
     - 48 cells under the row buffers (was 779)
   * - clock-tree trials (``clock_trees.rst``)
     - 818a137 (the trial's split is not in it)
     - clock tree; global route stopped on congestion
     - -0.353
     - -0.844
     - +0.080
     - 
     - 
     - 
   * - integration build, placement
     - 818a137
     - placed and repaired
     - 0.000
     - 0.000
     - -0.282 (ideal clocks)
     - 
     - 
     - 60,874 cells
   * - integration build, clock tree
     - 818a137
     - clock tree and repair
     - +0.007
     - 0.000
     - +0.040
     - 
     - 
     - 1,113 hold buffers
   * - integration build, global route
     - 818a137
     - global route, repair, antennas
     - -0.033
     - -0.103
     - -0.209 (no hold repair)
     - 0
     - 
     - 
   * - second repair pass trial (``eco2.rst``)
     - 43d1fd5
     - second repair pass on the release build's first-pass database
     - +0.120
     - 0.000
     - +0.018
     - 
     - 0
     - 4 cells added, 16 resized
   * - release build, run A (``release.rst``)
     - 81cb5d5
     - first repair pass, fill, GDS, whole sign-off (OPEN)
     - -0.208
     - -0.208
     - +0.017
     - 0
     - 0
     - 47,900 synthesized cells, 1.40 mm2, 71%
   * - release build, run E (``release.rst``)
     - b8c0301
     - second repair pass, fill, GDS, whole sign-off (OPEN)
     - +0.132
     - 0.000
     - +0.018
     - 0
     - 0
     - 47,900 synthesized cells, 1.40 mm2, 71%
   * - clock-tree trial F4 (``clock_trees.rst``)
     - 21b989f
     - clock trees and repair
     - -0.316
     - -0.730
     - +0.039
     - 
     - 
     - 883 hold buffers at the tree
   * - release 1.1 pre-release, clock tree (``release.rst``)
     - 21b989f
     - clock trees and repair
     - +0.008
     - 0.000
     - +0.031
     - 
     - 
     - 762 hold buffers at the tree
   * - release 1.1 pre-release, global route
     - 21b989f
     - global route and repair
     - -0.113
     - -0.340
     - -0.129
     - 0
     - 
     - 
   * - release 1.1 pre-release, sign-off
     - d3582ee
     - two repair passes, fill, GDS, whole sign-off (FAIL)
     - -0.023
     - -0.023
     - +0.038
     - 0
     - 0
     - 48,007 synthesized cells, 1.41 mm2, 72%
   * - release 1.1, run A (``release.rst``)
     - d3582ee
     - clean build, two repair passes, fill, GDS, whole sign-off (FAIL)
     - -0.023
     - -0.023
     - +0.038
     - 0
     - 0
     - 48,007 synthesized cells, 1.41 mm2, 72%
   * - release 1.1, run B (``release.rst``)
     - ece5f36
     - stopped in detailed routing (session time)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - clock tree trial T0, flow of release 1.1 (``clock_trees.rst``)
     - d1dda9e
     - global route and repair
     - -0.892
     - -0.967
     - -0.092
     - 0
     - 
     - 1,034 hold buffers at the tree
   * - clock tree trial T5, taken (``clock_trees.rst``)
     - d95647e (leaf groups at 55 um)
     - global route and repair
     - -0.225
     - -0.906
     - -0.104
     - 0
     - 
     - 74% after the tree, 1,061 hold buffers at the tree
   * - release 1.2 pre-release, global route (``release.rst``)
     - d95647e
     - global route and repair
     - -0.156
     - -0.650
     - -0.052
     - 0
     - 
     - 74% after the tree, 1,062 hold buffers at the tree
   * - release 1.2 pre-release, sign-off (``release.rst``)
     - d95647e
     - clean build, two repair passes, fill, GDS, whole sign-off (FAIL)
     - -0.065
     - -0.065
     - +0.033
     - 0
     - 0
     - 48,130 synthesized cells, 69,167 placed, 74%
   * - accumulator trial T1, unit-by-unit mapping (``accumulator.rst``), placement
     - d95647e with the new synthesis
     - placed and repaired
     - +0.145
     - 0.000
     - 
     - 
     - 
     - 814,558 um2 synthesized (+5.9%), 67,900 placed cells, 61%
   * - accumulator trial T1, global route (``accumulator.rst``)
     - d95647e with the new synthesis
     - global route and repair
     - -0.105
     - -0.124
     - -0.129
     - 0
     - 
     - accumulators +0.606 / +0.218 ns
   * - first candidate, band blockage (``accumulator.rst``)
     - f95d093
     - tree (stopped in global route)
     - -9.046
     - -1,463
     - +0.015
     - 
     - 
     - 10,693 cells moved over 20 um at the tree step
   * - release 1.2 candidate, global route (``accumulator.rst``, ``release.rst``)
     - 2e20df4
     - global route and repair
     - -0.004
     - -0.004
     - -0.048
     - 0
     - 
     - accumulators +0.563 / +0.630 ns, 1,094 hold buffers at the tree
   * - release 1.2 second pre-release (``release.rst``)
     - 2e20df4
     - clean build, stopped in repair pass 2 (DPL-0036)
     - -0.178
     - -0.914
     - +0.035
     - 0
     - 0
     - 55,249 synthesized cells; figures after repair pass 1
   * - second pass run again with the legalization fix (``release.rst``), not a clean build
     - 1184a8e on the routed database of 2e20df4
     - repair pass 2 (did not converge)
     - -0.334
     - -1.850
     - +0.002
     - 
     - 0
     - 36 violations after the pass, 24 before
   * - floorplan trial F5 (``floorplan.rst``)
     - 4a05a7f's floorplan, 2e20df4's netlist
     - placed and repaired
     - +0.331
     - 0.000
     - 
     - 
     - 
     - 14 nets of lane logic across an SRAM (99 with 2e20df4's floorplan); accumulators +3.012 / +2.987 ns
   * - tree trial TR8 (``clock_trees.rst``), tree
     - 9029217's tree flow on F5
     - tree and repair
     - -0.621
     - -2.309
     - +0.037
     - 
     - 
     - 3,445 tree cells, 80,115 um2; 766 cells moved over 20 um; 959 hold buffers
   * - tree trial TR8, global route
     - 9029217's tree flow on F5
     - global route and repair
     - +0.000
     - 0.000
     - -0.053
     - 0
     - 
     - accumulators +2.459 / +2.414 ns; clk_core skew 0.717 ns at slow
   * - committed flow to global route (``clock_trees.rst``)
     - 9029217, 2e20df4's netlist
     - global route and repair
     - -0.018
     - -0.052
     - -0.062
     - 0
     - 
     - accumulators +2.081 / +2.482 ns; 3,469 tree cells, 80,552 um2; 670 cells moved over 20 um; clk_core skew 0.586 ns
   * - tree trial TR11, one drive buffer under rebuilt gates (``clock_trees.rst``)
     - 2610812, from the tree database of the run of 9029217
     - global route and repair
     - -0.007
     - -0.007
     - -0.015
     - 0
     - 
     - accumulators +2.339 / +2.531 ns; 3,364 tree cells, 79,128 um2; 491 cells moved over 20 um; clk_core skew 0.536 ns
   * - high-fanout trees, all 233 nets over 24 pins (``placement.rst``)
     - trial, on TR11's placed database
     - placement repair
     - +0.02
     - 0.000
     - 
     - 
     - 
     - 2,498 buffers in place of 2,227
   * - high-fanout trees, nets over 24 pins and 6 levels (``placement.rst``)
     - cfb6605's rule, on TR11's placed database
     - placement repair
     - +0.33
     - 0.000
     - 
     - 
     - 
     - 10 nets, 511 buffers in place of 554
   * - tree trial TR12, repair margins (``clock_trees.rst``)
     - TR11 with margins of 0.2 ns
     - global route and repair
     - +0.155
     - 0.000
     - -0.016
     - 0
     - 
     - 491 cells moved over 20 um; 915 hold cells
   * - trial N2, packer entry gates on room (``clock_trees.rst``)
     - RTL of f2f5fce without its data-gate change
     - global route and repair
     - +0.146
     - 0.000
     - -0.083
     - 0
     - 
     - lane 0's SRAM clocks not moved; 744 cells moved over 20 um; 1,317 hold cells
   * - trial N5, SRAM clock move fallback (``clock_trees.rst``)
     - f2f5fce's RTL, 6586c07's flow with a tree margin of 0.2 ns
     - global route and repair
     - +0.102
     - 0.000
     - +0.002
     - 0
     - 
     - 3,419 tree cells, 78,549 um2; 478 cells moved over 20 um; 829 hold cells
   * - trial N7, early leaves on the global route (``clock_trees.rst``)
     - 68ee16e, from N6's tree database
     - global route and repair
     - +0.192
     - 0.000
     - +0.001
     - 0
     - 
     - accumulators +2.341 / +2.600 ns; clk_core skew 0.614 ns; 478 cells moved over 20 um; 829 hold cells
   * - fourth pre-release build (``release.rst``)
     - f2c47d7
     - detailed route, two repair passes, fill, GDS, sign-off
     - +0.271
     - 0.000
     - +0.030
     - 0
     - 0
     - 72,515 placed cells, 72%; SIGNOFF FAIL on its checkout's views and pending rows only
   * - fifth pre-release build (``release.rst``)
     - 295de16
     - detailed route, two repair passes, fill, GDS, sign-off
     - +0.314
     - 0.000
     - +0.038
     - 0
     - 0
     - 71,840 placed cells, 71%; its own sign-off failed on its checkout's views only; SIGNOFF PASS of 1725bf8, and with ``--release`` of 5f3cd9c, on this layout
   * - sixth pre-release build (``release.rst``)
     - d8fb332
     - detailed route, two repair passes, fill, GDS, sign-off
     - +0.534
     - 0.000
     - +0.050
     - 0
     - 0
     - 71,755 placed cells, 71%; its own sign-off failed on its checkout's views and on mutants with d8fb332's bench; SIGNOFF PASS of 70da866 on this layout
   * - clean build of 7f9f335, and the new repair passes on its route (``diode_fanout.rst``)
     - 7f9f335
     - two repair passes, fill, GDS; sign-off stopped in DRC
     - +0.139
     - 0.000
     - +0.050
     - 0
     - 2 shorts
     - Metal4 shorts to VDD at lane 0's column-sum SRAM edge; a reset net's diode split by the old first pass
