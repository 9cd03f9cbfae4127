Normalizer product path: cells under the row buffers
=====================================================

The worst setup path of the first full pass (commit 408b61b, routed, slow corner) runs inside lane 1's normalizer, from a scale register to a half-product register. The tools' lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.96882 ns, gen_lane[1].u_lane.u_normalize.scale_high[5]_reg/Q
        to gen_lane[1].u_lane.u_normalize.product_high[39]_reg/D; 33 of 16382 endpoints miss, by 6.335 ns in all
   fail slew/func/slow_1p08V_125C: 39 pins over; worst _41518_/Y 3.242 ns (at most 2.507)

   Fanout     Cap    Slew   Delay    Time   Description
        2    0.20    1.26    1.01    5.83 ^ place18949/X (sg13g2_buf_1)
        1    0.26    3.24    2.46   10.81 ^ _41518_/Y (sg13g2_xnor2_1)

Cause
-----

The last gate of the path, ``_41518_``, drives one pin, and yet its net carries 0.26 pF. In ``3_place.odb`` the gate sat at (1745.76, 41.58) um, in the south band under lane 1's row-buffer SRAM (y 56.70 to 175.48 um), and the register it feeds sat at (1744.32, 245.70) um, above the macro. Most of the channel 1 half-product cone of lane 1 was in that band: the xor and nand cells of the path at y 22 to 42 um, and buffers such as ``place18949`` at the band's edge driving back up. Lane 0 had the same spill under its own row buffer (``_78485_`` at (167, 34) um on the ``product_low[29:21]`` paths). The two lanes' normalizers have the same netlist. Lane 0 misses less only because more of its cone sits in the open core between the lanes, where a wire can go north.

Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east-west, so a net with pins above and below a row buffer has to go round the end of the macro. The placer and the placement estimate take such a net at its straight length (about 204 um here). ``repair_design`` saw nothing to buffer, global route priced it better than the detailed route built it, and only after routing did the wire show at its real length. No high-fanout select or scale register was at fault. ``scale_high[5]`` reaches its 25 partial-product gates through two buffers, and those cost 0.7 ns, not the 2.5 ns of the last stage.

The south band was sized for the BIST pin stage alone, which took less than a quarter of it, and nothing kept the lanes' cells out. In the old placement 1,431 cells stood under the two row buffers, and 233 nets had pins both above and below one of them.

All 33 failing endpoints, traced on ``6_final.odb`` with ``6_final_slow.spef``, fall into four groups. Every worst path in the first three has at least one net with pins on both sides of an SRAM.

================================================== ========= ============ ====================================================
group                                              endpoints worst (ns)   cause
================================================== ========= ============ ====================================================
lane 1 ``product_high`` (channel 1), from          17        -0.969       half-product cone under lane 1's row buffer
``scale_high[5]``
lane 0 ``product_low[29:21]``, from                7         -0.115       half-product cone under lane 0's row buffer
``difference[7]``
lane 1 ``norm_bytes``, from ``shift[3]``           7         -0.112       rounding logic in the middle band, ``norm_bytes``
                                                                          registers in the north band above lane 1's column
                                                                          sums, nets round the macro
lane root-gate enables                             2         -0.915       the enable logic known from the first pass
================================================== ========= ============ ====================================================

Most of the 39 slew misses outside the product cone are on the BIST path. ``u_bist_if.bist_dout`` registers (up to 3.08 ns) and lane 0's row-buffer ``A_BIST_DIN`` pins (up to 0.97 ns against 0.60) have their drivers on the other side of a row buffer, since 98 of lane 0's BIST stage registers were also placed under it.

Fix
---

``flow/place.tcl`` puts a hard placement blockage over the band under each row buffer for global placement only, from the core's south edge up to the macro, across the macro's width. The blockages are taken out again before ``3_2_gpl.odb`` is written, so port buffers and repair cells may still be legalized there. The BIST pin stage leaves the band with the rest, towards the lower channel that its bus crosses anyway. The RTL and the estimate RC were not touched.

Results
-------

Placement was rerun from the old ``3_1_slices.odb`` (``make -o build/pompano_rsz/3_1_slices.odb build/pompano_rsz/3_place.odb``), and then the clock tree and global route (``make -o build/pompano_rsz/3_1_slices.odb build/pompano_rsz/5_1_grt.odb``). Slack is at the slow corner with the flow's own parasitics.

=============================================== ======================== =========================
figure                                          408b61b build            south band closed
=============================================== ======================== =========================
placed, WNS / TNS (``place_timing.rpt``)        -0.046 / -0.052 ns       0.000 / 0.000 ns
placed, endpoints over                          2                        0
placed, cells                                   60,687                   60,456
cells under the row buffers (lane 0, lane 1)    652, 779                 50, 48
nets across a row buffer (lane 0, lane 1)       105, 128                 34, 46
nets across a column-sum SRAM (lane 0, lane 1)  113, 41                  113, 33
``_41518_`` to ``product_high[39]_reg``         (1745.76, 41.58) to      (1740.96, 321.30) to
                                                (1744.32, 245.70) um     (1746.24, 325.08) um
clock tree, WNS / TNS (``cts_timing.rpt``)      -0.228 / -0.445 ns       -0.176 / -0.804 ns
global route, WNS before its setup repair       -3.818 ns, lane 0        -0.919 ns, lane 0
                                                ``product_low[29]``      ``u_vinterp``
global route, after its setup repair            -0.335 ns, 11 endpoints  +0.001 ns, 0 endpoints
                                                (``product_high[57]``)
routed (sign-off, extracted)                    -0.969 ns, 33 endpoints  not run
=============================================== ======================== =========================

The global-route figures are the lines of ``repair_timing -setup`` in ``5_1_grt.log``. At placement the worst normalizer cells and their register are now within 10 um of each other. The clock-tree TNS grew because lane 1's packer entry gates (``u_pack.gen_entry[*].u_entry_gate``, enable from ``u_ctrl.token_parity``) now miss by up to 0.18 ns, where lane 0's missed by 0.23 ns before.

Placement took 7 minutes (global placement, scan stitching, detailed placement and repair) and the clock tree 7 minutes. The global-route stage was stopped after about an hour, against 10 minutes in the first pass. It had finished routing and setup repair within 2 minutes and then spent the rest in the hold repair, which had legalized the design over 30 times where the first pass did it 9 times. So ``5_1_grt.odb`` and ``grt_timing.rpt`` were not written for this placement.

What was not checked
--------------------

The hold repair after global route did not finish, and why it needed so many passes was not looked into. Detailed routing, extraction and sign-off were not run on the new placement, so the routed slack and the slew count are not known. The load of the ``_41518_`` net after the change was not measured, only its length at placement. The ``norm_bytes`` group is not fixed by this change, since it crosses a column-sum SRAM into the north band, and 113 nets still cross lane 0's column sums. Whether the BIST pin registers, now farther from their pins, keep their port budgets and the port-skew limit was not checked. The lane root-gate enables need the RTL change already listed in ``first_pass.rst``.
