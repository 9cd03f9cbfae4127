Pompano-RSZ integration notes
=============================

Pompano-RSZ is delivered as a flat hard macro of 2019.90 x 1009.95 um in IHP SG13G2. This page is for the chip team that places it, feeds its clocks and supplies, and connects the video channel, the register bus and the test controller. The ports and registers are in the interface document, and the design itself in the specification. Every figure below comes from the sixth pre-release build of release 1.2 (clean ``make signoff`` of commit d8fb332, record ``runs/release.rst``) unless another run is named.

Placement and pins
------------------

The macro is placed with its long edge north, unrotated, because both streams leave the north edge in the neighbours' pin order. The east edge has no pins.

=========== ======= ======= ============================= =============================================================
edge        layer   pins    span                          order
=========== ======= ======= ============================= =============================================================
north       Metal2  52      x 19.7 to 1000.3 um           ISP stream, west to east: ``s_axis_tdata[0]`` first, then ``tuser``, ``tlast``, ``tvalid``, ``tready``
north       Metal2  77      x 1016.5 to 2004.7 um         DMA stream, west to east: ``m_axis_tdata[0]`` first, then ``tkeep``, ``tlast``, ``tdest``, ``tvalid``, ``tready``
west        Metal3  112     y 996.7 down to 732.3 um      AXI4-Lite, north to south: write address, write data, write response, read address, read data
west        Metal3  4       y 512.5 down to 497.4 um      ``rst_fabric_n``, ``clk_fabric``, ``clk_core``, ``rst_core_n``
west        Metal3  18      y 485.2 down to 21.0 um       ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs
south       Metal2  162     x 16.3 to 2005.0 um           BIST, west to east: ``bist_en``, ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``, ``sel``, ``dout``
=========== ======= ======= ============================= =============================================================

The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so the chip routes over the block only on TopMetal2. No halo is needed for the block's own sake. The chip should keep its standard cells about 5 um clear of the north, west and south edges, so that its router can reach the Metal2 and Metal3 pins. Where the chip runs TopMetal2 lines wider than 5 um side by side for more than 50 um, in straps and rings too, they must keep 5 um apart (the kit's rule TM2.bR).

Supplies
--------

VDD and VSS are reached on TopMetal1 straps, 20 for each net, 2.20 um wide, running the full height of the block at a 100.8 um pitch for each net. The chip grid should drop onto every strap. The static drop limit of 3% of the supply is shared between the chip grid and the block. The block's own drop on the workload is 0.228% on VDD (2.73 mV) and 0.174% on VSS (2.09 mV) with every strap fed, which leaves the chip 2.77% of the supply on VDD and 2.83% on VSS at the block's pins. The block takes 38.4 mW on the workload run at the typical corner, 22.2 mW of it in the clock network.

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_fabric`` (66.5 MHz) must come from one source, with the fabric's rising edges on every other core rising edge at the pins. Paths between them (the settings, status and clear transfers) are timed inside the block as synchronous, with both clocks at their pins at the same instant, and the models carry port arcs only, so the chip's own timing cannot see them. The chip tree must therefore deliver the two clocks to their pins within the skew below (``clk_fabric`` late means that it reaches its pin after ``clk_core``), taken from the worst register-to-register setup and hold slack between the clocks on the routed layout of the sixth release 1.2 pre-release build, d8fb332 (``make clock-pin-skew``). The slacks already include the block's uncertainty and 5% derates.

====== ================== =================== ============================================================
corner clk_fabric late by clk_fabric early by limiting paths (worst slack)
====== ================== =================== ============================================================
slow   at most 0.333 ns   at most 0.247 ns    core to fabric hold +0.333 ns, fabric to core hold +0.247 ns
fast   at most 0.150 ns   at most 0.052 ns    core to fabric hold +0.150 ns, fabric to core hold +0.052 ns
====== ================== =================== ============================================================

The later direction is bounded by hold from ``update_ack`` into the register file's ``request``, before setup from the fabric domain to lane control (+1.685 ns slow, +5.206 ns fast); the earlier one by hold from the pending bank into lane control's settings, before setup from lane status to ``s_axil_rdata`` (+1.273 ns slow, +5.129 ns fast). Inside the block the mean arrival of the fabric registers is balanced to that of the core registers that exchange settings with them (gap -0.062 ns at slow and -0.005 ns at fast). The registers at the ports lie within 0.311 ns of their clock's mean arrival at slow (``clk_core``, 0.133 ns on ``clk_fabric``), which the port budgets below rely on.

Insertion delay from each clock pin to its registers, from the extracted timing of the sixth release 1.2 pre-release layout, d8fb332, with the block's SDC (``make views-notes``):

=========== ======= ================= =================
clock       corner  earliest register  latest register
=========== ======= ================= =================
clk_core    slow    2.307 ns          3.945 ns
clk_core    fast    0.993 ns          1.761 ns
clk_fabric  slow    3.207 ns          3.886 ns
clk_fabric  fast    1.381 ns          1.696 ns
=========== ======= ================= =================

The SRAM clocks lead the registers at the macros' pins by 0.95 to 1.02 ns at slow and 0.43 to 0.46 ns at fast, which covers the macros' input hold.

Both resets are asynchronous at the pins and synchronized inside. Both clocks must run while either reset is low, and the minimum lengths are 4 cycles of the reset's own clock (interface document, section Resets).

Port budgets
------------

The block was closed to these budgets, counted from the mean clock arrival of its registers, at 7.5 ns (``clk_core``) and 15 ns (``clk_fabric``) with 0.23 ns of uncertainty and 5% derates.

=============================== =============================== =======================================================
ports                           external delay, max (min 0)     logic inside the block
=============================== =============================== =======================================================
ISP stream inputs               3.4 ns input                    straight to registers
``s_axis_tready``               3.4 ns output                   from a register, gated by the synchronized reset
DMA stream outputs              3.8 ns output                   from registers, ``m_axis_tvalid`` gated by the reset
``m_axis_tready``               3.8 ns input                    the output register and its skid buffer only
AXI4-Lite inputs and outputs    6.0 ns of 15 ns                 registers and handshake logic
BIST inputs and ``bist_dout``   3.0 ns                          registers (``bist_en`` also wakes each lane's root gate)
scan ports and controls         3.0 ns (6.0 ns on chains 6, 7)  chain ends are registers
=============================== =============================== =======================================================

Timing views
------------

``make views`` writes the hand-off set into ``build/pompano_rsz/views/``: the GDS, the LEF abstract, one Liberty model each for the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the derate commands for the models (``pompano_rsz_derate.sdc``), the netlist, the SPEF of both corners, and the SDC of ``func`` and ``scan_shift`` with propagated clocks. The LEF and both models are also committed in ``views/``. Each model is written in a session with only its own corner loaded, from the functional SDC without its driving cell.

The block is signed off with 5% derates, early and late, on cell and net delays in clock and data paths. The models carry them as follows:

================================= ============================ ==========================================
arcs                              values in the Liberty        derate in the chip's timing
================================= ============================ ==========================================
setup and hold at the inputs      already derated              none (check derate held at 1.0)
clock to output                   nominal                      0.95 early, 1.05 late on cell delay
clock tree path (insertion delay) nominal                      0.95 early, 1.05 late on cell delay
================================= ============================ ==========================================

The chip's timing must read these commands with its own SDC. They name the library cell, so they take precedence over the chip's global derates:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95 [get_lib_cells */pompano_rsz]
   set_timing_derate -late -cell_delay 1.05 [get_lib_cells */pompano_rsz]
   set_timing_derate -early -cell_check 1.0 [get_lib_cells */pompano_rsz]
   set_timing_derate -late -cell_check 1.0 [get_lib_cells */pompano_rsz]

OpenROAD's model writer sets the SDC's derates aside, so ``make views`` shifts each setup and hold arc afterwards by the slack that the derates take from the block at that port, edge and check. The check arcs are shifted rather than a check derate handed over, because each check arc adds a data delay that is derated late to a clock insertion that is derated early, and no one factor fits every port. At slow the setup arc of ``s_axis_tdata[0]`` moves from -1.319 to -1.082 ns (a factor of 0.82), while that of ``s_axil_araddr[4]`` moves from 4.387 to 4.933 ns (1.12). The delay arcs scale exactly with a cell delay derate, so for them the plain commands are the simpler choice.

Each handshake port (``s_axis_tready``, ``m_axis_tvalid``, and the AXI4-Lite readies and valids) is its register ANDed with the synchronized reset (interface document, section Resets), so two paths reach it: from the port register and from the reset synchronizer. The model writer keeps one clock-to-output arc a port, the later path's, which is the reset's. ``make views`` therefore writes each model twice more, with either input of each such gate disabled, and gives each of these seven ports a second arc, the register path's, with the condition ``when : "rst_core_n"`` (``rst_fabric_n`` for the AXI4-Lite ports) and the matching ``sdf_cond``; the first arc has no condition (``flow/views_arcs.py``). A timer then takes the port's earliest change from the register's arc and its latest from the reset's. A chip timing run that holds a reset input at 0 by case analysis turns the register arcs of that clock's ports off, and then sees only the later arc there.

Used with these commands, the models reproduce the block's own derated port timing within 0.5 ps at slow and at fast on the sixth pre-release layout (804 late and early port slacks in functional mode, the seven handshake ports included, with the largest difference 0.4 ps on an early clock-to-output at slow), and ``make views-check`` fails any timing figure beyond 5 ps. The setup and hold arcs as the writer leaves them are up to 546 ps (slow) and 201 ps (fast) optimistic; these two figures come from a views run on the release layout (run record Hand-off views of the first full pass, section Derates in the models).

For the reset pins the models hold a setup arc only, ``rst_core_n`` to ``clk_core`` and ``rst_fabric_n`` to ``clk_fabric``, built from the synchronizer inputs. The chip treats both pins as asynchronous inputs under the 7.5 ns maximum delay that the block's constraints give them, without clock latency.

Test
----

In scan shift mode ``scan_en`` and ``scan_mode`` are high, both clock ports carry the 25 MHz shift clock in phase, and both resets are held high. There are eight chains. Chains 0 to 5 hold the ``clk_core`` flops (1,117 or 1,118 each) and chains 6 and 7 the ``clk_fabric`` flops (639 and 640). Each chain starts and ends on a register close to the mean clock arrival.

The SRAM BIST ports are synchronous to ``clk_core`` and work with every lane disabled. The tester raises ``bist_en`` with every ``bist_men`` low, waits two cycles, and keeps every ``bist_men`` low for two cycles before it lowers ``bist_en`` again. Read data appears with a fixed latency of four cycles (interface document, section BIST).

Open items
----------

The sign-off command passes on the sixth pre-release layout (``signoff run --record`` of 70da866 and ``signoff run --release`` of 5953fbe, both SIGNOFF PASS). One of the project's own checks fails there, in ``signoff/pending``: 99 routed detours against 20, none of them on a path within 0.5 ns of setup slack. It changes nothing that the chip sees; port-register skew (0.311 ns) and clock slew (63.1 ps) meet their limits.
