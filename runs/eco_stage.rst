Post-route repair passes
========================

Both post-route repair stages now run one pass. The code lives in ``flow/eco_common.tcl``, and each stage sets its own parameters. ``flow/eco.tcl`` is pass one (``5_2_route.odb`` to ``5_3_eco.odb``), and ``flow/eco2.tcl`` is pass two and the last (``5_3_eco.odb`` to ``5_4_eco.odb``). The second pass no longer names any cell or net. It repairs what the extraction of its input shows, so a new clock tree or placement does not break it.

Cause
-----

The hand pass described in "Second post-route repair" edited named cells of one layout. The misses it fixed were left by pass one because ``repair_design`` checks the extracted load but places buffers on the placement estimate. On the release ``5_3_eco.odb`` the estimate gives the ``o21ai_1`` net ``_27194_`` 0.043 pF, where the extraction gives 0.225 pF. The ``sdfrbpq_1`` outputs read 0.05 pF against 0.30 to 0.33 pF. On that database ``repair_design -slew_margin 10 -cap_margin 10`` reports 1 slew and 28 capacitance violations, then inserts and resizes nothing. A larger margin cannot help, because the buffer walk never sees the load.

Fix
---

Pass two runs the same tool repair as pass one and adds two steps, both driven by the violations it reads.

#. Every register of a master that has a capacitance violator, and whose output load is over 90% of the limit, takes the next drive strength through ``replace_cell`` (``sdfrbpq_2`` allows 0.6 pF). If no stronger variant exists, or if the query matches nothing, the stage stops. After the swap all nets are estimated again and the extraction is read over them, because otherwise the next repair command stops with ``EST-0104``.
#. Each remaining slew or capacitance violator gets the resizer's single-net repair (``rsz::repair_net_cmd``). Its wire length limit comes from the extraction: the distance to the farthest load × 0.8 × limit / value. The tool chooses the buffer and where it goes.

Setup repair (sizing, pin swaps and cloning, with a margin of 0.1 ns) and then hold repair follow, so the hold repair sees the faster drivers.

A pass counts its violations on its own extraction with the sign-off rules, once on its input and once on the database it wrote. The count is the number of setup endpoints below zero slack at slow, hold endpoints below zero at fast, and pins over the slew, capacitance and fanout limits. A pass converges when the count after it is lower than before it, or when both are zero. A pass that does not converge stops with ``FLW-0860``, naming each remaining violation and its likely cause, and lists all of them in ``reports/<prefix>_remaining.rpt``. Its database stays as ``<output>_unchecked.odb``, so make never receives a stage output that only looks repaired. What the last pass leaves is listed the same way with a warning (``FLW-0865``), and its database is written, so that sign-off judges the remaining misses and the release can still be made from the best routed database. The run below was made while the last pass still had to end at zero. ``ECO_PASS_LIMIT`` (default 2) caps the passes.

Pass two on the release database
--------------------------------

Pass two was run on the release ``5_3_eco.odb``. It exited with code 1, and these are the lines from ``logs/5_4_eco_run1.log``:

.. code-block:: text

   [INFO FLW-0853] 28 sg13g2_sdfrbpq_1 registers loaded over 90% of their limit take sg13g2_sdfrbpq_2.
   [INFO FLW-0854] _27194_: slew 3.33 over 2.51, repair_net at 118 um added 1 buffers.
          0* | ... |   -0.208 | ... | gen_lane\[0\].u_lane.u_rowbuf.u_row_buffer.u_macro/A_MEN
       final | ... |    0.159 | ... | u_regfile.s_axil_rdata\[9\]_reg/D
   [INFO FLW-0821] Repair added 12 cells, resized 29 and removed 0.
   [INFO GRT-0015] Inserted 18 diodes.
   [ERROR FLW-0860] Repair pass 2 did not converge: 1 violations remain after the last pass (13 before it).
     fanout gen_lane[0].u_lane.u_ctrl.applied[119]_reg/Q 11 (limit 8): driver ... (sg13g2_sdfrbpq_2) ...

The table is taken from ``reports/eco2_run1/eco2.rpt``, and both columns come from the stage's own extractions.

=========================== ========== ==========
figure                      before     after
=========================== ========== ==========
setup WNS slow (ns)         -0.208     +0.173
setup TNS slow (ns)         -0.208     0.000
hold WNS fast (ns)          +0.017     +0.018
setup endpoints failing     1          0
slew violations (pins)      3          0
capacitance violations      8          0
fanout violations           0          1
violations in all           12         1
cells added                            12 (1 buffer, 11 delay cells)
cells resized                          29
nets rerouted                          145
router violations                      0
antenna rounds                         2 (22 diodes), 0 nets over
run time                               36 min
=========================== ========== ==========

The report itself prints 2 setup endpoints and 13 in all. The run counted each endpoint twice, a bug that was fixed after it, and a later run on the same input logged ``Pass 2 input has 12 violations``.

``repair_timing`` sized ``_74377_`` from ``inv_1`` to ``inv_2``, and the A_MEN path reads +0.415 ns after routing (a query on ``5_4_eco_run1_unchecked.odb`` with that run's extraction). The hand pass reached +0.132 ns with ``inv_4`` and ``buf_4``. On this layout the path therefore did not need the placement fix. The pass still failed, on a violation of its own making. The upsized ``applied[119]_reg`` was rerouted, and ``repair_antennas`` placed 8 diodes on its 3-load output, which counts as fanout 11.

Pass one on the release route
-----------------------------

The refactored ``flow/eco.tcl`` was run once on the release ``5_2_route.odb`` and exited with code 0 (``logs/5_3_eco.log``, ``Pass 1 converged: 405 violations before, 12 after``). Every figure in its ``reports/eco.rpt`` matches the release build's report, and the run took 26 min against 25. The electrical violator lists before and after are the same pin for pin. The written ``5_3_eco.odb`` is byte for byte the release database, and the two extractions differ only in the SPEF date line. The new rows count the endpoints that fail.

=========================== ========== ========== ========== ==========
figure                      release    release    this run   this run
                            before     after      before     after
=========================== ========== ========== ========== ==========
setup WNS slow (ns)         -0.263     -0.208     -0.263     -0.208
hold WNS fast (ns)          -0.238     +0.017     -0.238     +0.017
hold TNS fast (ns)          -19.055    0.000      -19.055    0.000
setup endpoints failing                           1          1
hold endpoints failing                            390        0
slew violations             3          3          3          3
capacitance violations      10         8          10         8
fanout violations           1          0          1          0
cells added, resized                   672, 1                672, 1
nets rerouted                          676                   676
=========================== ========== ========== ========== ==========

Failure path
------------

To see the failure on a known input, pass two was run with ``ECO_PASS_LIMIT=0`` on the new ``5_3_eco.odb``. It exited with code 1 after the extraction and wrote no ``5_4_eco.odb`` (``logs/5_4_eco_limit0.log``, reports in ``reports/eco2_limit0``):

.. code-block:: text

   [INFO FLW-0861] Pass 2 input has 12 violations.
   [ERROR FLW-0860] Repair pass 2 did not converge: pass 2 is over ECO_PASS_LIMIT=0 and its input is not clean. Remaining (12, ...):
     setup gen_lane[0].u_lane.u_rowbuf.u_row_buffer.u_macro/A_MEN -0.208 ns: from u_bist_if.gen_lane[0].enable_reg/Q; slowest stage _74377_/Y (sg13g2_inv_1) 1.112 ns into 0.138 pF; a macro input, so the path length is set by placement
     slew _59982_/B1 3.33 (limit 2.51): driver _59981_/Y (sg13g2_o21ai_1), 0.225 pF extracted, no stronger variant, so only a buffer on the wire can fix it

The first run of pass two, described above, is the convergence failure on real data.

What failed or was not run
--------------------------

* Pass two does not converge on the release layout, because of the diode fanout above. A first antenna round with ``-jumper_only`` fixed none of the 6 nets. That run was stopped in its second antenna round (``logs/5_4_eco_run2_jumpers_killed.log``), and the option was taken out again. Neither a lower ``-ratio_margin`` nor a fanout repair after the antenna round followed by one more detailed route has been tried yet.
* At 90% the register rule upsized 28 registers, where the hand pass upsized 14. Legalization moved one changed cell by 200.2 um, the same figure that the hand pass logged.
* ``rsz::repair_net_cmd`` is marked in the resizer's source as a debugging entry. It is not documented and may change with the tool.
* Sign-off, ``final.tcl`` (its input is fixed to ``5_4_eco.odb``), a netlist comparison of the edited database and the typical corner were not run.

Antenna diodes and settling rounds
----------------------------------

Two changes followed a second pass that did not converge in clean builds of 7f9f335: a recovery miss on reset pins behind a new ``sg13g2_buf_1`` on a reset net (``diode_fanout.rst``).

* The electrical repair of each pass holds out the nets that are over the fanout limit only with their antenna diodes (``held_diode_nets``, ``FLW-0869``). The passes' own count already set diodes aside, as sign-off does, but ``repair_design`` counts a diode as a load, and split such a net behind a buffer that it sized on the placement estimate of a routed net. The nets are set dont_touch for ``repair_design`` only.
* The last pass (``settle_rounds 2`` in ``flow/eco2.tcl``, 0 in ``flow/eco.tcl``) runs settling rounds while its own extraction shows violations (``settle_round``, ``FLW-0867``). A round works on the extraction of the routed pass, where no net is estimated: the driver of each slew or capacitance violator takes the next drive strength, a violator whose driver has no stronger variant gets the single-net repair as in the targeted pass, setup is repaired with ``-sequence "sizeup,swap"``, which adds no net, and hold last. The changed cells are legalized, their nets routed again with the antenna rounds, and the result extracted and counted. A round that leaves no fewer violations than the database before it ends the rounds; the database with the fewest violations becomes the stage output, and its figures and reports are the pass's. The summary gives one line a round.
