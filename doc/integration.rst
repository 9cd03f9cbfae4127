Pompano-RSZ integration notes
=============================

Pompano-RSZ is delivered as a flat hard macro of 2019.90 x 1009.95 um in IHP SG13G2. This page is for the chip team that places it, feeds its clocks and supplies, and connects the video channel, the register bus and the test controller. The ports and registers are in the interface document, and the design itself in the specification. Every figure below comes from the fifth pre-release build of release 1.2 (clean ``make signoff`` of commit 295de16, record ``runs/release.rst``) unless another run is named.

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

VDD and VSS are reached on TopMetal1 straps, 20 for each net, 2.20 um wide, running the full height of the block at a 100.8 um pitch for each net. The chip grid should drop onto every strap. The static drop limit of 3% of the supply is shared between the chip grid and the block. The block's own drop on the workload is 0.205% on VDD (2.46 mV) and 0.163% on VSS (1.95 mV) with every strap fed, which leaves the chip 2.79% of the supply on VDD and 2.84% on VSS at the block's pins. The block takes 38.6 mW on the workload run at the typical corner, 22.5 mW of it in the clock network.

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_fabric`` (66.5 MHz) must come from one source, with the fabric's rising edges on every other core rising edge at the pins. Paths between them (the settings, status and clear transfers) are timed inside the block as synchronous, with both clocks at their pins at the same instant, and the models carry port arcs only, so the chip's own timing cannot see them. The chip tree must therefore deliver the two clocks to their pins within the skew below (``clk_fabric`` late means that it reaches its pin after ``clk_core``), taken from the worst register-to-register setup and hold slack between the clocks on the routed layout of the fifth release 1.2 pre-release build, 295de16 (``make clock-pin-skew``). The slacks already include the block's uncertainty and 5% derates.

====== ================== =================== ============================================================
corner clk_fabric late by clk_fabric early by limiting paths (worst slack)
====== ================== =================== ============================================================
slow   at most 0.250 ns   at most 0.277 ns    core to fabric hold +0.250 ns, fabric to core hold +0.277 ns
fast   at most 0.113 ns   at most 0.054 ns    core to fabric hold +0.113 ns, fabric to core hold +0.054 ns
====== ================== =================== ============================================================

The later direction is bounded by hold from ``update_ack`` into the register file's ``request``, before setup from the register file to lane control (+1.578 ns slow, +5.122 ns fast); the earlier one by hold from the pending bank into lane control's settings, before setup from lane status to ``s_axil_rdata`` (+1.183 ns slow, +5.133 ns fast). Inside the block the mean arrival of the fabric registers is balanced to that of the core registers that exchange settings with them (gap -0.098 ns at slow and -0.025 ns at fast). The registers at the ports lie within 0.316 ns of their clock's mean arrival at slow (``clk_core``, 0.236 ns on ``clk_fabric``), which the port budgets below rely on.

Insertion delay from each clock pin to its registers, from the extracted timing of the fifth release 1.2 pre-release layout, 295de16, with the block's SDC (``make views-notes``):

=========== ======= ================= =================
clock       corner  earliest register  latest register
=========== ======= ================= =================
clk_core    slow    2.183 ns          3.900 ns
clk_core    fast    0.948 ns          1.734 ns
clk_fabric  slow    3.185 ns          4.046 ns
clk_fabric  fast    1.367 ns          1.744 ns
=========== ======= ================= =================

The SRAM clocks lead the registers at the macros' pins by 0.84 to 1.00 ns at slow and 0.39 to 0.45 ns at fast, which covers the macros' input hold.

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

Used with these commands, the models reproduce the block's own derated port timing within 0.5 ps at slow and 0.4 ps at fast (late and early slack at 233 inputs and 168 outputs, functional mode), and ``make views-check`` fails any timing figure beyond 5 ps. The setup and hold arcs as the writer leaves them are up to 546 ps (slow) and 201 ps (fast) optimistic. These figures come from a views run on the release layout (run record Hand-off views of the first full pass, section Derates in the models).

On the fifth pre-release layout the models miss this for the early clock-to-output of the seven handshake outputs, and ``make views-check`` fails (``signoff/pending``). Each of these ports is its register ANDed with the synchronized reset (interface document, section Resets), and a model holds one clock-to-output arc a port, which follows the later path; the block's earliest change comes through the other. Until the ports or the views change, a chip's hold check on these outputs must take the block's early figures below in place of the model's (earliest arrival at the port after the clock edge at the ``clk_core`` or ``clk_fabric`` pin, as ``make views-check`` reports it: the block's with its own derates, the model's with the derate commands above; the late figures agree within 1 ps):

=================== ============ ============ ============ ============
port                block, slow  model, slow  block, fast  model, fast
=================== ============ ============ ============ ============
``s_axis_tready``   3.743 ns     5.254 ns     1.607 ns     2.194 ns
``m_axis_tvalid``   3.952 ns     5.045 ns     1.703 ns     2.207 ns
``s_axil_awready``  3.996 ns     5.259 ns     1.670 ns     2.092 ns
``s_axil_wready``   4.002 ns     5.416 ns     1.674 ns     2.173 ns
``s_axil_bvalid``   3.980 ns     5.298 ns     1.669 ns     2.130 ns
``s_axil_arready``  3.967 ns     5.407 ns     1.662 ns     2.171 ns
``s_axil_rvalid``   4.024 ns     5.405 ns     1.674 ns     2.165 ns
=================== ============ ============ ============ ============

For the reset pins the models hold a setup arc only, ``rst_core_n`` to ``clk_core`` and ``rst_fabric_n`` to ``clk_fabric``, built from the synchronizer inputs. The chip treats both pins as asynchronous inputs under the 7.5 ns maximum delay that the block's constraints give them, without clock latency.

Test
----

In scan shift mode ``scan_en`` and ``scan_mode`` are high, both clock ports carry the 25 MHz shift clock in phase, and both resets are held high. There are eight chains. Chains 0 to 5 hold the ``clk_core`` flops (1,110 or 1,111 each) and chains 6 and 7 the ``clk_fabric`` flops (639 and 640). Each chain starts and ends on a register close to the mean clock arrival.

The SRAM BIST ports are synchronous to ``clk_core`` and work with every lane disabled. The tester raises ``bist_en`` with every ``bist_men`` low, waits two cycles, and keeps every ``bist_men`` low for two cycles before it lowers ``bist_en`` again. Read data appears with a fixed latency of four cycles (interface document, section BIST).

Open items
----------

The sign-off command passes on the fifth pre-release layout, with its release bars too (``signoff run --release`` of 5f3cd9c, SIGNOFF PASS). Three of the project's own checks fail there, each in ``signoff/pending``: the early clock-to-output of the seven handshake outputs in the models (section Timing views), one ``clk_core`` leaf net of 154.2 um against the tree's own target of 120 um, and 93 routed detours against 20. Only the first changes what the chip sees; port-register skew (0.316 ns) and clock slew (62.3 ps) meet their limits.
