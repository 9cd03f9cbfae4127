Placement at the slow corner
============================

The issue for the trial netlist asked for placed timing within 5% of the 7.5 ns period (no worse than -0.375 ns) at the slow corner, with scan flops, clock gates, 5% OCV and 0.23 ns of setup uncertainty, before any clock tree. The placement stage (``make place``: slice placement, timing-driven global placement, scan stitching, detailed placement, repair) met it in both runs that reached it.

The summary of the clean build of commit 408b61b (``build/pompano_rsz/reports/place_timing.rpt``):

.. code-block:: text

   setup at slow     WNS   -0.046 ns  TNS     -0.052 ns  endpoints over 2
   hold at fast      WNS   -0.252 ns  TNS    -33.316 ns  (ideal clocks)
   cells             60687

The two failing endpoints are in lane 1's vertical interpolator (``u_vinterp.stage_line[3]`` to ``u_vinterp.vert_data[41]``, -0.05 ns, and to ``vert_data[20]``, -0.01 ns). Hold is shown with ideal clocks, before the SRAM clocks are hung early, so the misses on the row-buffer ``A_DIN`` pins are expected there and are closed by the clock tree (``first_pass.rst``).

Two things decided the placement setup. Plain routability-driven placement ended at -1.68 ns (TNS -378 ns) on the same floorplan, so global placement is timing driven. The channel keep-outs were partial blockages, which detailed placement takes for full ones, so it pushed every cell that global placement had put in the channels out by up to 120 um and WNS fell from -0.5 to -2.98 ns. They are now made soft once global placement has held the channels to their density. The floorplan picture of the two-lane outline is ``doc/floorplan.png``.

High-fanout nets (release 1.2)
------------------------------

Timing-driven global placement buffers a high-fanout net as chains of ``sg13g2_buf_1`` cells, each driving seven or eight pins and the next buffer. On the placed database of 2e20df4's netlist (release 1.2's trial TR11, before the repair), 233 signal nets other than ``scan_en`` reached more than 24 pins through buffers. Lane 1's packer read pointer bit 0 reached 341 pins through 56 buffers 11 levels deep, and on its path to ``u_axis_out.output_word[56]_reg`` the chain took 4.1 ns of the 7.5 ns cycle at the tree (+0.02 ns of slack there). Other chains were 14 levels deep (436 pins) and 10 deep (446 pins); the core and fabric resets were 7 and 11 deep.

Three versions of the placement repair were run on that database (``flow/repair.tcl`` with its scan-enable tree, at 4 threads):

============================================ ========== ================== =========================
version                                      nets       buffers (removed)  setup WNS after the stage
============================================ ========== ================== =========================
as before                                    0          none               +0.33 ns
every net over 24 pins rebuilt               233        2,498 (2,227)      +0.02 ns
over 24 pins and over 6 levels rebuilt       10         511 (554)          +0.33 ns
============================================ ========== ================== =========================

The rebuilt trees put pins in groups of at most 8 within 200 um behind ``sg13g2_buf_4`` cells, with ``sg13g2_buf_8`` cells above. A first try within 60 um took 5,148 buffers for the 233 nets. A tree serves all its pins at the same depth, while a chain serves its first pins directly, so a critical pin near the front of a chain loses by the rebuild: rebuilding every net took the stage from +0.33 ns to +0.02 ns. Which pins the worst paths of that run lost was not looked into. The flow (cfb6605) rebuilds only nets of over 24 pins behind over 6 levels of buffers. On the RTL of f2f5fce that is 11 nets, 510 buffers in place of 563.

Only setup after the placement stage was compared here. In trial N7 (``clock_trees.rst``), on the new flow, the worst path into ``u_axis_out.output_word[56]_reg`` at global route starts at ``m_axis_tready`` with +0.30 ns, and no path from a read pointer is among the 20 worst.
