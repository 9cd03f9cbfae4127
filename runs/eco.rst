Post-route repair stage
=======================

Pompano-RSZ missed sign-off after the first route because nothing repaired the layout once real wires existed. The worst setup path (lane 1 normalizer, ``scale_high[5]_reg/Q`` to ``product_high[39]_reg/D``) ends in an ``xnor2_1`` that drives 0.26 pF after routing, hold failed on BIST and register-bus inputs at their pin registers, and 39 pins broke the slew limit and 11 the capacitance limit at the slow corner.

The stage
---------

``flow/eco.tcl`` runs between detailed routing and fill (``make eco``, and ``make final`` through it), reads ``5_2_route.odb`` and writes ``5_3_eco.odb``. In order:

#. Extraction with the kit's ``IHP_rcx_patterns.rules`` after the cut resistances that sign-off sets, in a separate openroad session, then the nominal SPEF is copied at 1.12 (slow) and 0.88 (fast) and read into each corner. Nets that the repair changes fall back to placement estimates.
#. The SDC is read after the parasitics, because its port budgets take the mean clock arrival at the moment it is read. Read before them, fast hold on the same SPEF came out 40 ps too good.
#. ``global_route -start_incremental``, ``repair_design -slew_margin 10 -cap_margin 10``, ``repair_timing -setup -setup_margin 0.05 -skip_buffering`` and ``repair_timing -hold -hold_margin 0.05`` with ``scan_en`` free, as at global route.
#. Every placed cell that was neither added nor resized is set LOCKED around ``detailed_placement`` and PLACED again after it.
#. ``odb::dbWire_destroy`` on each net whose pins, cells, places or orientations changed, ``global_route -end_incremental``, ``detailed_route``, then up to two rounds of ``repair_antennas`` and ``detailed_route``, and ``check_antennas``.
#. The database is written, extracted again in the same way, and ``reports/eco.rpt`` gets the before-and-after table.

Three traps were met on the way. ``extract_parasitics`` rewrites every wire in the session and drops the router's patches (92,292 ``RECT`` patches in the DEF before, 433 after), so extracting in the repair session would have spoiled the nets that are not rerouted. That is why it runs in a session of its own, as ``final.tcl`` also avoids by writing its views first. With buffering allowed, ``repair_timing -setup`` stopped at its first move with ``GRT-0703`` (no segment reaches the pin position), since it builds buffer trees from a global route that here is only loaded from the routed database. The setup repair therefore sizes, swaps pins and clones only. ``sta::max_fanout_violation_count`` crashes this release of openroad, so the limit counts are taken from ``report_check_types``.

The hold margin of 0.05 ns covers the 10 ps between this flow's extraction and sign-off's on the first route (-0.066 against -0.076 ns at fast) and the unrouted length of the new nets. The global-route stage had found 0.03 ns too little.

The fanout miss is on ``clkbuf_0_gen_lane[0].u_lane.u_ctrl.front_clk``, a clock buffer driving 32 loads. ``repair_design`` leaves clock nets alone, and it should, since a buffer there would change the tree's balance after the fact. It has to be fixed in the clock-tree stage, by a cluster size of 8 at that root.

What the repair did
-------------------

The tool's own lines:

.. code-block:: text

   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0035] Found 11 fanout violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0038] Inserted 33 buffers in 76 nets.
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.969 | -138.9 | -6.3 | 36 | gen_lane\[1\].u_lane.u_normalize.product_high\[39\]_reg/D
         56* |  1 |  9 |  0 |  0 | 10 | +0.0% | -0.231 | -128.7 | -0.2 | 36 | gen_lane\[1\].u_lane.u_normalize.product_high\[39\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
           0 |  0 |   0 |  0 | +0.0% | -0.066 | -0.258 | u_bist_if.select_pin[0]_reg/D
       final |  0 | 145 |  0 | +0.2% |  0.050 |  0.000 | gen_lane[1].u_lane.u_ctrl.line[3]_reg/SCD
   [INFO FLW-0821] Repair added 178 cells, resized 15 and removed 1.
   [INFO FLW-0823] Removed the wires of 240 changed nets.

The legalizer moved the 193 changed cells by 57.7 um at most.

Results
-------

The figures below are the stage's own, from ``reports/eco.rpt`` of ``make eco`` on the earlier build's ``5_2_route.odb``, both columns on extractions made as described above. Sign-off was not yet run on the result.

=========================== ========== ==========
figure                      before     after
=========================== ========== ==========
setup WNS slow (ns)         -0.969     -0.865
setup TNS slow (ns)         -6.335     -10.885
hold WNS fast (ns)          -0.066     +0.047
hold TNS fast (ns)          -0.258     0.000
slew violations             39         15
capacitance violations      11         11
fanout violations           12         3
cells added                            178
cells resized                          15
nets rerouted                          240
router violations                      0
antenna nets over                      0 after 2 rounds (18 diodes in the first)
run time                               40 min
=========================== ========== ==========

Hold closed. Setup, slew and capacitance did not, and the extracted result is far from what the repair saw in its own session (-0.231 ns at the end of setup repair, -0.865 ns after routing). The worst slew pin, ``_41518_/Y``, the ``xnor2_1`` of the worst path, still reads 3.24 ns after the stage.

What failed or went unchecked
-----------------------------

The first pass did not converge, and no second pass was run. The likely cause is in the parasitics the repair works on. Once a cell on a net is resized or buffered, its extracted parasitics are dropped and the net falls back to the placement estimate, which for these long nets around the macros is far too small. The repair then counts the net as fixed, while the router keeps or rebuilds the same long wire. This fits the ``xnor2_1`` net and the BIST pin nets, which read the same after the stage as before it. It was not checked net by net. The next pass should estimate changed nets from the incremental global route instead, and give the long nets a buffer near their load. The setup repair also ran without buffering, because with it ``repair_timing`` stopped on ``GRT-0703``.

The run took 40 minutes, three detailed routes in all, while other jobs shared the machine. The typical corner is not loaded by the flow. The clock-tree fanout miss, ``fanout22605/X`` (16 loads, a net with antenna diodes) and the port-skew and clock-slew misses are unchanged. ``make final`` and the sign-off run on its result had not finished when this record was written.
