Scan enable tree
================

``scan_en`` reaches 7,942 scan flops and 90 clock gates (8,032 ``SCE`` pins). No timing path constrains it, since both modes hold it constant, so the placement repair buffered it for its limits only, with ``sg13g2_buf_1`` cells: in the second pre-release build of release 1.2 (2e20df4) one of them drove 0.430 pF, and ``gen_lane[0].u_lane.u_vaccum.held_sum[15]_reg/SCE`` read 2.81 ns at slow against its Liberty limit of 2.51 ns. Every register that the repair passes upsized then pushed its scan pin further over.

Change
------

``flow/repair.tcl`` now removes the buffers that timing-driven placement put on the net behind the port buffer and builds a tree by position (``fanout_tree`` in ``flow/fanout.tcl``): the pins in groups of at most 8 (the kit's fanout limit) within 100 um, each behind a ``sg13g2_buf_2``, and each level above in groups of 8 behind a ``sg13g2_buf_4``, with groups split first where they would straddle an SRAM. ``repair_design`` then runs as before. ``flow/check_scan_enable.tcl`` holds every pin that the tree reaches to 80% of its Liberty slew limit (2.006 of 2.5074 ns) at slow and fast, and ``make reports-final`` runs it on the extracted layout.

Figures
-------

- Floorplan trial F5 (``floorplan.rst``), placement, with ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` above them (the first version of the tree): 1,452 tree buffers in place of the 1,385 that placement had put on the net; on placement estimates, the worst pin of the tree read 0.757 ns at slow and 0.536 ns at fast (an upper-level buffer input), 9,486 pins, none over 80%.
- The committed tree (``sg13g2_buf_2`` leaves, groups packed 8 at a time and split across SRAMs), in a run of 9029217 to placement from 2e20df4's netlist: 1,258 tree buffers in place of 1,385; the worst pin read 0.767 ns at slow and 0.484 ns at fast on placement estimates (9,292 pins), and the check passed.
- The check on a bad input: on the second pre-release build's first repair pass (``5_3_eco.odb`` with its extraction), it failed with 5 pins over 80% at slow, the worst ``gen_lane[0].u_lane.u_vaccum.read_captured_reg/SCE`` at 2.056 ns.
