Floorplan: each lane on its SRAMs' pin side
============================================

The second pre-release build of release 1.2 (2e20df4, ``release.rst``) had lane 0's input scaler, half its accumulator and about 510 cells of its control above lane 0's column-sum SRAM, whose pins face south (design review C14). Nets from that logic to the SRAM's pins and to the rest of the lane route round the SRAM's east end, since Metal1 to Metal4 are blocked over the macro and Metal5 runs east-west. This record gives the trials that chose the floorplan rules of the specification's Floorplan section, with the crossing counts by unit.

How the trials ran
------------------

Each trial is a clean checkout at 4d6437e with the change applied, from 2e20df4's netlist (synthesis is unchanged since then), placed with ``make build/pompano_rsz/3_place.odb`` at 4 threads, side by side. ``flow/crossings.py`` counts signal nets with pins both north and south of an SRAM within its x span, scan data pins aside. It calls a net a channel bus when its units are the prescaler and the accumulator (the column sums), the normalizer and the packer (the normalized pixel), or include the BIST interface; lane logic when it joins the accumulator, control, an interpolator or the normalizer otherwise; and counts chain hops and the scan enable tree apart. ABC's gates take the unit of the nearest named cell that they feed. The accumulator figures are the worst setup slack at slow over each lane's 48 ``write_data`` endpoints, and WNS the worst setup slack, both on placement estimates with ideal clocks.

=========== ================================================================ ============ =========== =========== ========== ============
trial       change                                                           lane logic   lane 0 acc  lane 1 acc  WNS (ns)   SRAM y (um)
                                                                             crossing     (ns)        (ns)
=========== ================================================================ ============ =========== =========== ========== ============
base        none (the flow of 2e20df4)                                       99           +2.769      +3.170      +0.753     619.92
F1          lane control counted with the middle band for the band heights   89           +2.966      +3.014      +0.137     661.50
F2          F1, and the prescaler with the middle band                       65           +2.835      +2.959      +0.390     687.96
F3          the accumulator's arriving and held sums placed in the slices    40           +3.015      +2.883      +0.167     619.92
F4          F1 and F3                                                        30           +2.820      +3.085      +0.431     661.50
F5          F4, and the SRAM address and enable registers held at their pins 14           +3.012      +2.987      +0.331     661.50
F6          F5, and the accumulator's index and line registers in the slices 27           +2.712      +2.710      +0.422     661.50
=========== ================================================================ ============ =========== =========== ========== ============

F3 to F6 also carry the new scan enable tree (``flow/repair.tcl``), which does not change global placement; F5's figures are from its run with ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` above them (the committed tree has ``sg13g2_buf_2`` and ``sg13g2_buf_4``). SRAM y is the column-sum SRAMs' lower edge, which F1 moves up because the band heights follow the cell areas.

F5 is the floorplan taken. It has the fewest crossing nets of lane logic, and no worse accumulator slack than the base. F6 moved lane 0's control across the SRAM instead (10 nets of ``line`` from control to the prescaler and 7 of control alone), so the index and line registers stay with the placer.

Where the logic went
--------------------

Lane 0 in the base placement (left half of the picture): the accumulator (red) sat in two parts, its arriving and held registers above the column-sum SRAM next to the prescaler (green) and its read and write slices below. In F5 the accumulator is below the SRAM. Lane control (blue) keeps its stream side (``front``, ``lane_data``) next to the prescaler in the north band, where the broadcast bus arrives. The pictures are written by ``flow/unit_map.py`` from each trial's ``3_place.odb`` (``make stage-reports`` writes the same picture of a build); the colours are in that script.

.. image:: floorplan_units_2e20df4.png
   :alt: base placement by unit

.. image:: floorplan_units_f5.png
   :alt: F5 placement by unit

Crossings left in F5
--------------------

From ``crossings_place.rpt`` of the F5 trial:

===== ============= ======================= =====================================================================
nets  kind          SRAM                    units (example)
===== ============= ======================= =====================================================================
9     lane logic    lane 0 column sums      accumulator (``u_vaccum.arrival_line[2]``)
2     lane logic    lane 0 column sums      control, prescaler, port logic (``front[72]``)
3     lane logic    lane 0 column sums      one each: prescaler, row buffer and accumulator; control and register file; control of both lanes and lane 1's prescaler
49    other         lane 0 column sums      register file only (``_25254_``)
1     other         lane 1 column sums      output arbiter
153   channel bus   all                     BIST bus, column sums, normalized pixel
6     scan chain    all                     chain hops
13    scan enable   all                     the scan enable tree
===== ============= ======================= =====================================================================

Open:

- The accumulator's line index (``arrival_line``) still crosses on 9 nets: its registers stay by the prescaler, which drives them. Placing them in the slices (F6) moved control across instead.
- The register file straddles lane 0's column-sum SRAM on 49 nets (50 in the base). Its AXI4-Lite pins are on the west edge above that SRAM (y 789 to 997 um), and part of it sits below the SRAM, beside the lanes' settings banks. These nets run on the 15 ns fabric clock, but they count toward the detour figure after routing, and no rule keeps the register file on one side yet.
- The tree trials that take F5 further are in ``clock_trees.rst``.
