Parasitic fit: estimates against the sign-off extraction
========================================================

On the routed first-pass build, global route predicted -0.391 ns of setup slack at the slow corner where the extracted layout had -0.969 ns, so the repairs before routing worked on a design that looked 0.58 ns better than it was. Placement, clock-tree and global-route estimates all took their wire RC from the platform's ``setRC.tcl``. Its values come from a correlation on other designs, and they read long-net capacitance about 1.5 times low here.

Cause
-----

The platform's values were compared with a fit to the flow's own extraction (below). Three things were off. Metal5 capacitance was 0.086 fF/um against 0.203 fF/um extracted, and Metal5 carries much of the long horizontal wiring round the macros. The estimates used one set of values at both corners, while the slow extraction is the nominal one with capacitance scaled by 1.12 and the fast one by 0.88 (the two SPEF files differ only in ``*C_UNIT``). Resistance was the other way round. Metal2 and Metal3 were set at 2.5 and 1.5 ohm/um against 0.44 extracted, and the vias at 2 ohm against the 20 ohm per cut that the extraction takes from the technology LEF.

Fit
---

``make rc-fit`` reads the routed database and its slow and fast SPEF files. ``flow/rc_fit.tcl`` walks every routed signal and clock net and writes its length per layer, its via count per cut layer and its Steiner length from a placement estimate. ``flow/rc_fit.py`` then fits, by least squares over all 64,842 nets, the total capacitance of each net (pin capacitance is not in the SPEF, which says ``PIN_CAP NONE``) to the layer lengths, and the summed resistance to the layer lengths and via counts. The Steiner fit of capacitance and resistance per unit length gives the ``set_wire_rc`` values for placement, so the route's detour and the vias are folded in there. The result is written to ``flow/rc_layers.tcl``, per corner, which ``flow/common.tcl``, ``flow/place.tcl`` and ``flow/repair.tcl`` now source. The generated file is committed, and the build does not run the fit.

The flow's own ``6_final_slow.spef`` and ``6_final_fast.spef`` are the same as the sign-off extraction's apart from the date line, so the fit was run on them. Its report::

    nets fitted 64842, long nets 3709, clock nets 2413
    slow: layer fit on long nets, estimated/extracted capacitance mean 1.046 spread 0.207
    slow: Steiner fit on long signal nets, capacitance mean 1.084 spread 0.322
    layer fit on long nets, estimated/extracted resistance mean 1.000 spread 0.018

======== ============= ============= ============== ============== ==============
layer    R before      R fitted      C before       C fitted slow  C fitted fast
         (ohm/um)      (ohm/um)      (fF/um)        (fF/um)        (fF/um)
======== ============= ============= ============== ============== ==============
Metal2   2.535         0.438         0.169          0.170          0.134
Metal3   1.543         0.442         0.183          0.188          0.148
Metal4   0.631         0.430         0.166          0.161          0.127
Metal5   0.684         0.440         0.086          0.203          0.160
Via1-4   2 ohm         20.1 ohm
signal   2.073         1.312         0.173          0.202          0.158
clock    2.486         1.816         0.145          0.183          0.144
======== ============= ============= ============== ============== ==============

Metal1 carries no routed wire in this layout and takes Metal2's values. TopMetal1 carries only the grid and is not set.

Correlation
-----------

The estimates were compared net by net with the extraction on the first-pass databases, with no rerun. The nets are the 300 with the worst driver slack at the slow corner in the routed design (-0.969 to -0.163 ns) and the 300 longest routed nets (1,026 to 2,167 um). Each figure is the ratio of estimated to extracted wire capacitance, or of wire delay to the farthest load at the slow corner, given as mean and standard deviation over the nets. On ``3_place.odb`` only nets with the same name and pin count as in the routed design are compared.

================================== ======== =============== =============== =============== ===============
estimate                           nets     cap before      cap after       delay before    delay after
================================== ======== =============== =============== =============== ===============
global route, ``5_1_grt.odb``      worst    1.71 (1.07)     1.77 (1.05)     1.21 (0.56)     0.93 (0.23)
global route, ``5_1_grt.odb``      longest  0.62 (0.19)     1.02 (0.18)     0.79 (0.52)     0.83 (0.24)
placement, ``4_cts.odb``           longest  0.62 (0.35)     0.73 (0.41)     1.35 (1.10)     1.06 (0.87)
placement, ``3_place.odb``         worst    0.84 (0.43)     0.98 (0.50)     0.74 (0.76)     0.61 (0.60)
placement, ``3_place.odb``         longest  0.63 (0.35)     0.73 (0.41)     1.36 (1.11)     1.07 (0.87)
================================== ======== =============== =============== =============== ===============

Long nets now come out right at global route. Placement still reads them about 0.73 low, because the Steiner tree cannot see the detours round the macros, and a per-length value that covered those would overstate every short net. By length, the global-route capacitance of signal nets after the fit is:

=============== ======= ======================
routed length   nets    estimated / extracted
=============== ======= ======================
under 20 um     40,259  1.87
20 to 100 um    15,301  1.22
100 to 300 um   4,953   1.08
300 to 1000 um  1,610   1.04
over 1000 um    306     1.00
=============== ======= ======================

The short nets are read 1.2 to 1.9 times high with the old values too (1.85 and 1.20). That comes from the global route's lengths, which count from cell to cell of the routing grid, and not from the layer values.

Slack on the first-pass global route
------------------------------------

With the fitted values, the estimate on the unchanged first-pass ``5_1_grt.odb`` is within 0.11 ns of the routed slack.

=========================== ============ ============ ============ ==========
parasitics                  setup WNS    setup TNS    endpoints    hold WNS
                            slow (ns)    slow (ns)    over         fast (ns)
=========================== ============ ============ ============ ==========
global route, platform RC   -0.391       -3.955       25           0.017
global route, fitted RC     -1.074       -30.321      124          -0.001
extracted, routed           -0.969       -6.335       33           -0.037
=========================== ============ ============ ============ ==========

Total negative slack and the count of failing endpoints are now overstated by about five times. The short-net excess above adds to every path, and with the 1.12 slow-corner factor it pushes many paths that were close to zero below it.

Rerun
-----

From ``3_3_scan.odb`` of the first pass, placement repair, clock trees and global route were run again with the fitted values (``make -o build/pompano_rsz/3_3_scan.odb build/pompano_rsz/5_1_grt.odb``). Each stage's figures are from its own report, on its own estimate.

============== ==================== ==================== ================== ==================
stage          setup WNS/TNS slow   setup WNS/TNS slow   hold WNS fast      hold WNS fast
               before (ns)          after (ns)           before (ns)        after (ns)
============== ==================== ==================== ================== ==================
placement      -0.046 / -0.052      0.000 / 0.000        -0.252 (ideal)     -0.255 (ideal)
clock trees    -0.228 / -0.445      -0.011 / -0.011      0.038              0.040
global route   -0.391 / -3.953      -0.689 / -7.589      0.017              0.038
============== ==================== ==================== ================== ==================

Global route now shows -0.689 ns, against -0.391 ns before. Its setup repair began from -2.750 ns and ended at -0.620 ns (first pass -3.818 ns, on the platform values). The stage took 1,216 s against about 600 s in the first pass. Placement and clock trees come out better than before, since the placement estimate's wire resistance is now 1.3 ohm/um instead of 2.1 and its long nets still read low.

Not checked
-----------

The rebuilt layout was not routed or extracted, so its routed slack is not known and the sign-off was not run on it. The fit comes from one routed layout, and a later layout with different congestion may couple differently. Hold was compared only as worst slack, and the first-pass figure with both corners in one session (-0.037 ns) differs from sign-off's one-corner figure (-0.076 ns). The short-net excess of the global-route estimate is not corrected.
