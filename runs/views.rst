Hand-off views of the first full pass
=====================================

The hand-off views were written with ``make views`` from the routed build of the first full pass (commit 408b61b, the build that ``first_pass.rst`` records) and read back with ``make views-check``. Each Liberty model comes from its own OpenROAD session with one corner loaded, and from the functional SDC without its driving cell. Each SDC comes from a session with both corners loaded and the tree marked as built, so that every budget carries the reference pin that the project's SDC chose. The LEF abstract is OpenROAD's, with the obstructions widened to the whole block and the pins' antenna figures added by ``flow/views_lef.py``. ``make views`` took 1 min 50 s and ``make views-check`` 2 min 36 s, at 4 threads.

Read-back
---------

OpenROAD read the abstract on the kit's technology LEF, with 427 pins on a 2019.90 x 1009.95 um block. The LEF pins, the GDS pin labels and the netlist ports agree (425 signal pins, VDD and VSS on 20 TopMetal1 straps each). Every signal pin sits on its edge (129 north and 162 south on Metal2, 134 west on Metal3), the obstructions cover Metal1 to Metal5 and TopMetal1 over the whole block, and the GDS has no TopMetal2 shape and nothing outside the die.

The final netlist with the delivered SPEF and SDC gave these slacks, against the flow's final report. Sign-off's own figures for this layout were -0.969 ns (setup, slow) and -0.076 ns (hold, fast). Sign-off extracts its own parasitics, which accounts for the 10 ps of hold.

======= ====== ========== ============ ==========
check   corner netlist    final.tcl    difference
======= ====== ========== ============ ==========
setup   slow   -0.9688 ns -0.969 ns    0.2 ps
hold    slow   0.0399 ns  0.040 ns     -0.1 ps
hold    fast   -0.0662 ns -0.066 ns    -0.2 ps
======= ====== ========== ============ ==========

The scan_shift SDC was read back at both corners too, with a worst setup of 15.13 ns (slow) and 20.70 ns (fast). It has no figure of the flow to be compared with.

The Liberty models were timed as the only cell of a wrapper, and the netlist beside them, with the same budgets taken at the clock pins. The port slacks (804 at each corner), the clock insertion delays and the input loads agree to within 0.3 ps and 0.05 fF.

====================== ======================== ====================== ======================
figure                 largest difference, slow largest difference, fast model figure, slow
====================== ======================== ====================== ======================
input setup and hold   0.1 ps                   0.1 ps
clock to output        0.3 ps                   0.2 ps
clk_core insertion     0.0 ps                   0.0 ps                 1.530 to 3.725 ns
clk_fabric insertion   0.0 ps                   0.0 ps                 3.241 to 3.662 ns
pin capacitance        0.05 fF                  0.05 fF                168 fF on clk_core
====================== ======================== ====================== ======================

That agreement holds only without derates. ``write_timing_model`` leaves the SDC's 5% derates out of every figure. With them in both sessions, the delay arcs still agree, since the chip's derate acts on them too. In one run by hand at the slow corner, however, the setup and hold arcs were 184 to 269 ps too optimistic, and the latest insertion 186 ps too early. The chip team must allow for the block's own variation at its ports, or the models have to be rescaled. Both resets are left out of the comparison, because their bound is a maximum delay without clock latency, which Liberty can't express.

Each check was shown failing once on a bad input. A LEF with ``scan_in[0]`` removed failed the pin comparison and the OpenROAD read-back (426 pins for 425 ports and two supplies). Swapped corners failed the slack comparison by 3.4 ns, and the fast model failed against the slow netlist at 847 figures.

Not checked
-----------

The SPEF is the flow's nominal extraction with its capacitance scaled (1.12 slow, 0.88 fast), not sign-off's own extraction. The models' tables are scalar in input slew, so the chip's clock and data slews don't change them. The LEF gives each pin's gate and diffusion areas, but no partial metal areas. No chip-level router or DRC deck has used the abstract. Static drop, power and the typical corner were not refreshed from sign-off, since no sign-off run of this layout was at hand. ``flow/views_notes.py`` writes what the integration notes need, apart from those figures.

Against what a chip team needs, ``doc/integration.rst`` still lacks the pin order along the west and south edges, any halo or keep-out around the block, the block's own static drop as a figure (it points to the README) and with it the chip's share of the 3%, and the power on the workload (sign-off read 0.20% on VDD and 32.9 mW on this layout). It gives no insertion delay of either clock at either corner, and nothing on the derates above. The port budgets are referred to the specification rather than stated, and there is no list of open items. Its longest scan chain (about 1,088 flops) is 1,090 in this layout, and it names only the functional SDC among the views, while both modes are now delivered.

Derates in the models
---------------------

The models of the first full pass left the SDC's 5% derates out, because ``write_timing_model`` sets an SDC's derates aside while it writes. The writer was kept and what the hand-off carries was changed. ``flow/views.tcl`` now also times every input port of the block at its corner, once with the derates and once without, by data edge and check. ``flow/views_derate.py`` then shifts each setup and hold arc of the written model by the difference in slack. The clock-to-output and clock tree arcs stay nominal, and the chip derates them with the commands in ``constraints/model_derate.sdc``, which ``make views`` delivers as ``pompano_rsz_derate.sdc``. In ``make views-check`` the block is now timed with its derates, and the model with the SDC's own derates cleared and those commands read.

Both targets were run on the release layout (the routed build of b8c0301, with the scripts of this change), at 4 threads. ``make views`` took 3 min 17 s and ``make views-check`` 1 min 52 s. The models as the writer left them were byte-identical to the committed ones apart from the header line. The shift moved 470 setup and 466 hold arcs at each corner::

    slow  setup: 470 arcs shifted by 6.4 to 546.1 ps
    slow  hold: 466 arcs shifted by 192.0 to 298.7 ps
    fast  setup: 470 arcs shifted by 2.6 to 200.5 ps
    fast  hold: 466 arcs shifted by 80.6 to 116.8 ps

The smallest setup shifts are on the resets, whose bound ignores clock latency. The largest are on the register bus address inputs, where a long decode path meets the 4 ns insertion of ``clk_fabric``.

The table gives the model's slack minus the block's, both derated, over the 233 inputs and 168 outputs (the resets left out). A positive figure means the model is optimistic. The first row of each pair is the model as the writer left it, timed with the derate commands (at fast this session was run by hand with the targets' commands).

====================== ============== ============== ============== ==============
model                  input setup    input hold     output late    output early
====================== ============== ============== ============== ==============
slow, as written       192.9 to 546.1 193.0 to 286.6 -0.2 to 0.5    -0.4 to 0.4
slow, shifted          -0.1 to 0.1    -0.1 to 0.1    -0.2 to 0.5    -0.4 to 0.4
fast, as written       84.6 to 200.5  80.6 to 112.9  0.0 to 0.4     -0.3 to 0.0
fast, shifted          -0.1 to 0.1    -0.1 to 0.1    0.0 to 0.4     -0.3 to 0.0
====================== ============== ============== ============== ==============

All figures are in ps. The clock tree arcs, with the cell delay derate applied, equal the block's derated insertion delays to 0.05 ps, and the input loads agree to 0.05 fF. The limit for every timing figure was lowered from 20 ps to 5 ps. The comparison used to name the first port of each group as its largest difference, so the figure of 0.3 ps above was low. On the release layout's own read-back without derates the largest difference was 0.5 ps.

Every check of the target failed once on a bad input, as before. The model as the writer left it failed against the derated block at 466 figures (every input setup and hold). The shifted model without the derate commands failed at 336 (every output, up to 252 ps). The other corner's model failed at 884. ``flow/views_derate.py`` stopped with a failure when three lines of its slack table were removed, and when a line was added for an arc that the model lacks. In one session by hand, global derates of 0.8 and 1.2 were set before the commands, and the model still agreed with the block, since the commands on the library cell take precedence.

The comparison takes the worst slack of each port over both data edges, so the shifted arc of the other edge is compared only through that worst case. The shifts come from the same timer as the block's own figures, so the check confirms the model and its commands, not the derates themselves. Only the functional mode is modelled. The committed models in ``views/`` were not rewritten in this run, and sign-off's rebuilt check will find them different until they are updated from a build.
