Accumulator sums, band blockages and tree legalization
======================================================

The pre-release build of release 1.2 (d95647e, ``release.rst``) missed setup by 0.065 ns at slow on lane 1's accumulator (``read_data[18]`` to ``write_data[31]``) and the capacitance limit by 1 fF on ``gen_lane[0].u_lane.u_vaccum.held_sum[14]_reg/Q``. This record gives what was read on that build, the causes found, and the trials that decided the changes. Trials ran from the candidate's netlist and flow, 4 threads each, side by side; figures at placement are on placement estimates with ideal clocks, at the tree on placement estimates with propagated clocks, at global route on global-route parasitics, all at slow.

What the pre-release build showed
---------------------------------

*The sum.* At placement the path was a ripple-carry chain of about 30 gates (``nand2``, ``o21ai``, ``a21oi``, ``inv``), 4.5 ns of logic from clock-to-output to the last ``xnor2``, with 1.8 ns of slack on ideal clocks. Synthesis maps the whole design in one ABC run, and ABC holds every output of a run to one required time, the target or, where it cannot meet it, its own worst arrival; it then recovers area on every path up to that time. The run logged "Cannot meet the target required times (7500.00)" and an estimate of 8.9 ns for its worst path, so the 16-bit sums were recovered into ripple chains.

*The tree stage.* Between ``3_place.odb`` and ``4_cts.odb`` the chain's cells moved up to 116 um along their rows (``_47678_`` from x 1639 to 1756 um, 25 to 40 um at each of the tree stage's legalizations): the trees add about 180,000 um2 of buffers to 980,000 um2 of placed cells (58% to 70% of the free core), and the legalizer pushed logic cells in the full slice bands out of the buffers' way. 426 cells moved over 20 um at the tree step alone. The path's load capacitances rose from 3 to 12 fF at placement to 20 to 60 fF, and its logic delay from 4.5 to 6.3 ns at sign-off. Its launch registers (``read_data``, behind ``u_read_gate``) came 0.19 ns after the free mean and its capture registers (``write_data``, behind ``u_sum_gate``) 0.15 ns before it.

*The 301 fF output.* ``held_sum[14]_reg`` stood at y 737 um, above lane 0's column-sum SRAM (y 605 to 724 um), and its loads, the adder, below it at y 578 um. The half-perimeter was 244 um and the routed wire 1,109 um, round the SRAM's east end, since Metal1 to Metal4 are blocked over the macro and Metal5 runs east-west. Global route read 223 fF on it. 106 signal nets of that layout routed over twice their half-perimeter plus 150 um, most of them lane 0's accumulator outputs (``held_sum``, ``held_col``, ``sram_addr``, ``take_read``) and control. At placement, 168 nets had pins both above and below a column-sum SRAM within its width: the placer had put lane 0's input scaler (342 cells), half its accumulator (271 cells) and 510 cells of its control above that SRAM, reading the nets to the SRAM's pins as straight wires.

Trials at placement
-------------------

Accumulator figures are the worst setup slack over each lane's 48 ``write_data`` endpoints. "SRAM-crossing nets" counts signal nets with pins both above and below a column-sum SRAM within its width.

================ ========================================================= ============ ============ ========== ==============
trial            change                                                    lane 0 (ns)  lane 1 (ns)  WNS (ns)   SRAM-crossing
================ ========================================================= ============ ============ ========== ==============
pre-release      (d95647e)                                                 +1.408       +1.699       +0.092     168
T1               unit-by-unit mapping (four units)                         +3.070       +2.850       +0.145     161
T2               T1, accumulator cells above the SRAM moved below it       +0.061       +2.855       +0.061     272
T3               T2, one site of padding on every cell until the tree      -0.693       +2.843       -0.693     372
T4a              T1, band above each column-sum SRAM closed to placement   +2.883       +3.057       +0.140     56
T4b              T1, band above lane 0's SRAM only                         +2.971       +2.803       +0.320     95
T7               T4a, packer mapped as a unit too                          +3.023       +3.047       +0.033     68
================ ========================================================= ============ ============ ========== ==============

T1 mapped the accumulator's cone in 2,219 ps of ABC's estimate (both interpolators 2,972 and 3,237 ps, the normalizer 2,869 ps, the rest of the design 4,760 ps), against 8,883 ps for the single run. The synthesized standard-cell area rose from 768,907 to 814,558 um2 (+5.9%), and the cell count from 48,134 to 55,197.

T2 moved the cells but not their other connections: the moved adder cells' wires to the scaler and control above the SRAM crossed it instead, and the count rose. T3 added padding to leave room for the tree: the tree's legalization moved more cells, not fewer (1,637 over 20 um against 705 for T1), since the freed single sites are too narrow for a buffer. Both were dropped.

T4a closed the band above each column-sum SRAM to global placement, as the band under the row buffers already was. Lane 0's scaler and control moved east of the SRAM, and no lane unit kept a net across an SRAM; the 56 left are single gates of the top level. T4b, lane 0 only, let lane 1's accumulator and scaler move above its own SRAM (28 and 8 crossing nets). T4a looked best at placement and went into the first candidate (c87a3b0), but it failed at the tree (next section) and was reverted (2e20df4).

In T4a the ten worst register-to-register paths at placement were all lane 1's packer count paths (``fill[1]`` to ``remaining[*]``), 6.25 to 6.31 ns of logic and +0.14 to +0.20 ns of slack. The packer had been mapped in the rest of the design's run, recovered up to that run's 4,760 ps; mapped as a unit (T7) its cone took 3,200 ps of ABC's estimate, and none of its paths stayed among the ten worst.

Trials at the tree and at global route
--------------------------------------

T1 was carried through the tree stage and global route with the tree flow of d95647e; the pre-release build's own figures at the same stages are given beside it.

======================================= ================== ==================
figure                                  pre-release        T1
======================================= ================== ==================
accumulator lane 0, tree                +0.313 ns          +0.844 ns
accumulator lane 1, tree                -0.516 ns          +0.684 ns
design setup WNS / TNS, tree            -0.516 / -1.195 ns -0.052 / -0.090 ns
hold WNS fast, tree                     +0.039 ns          +0.015 ns
accumulator lane 0, global route        -0.051 ns          +0.606 ns
accumulator lane 1, global route        -0.156 ns          +0.218 ns
design setup WNS / TNS, global route    -0.156 / -0.650 ns -0.105 / -0.124 ns
cells moved over 20 / 50 um by the tree 1,585 / 353        2,753 / 684
======================================= ================== ==================

"Moved by the tree" counts cells that moved between ``3_place.odb`` and ``4_3_balance.odb``.

The worst paths of T1 at the tree and at global route are lane 0's horizontal interpolator position registers (``position[19]``), launched by ``u_vinterp.vert_line[0]``, whose net is buffered into a tree of five ``buf_1`` levels (about 2 ns) before the position arithmetic: 6.1 ns of logic at placement. The accumulator lost about 2.2 ns between placement and the tree, in cell displacement and in the clock offsets of its launch and capture registers.

Two trials locked cells during the tree stage's legalizations, so that the buffers would take the nearest free sites instead of pushing logic along the rows. With every placed cell locked (first form of T5) the legalizer failed on 500 of the builder's buffers (DPL-0036): a ``buf_16`` needs 25 free sites in a row, and the free sites of a 60% row come in short runs. With only the cells of the paths within 1.0 ns of their requirement at placement locked (1,060 cells on T1's placement, T5; 798 on T4a's, T6), the tree step moved as many cells as without locking (715 over 20 um in T5 against 705 in T1). T5 was stopped before its tree stage ended, and T6's collapse at the tree came from its placement (next section), so the locking was not judged at the tree on its own; it was dropped, and the displacement stays an open cause.

The band blockage at the tree
-----------------------------

The first candidate build (f95d093, T7's synthesis and placement, bit for bit the same ``3_place.odb``) was stopped in global route. With the bands above both column-sum SRAMs closed, both packers and lane 0's scaler and control had crowded into the centre north of the die, where global placement raised its target density to 0.906. The tree stage could not legalize its buffers there: its first step moved 10,693 cells over 20 um and 4,837 over 50 um (705 and 85 for T1), 22,224 over 20 um by the balanced tree, and setup at the tree was -9.046 ns with a TNS of -1,463 ns; hold at fast was +0.015 ns. T6, the same placement with critical cells locked, had shown the same collapse (-6.128 ns), which had been read as the locking's. The bands were reverted, and the crossings of lane 0's column-sum SRAM stand: their loaded register outputs are left to the targeted repair pass, which now upsizes every register over 90% of its limit.

The candidate
-------------

The pre-release candidate is 2e20df4: unit-by-unit mapping of five units (T7's synthesis) without the band blockage. Its build (``release.rst``) gave, from its own databases at the stages before routing (``acc`` = worst setup over each lane's 48 accumulator endpoints):

============================== =============== =============== ===================== ==========
stage                          acc lane 0 (ns) acc lane 1 (ns) design WNS / TNS (ns) hold (ns)
============================== =============== =============== ===================== ==========
placement (ideal clocks)       +2.769          +3.170          +0.753 / 0            
tree                           +1.416          +1.325          -0.455 / -0.646       +0.029
global route                   +0.563          +0.630          -0.004 / -0.004       -0.048
============================== =============== =============== ===================== ==========

Hold at global route is before the routed stages' hold repair. The tree's worst path is lane 0's data clock gate enable (``rows_left[0]`` to ``u_data_gate``), 0.46 ns short before the global-route repair. 171 nets crossed a column-sum SRAM at placement (47 of them lane 0's accumulator). The tree stage took 3,733 buffers after the builder (3,711 in the pre-release build of d95647e).

The ten worst register-to-register paths of the placed candidate (``flow/path_table.tcl`` on ``3_place.odb``, ideal clocks; wire delay is the net arcs only, a wire's load shows in its driver's delay). No path has over 6.0 ns of logic; the deepest, lane 1's horizontal position from ``vert_line[0]``, has 5.6 ns, of which the buffer tree of ``vert_line[0]`` (99 loads behind 17 buffers) takes about 2 ns::

     slack    logic     wire  unit                           startpoint -> endpoint
     0.753    5.599    0.038  gen_lane[1].u_lane.u_hinterp   u_vinterp.vert_line[0]_reg/Q -> u_hinterp.position[11]_reg/D
     0.774    5.573    0.036  gen_lane[1].u_lane.u_hinterp   u_vinterp.vert_line[0]_reg/Q -> u_hinterp.position[5]_reg/D
     0.779    5.600    0.036  gen_lane[1].u_lane.u_hinterp   u_vinterp.vert_line[0]_reg/Q -> u_hinterp.position[15]_reg/D
     0.784    5.081    0.121  gen_lane[1].u_lane.u_normalize u_normalize.scale_low[7]_reg/Q -> u_normalize.product_low[59]_reg/D
     0.795    5.546    0.036  gen_lane[1].u_lane.u_hinterp   u_vinterp.vert_line[0]_reg/Q -> u_hinterp.position[4]_reg/D
     0.801    5.517    0.038  gen_lane[1].u_lane.u_hinterp   u_vinterp.vert_line[0]_reg/Q -> u_hinterp.position[8]_reg/D
     0.813    5.377    0.048  gen_lane[0].u_lane.u_hinterp   u_hinterp.weight_q[0]_reg/Q -> u_hinterp.pix_data[15]_reg/D
     0.820    5.343    0.051  gen_lane[0].u_lane.u_hinterp   u_hinterp.weight_q[0]_reg/Q -> u_hinterp.pix_data[23]_reg/D
     0.822    5.377    0.367  gen_lane[1].u_lane.u_ctrl     u_bist_if.pin_en_reg/Q -> u_ctrl.row_active_reg/D
     0.827    5.043    0.121  gen_lane[1].u_lane.u_normalize u_normalize.scale_low[7]_reg/Q -> u_normalize.product_low[58]_reg/D

Names after the unit are shortened to the lane's unit path. At global route the ten worst are the packers' entry clock-gate enables (``fill[1]`` and ``count[1]`` to ``gen_entry[*].u_entry_gate``, -0.004 to +0.056 ns), both lanes' data clock-gate enables from ``rows_left[0]``, lane 0's BIST token timer, and one vertical interpolator path (+0.057 ns), 5.0 to 5.9 ns of logic. ``make stage-reports`` writes all three tables.

Two items of this work were not done. The accumulator's select (``take_stored`` and ``take_read``, 48 loads each) is still buffered by placement's repair into ``buf_1`` chains of about 1.4 ns; with the sums mapped for delay the path has the slack above and the select was left as it is. The launch and capture offsets were measured (``clock_trees.rst``) but the tree does not balance the gated branches against each other beyond the gate means.
