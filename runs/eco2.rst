Second post-route repair
========================

This record describes the earlier hand pass on named cells of one layout. ``flow/eco2.tcl`` has since been replaced by a pass that repairs what the extraction shows, with no names in it, described in "Post-route repair passes".

After the first repair stage, the routed build of 818a137 still missed sign-off at the slow corner on one setup path and on a few electrical limits. The setup miss (-0.208 ns) runs from ``u_bist_if.gen_lane[0].enable_reg`` to ``A_MEN`` of lane 0's row-buffer SRAM. It crosses the die twice, and on the way an ``inv_1`` (``_74377_``) and a ``buf_2`` (``place20248``) drive the long wires with 1.47 and 0.82 ns of delay. The first stage's ``repair_timing`` resized only the launching flop and counted the path as fixed on estimated parasitics. The slew miss is ``_59981_`` (``o21ai_1``), which drives 0.22 pF of wire to ``_59982_`` and an antenna diode, and the eight capacitance misses are ``sdfrbpq_1`` outputs at 0.30 to 0.33 pF.

The stage
---------

``flow/eco2.tcl`` reads ``5_3_eco.odb`` and writes ``5_4_eco.odb``. It follows ``eco.tcl``: extraction with the sign-off rules in a separate session, the SDC read after the SPEF, hand edits, the unchanged cells LOCKED around ``detailed_placement``, the wires of changed nets destroyed, incremental global route, ``detailed_route`` and antenna rounds, then a second extraction and ``reports/eco2.rpt``.

The edits are these.

* ``_74377_`` to ``inv_4`` and ``place20248`` to ``buf_4``. Timed in the stage before routing, the A_MEN slack went from -0.208 to +0.756 ns.
* The capacitance violators to ``sdfrbpq_2``, which is allowed 0.6 pF.
* A ``buf_4`` (``eco2_slew_buffer``) next to ``_59981_`` takes over the long wire.
* Delay cells at three capture pins, since the faster drivers took hold slack away. ``held_sum[20]`` upsized left ``applied[123]_reg/SCD`` at +0.006 ns, and the buffered ``_27194_`` left ``pending_bank[126]_reg/D`` at -0.061 ns.

``insert_buffer`` stops with ``EST-0104`` (inconsistent parasitics state) once the SPEF is read, so the new cells and nets are made with odb calls. The new nets then carry no parasitics before routing, and only the extraction after routing judges them.

Two runs were made. The first upsized the eight violators. It closed setup and slew, but rerouting took two other outputs just over the limit (``row_line[7]_reg/Q`` 306.4 fF, ``held_sum[22]_reg/Q`` 301.1 fF at sign-off). The committed script adds these two and the four next closest outputs (0.28 to 0.30 pF) to the list, and guards ``applied[122]_reg/SCD``, which the faster ``held_sum[22]`` brought to +0.031 ns when timed on the first run's database.

The tool's lines from the first run:

.. code-block:: text

   [INFO FLW-0833] Edits added 3 cells and resized 10.
   max displacement            7.6 u
   [INFO FLW-0835] Removed the wires of 49 changed nets.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 0 net violations.

and from the second:

.. code-block:: text

   [INFO FLW-0831] Macro input gen_lane[0].u_lane.u_rowbuf.u_row_buffer.u_macro/A_MEN misses setup by 0.208 ns.
   [INFO FLW-0833] Edits added 4 cells and resized 16.
   [INFO FLW-0835] Removed the wires of 80 changed nets.
   [INFO GRT-0015] Inserted 1 diodes.

Results
-------

The stage columns are ``reports/eco2.rpt``. Sign-off is ``signoff run signoff/pompano_rsz.toml --only slack,electrical`` on the first build's ``6_final.odb`` (before) and on ``6_final.odb`` from ``flow/final.tcl`` run on each stage output with ``FINAL_INPUT`` set.

=========================== ========== ========== ========== ========== ==========
figure                      before     first run  sign-off   second run sign-off
=========================== ========== ========== ========== ========== ==========
setup WNS slow (ns)         -0.208     +0.158     +0.159     +0.120     +0.120
setup TNS slow (ns)         -0.208     0.000      0.000      0.000      0.000
hold WNS fast (ns)          +0.017     +0.018     +0.018     +0.018     +0.018
slew violations             3          0          0          0          0
capacitance violations      8          2          2          0          0
fanout violations           0          0          0          0          0
cells added, resized                   3, 10                 4, 16
nets rerouted                          49                    80
router violations                      0                     0
antenna nets over                      0, 1 round            0, 1 round
run time                               23 min                24 min
=========================== ========== ========== ========== ========== ==========

Sign-off agreed with the stage's extraction within 1 ps. On the second run's result every slack and electrical item passes at all corners and in both modes.

What failed or went unchecked
-----------------------------

Sign-off still reports ``slack`` and ``electrical`` as failed, only because the pending rows for setup, slew and capacitance no longer match a failure and have to be removed. The GDS was not rebuilt from the new ``6_final.def``, and the clock, DRC, LVS and antenna checks of sign-off were not run. The typical corner is not loaded by the flow. The A_MEN path keeps 0.12 ns at sign-off, against 0.756 ns seen before routing.

A wiring fault found by sign-off
--------------------------------

Both runs above had the slow-net buffer wired wrongly. ``insert_cell`` moves the pins that it is given onto the new net, and it was given the driver ``_59981_/Y`` instead of the far loads. The o21ai_1 output and the buffer output then shared the new net, and ``_59982_/B1`` with its antenna diode was left undriven. Slack, electrical and LVS checks cannot see that. On the release build of 43d1fd5, sign-off's gate-level simulation failed in every run (lane 0's first words wrong) and its RTL comparison found ``pending_bank[126]`` and ``output_word[3]`` different. Commit 311769e gives the far loads instead. On a build of that commit, sign-off's rtl, slack and electrical checks passed (setup +0.133 ns, hold +0.018 ns, no slew, capacitance or fanout pin over), and the release build's own stage report gives +0.132 ns. The whole sign-off run on it is in ``release.rst``. The RTL comparison should have been run on the stage's output before anything else, and an edit made with odb calls should be checked by a netlist comparison in the stage itself.
