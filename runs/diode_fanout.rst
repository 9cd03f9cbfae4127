Repair passes: antenna diodes on a reset net
============================================

Build
-----

A clean ``make signoff`` of 7f9f335 in a fresh clone with an empty build folder, at 8 threads, on a 15-core 2.0 GHz machine (logs in its build folder, not committed). Placement and the tree stage gave the sixth build's figures (hold -0.277 ns ideal at placement; +0.401/+0.036 ns and 751 hold cells at the tree). Detailed routing took 79 min and ended with 2 shorts, where the sixth build had none: ``gen_lane[0].u_lane.hcol_sum[23]`` against ``VDD`` on Metal4 at (273.02, 780.22) um, the top edge of lane 0's column-sum SRAM. Both repair passes' routing kept them (router violations 4 after pass 1, 2 after pass 2). The run was stopped in the sign-off command's DRC; no sign-off verdict was reached.

Fanout of diodes
----------------

``place19459`` (``sg13g2_buf_1``) drives eight reset pins of lane 0 (``u_vaccum.take_stored_reg`` and six other ``u_vaccum`` registers, and ``u_hscale.col_valid_reg``) and ``ANTENNA_32``, a diode from the global route's antenna repair: fanout 9 to the tool, 8 to sign-off and to the passes' own count. ``repair_design`` in pass 1 put ``fanout28666`` (``sg13g2_buf_1``) between them, sized on the placement estimate. On pass 1's extraction it drives the eight pins at 0.20 pF in 1.16 ns (``reports/eco_setup.rpt``, recovery at ``u_hscale.col_valid_reg`` +0.95 ns), and its net took a diode of its own (``ANTENNA_159``), so it was again fanout 9 to the tool. Pass 1 added 138 cells. Pass 2 of that flow converged on this build (2 violations before, 0 after, setup +0.142 ns); a second split of that net on a slower route would miss recovery.

The flow now holds such nets out of ``repair_design`` (``runs/eco_stage.rst``, section Antenna diodes and settling rounds).

Passes of the new flow on the same routed database
--------------------------------------------------

``flow/eco.tcl`` and ``flow/eco2.tcl`` of the working tree with the change, run at 8 threads on a copy of this build's ``5_2_route.odb`` beside the build's own passes:

=========================== ============ ============ ============ ============
figure                      pass 1       pass 1       pass 2       pass 2
                            old flow     new flow     old flow     new flow
=========================== ============ ============ ============ ============
nets held (FLW-0869)                     1                         2
cells added                 138          137          12           11
violations before, after    17, 2        17, 2        2, 0         2, 0
setup WNS slow after (ns)   +0.015       +0.017       +0.142       +0.139
hold WNS fast after (ns)    +0.042       +0.043       +0.050       +0.050
router violations           4            4            2            2
=========================== ============ ============ ============ ============

Neither pass 2 needed a settling round. The settling round was run once on its own, at 4 threads, on the same ``5_2_route.odb`` with its 17 violations (a test script, not committed): it added 133 cells (hold), upsized the drivers of the two limit violators, routed again with one antenna round and left 0 violations, setup +0.023 ns and hold +0.043 ns on its extraction. That showed the second incremental global route in one session works.

Not run
-------

Fill, views and sign-off of the new flow's database; a clean ``make signoff`` of the commit with the change. The Metal4 shorts at the SRAM edge are open and have no fix in the flow.
