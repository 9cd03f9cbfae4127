Pompano-RSZ interface
=====================

This document gives what is seen at the block's ports and registers, in enough detail to verify the block from it. The arithmetic and the tensor rules are in the specification (Pompano-RSZ specification, sections Arithmetic and Tensors). ``LANES`` is 2.

Ports
-----

Clocks, resets and scan:

================== ===== ===== ===================================================================
port               dir   width description
================== ===== ===== ===================================================================
``clk_core``       in    1     core clock, 7.5 ns
``clk_fabric``     in    1     fabric clock, 15 ns, rising edges on every other core rising edge
``rst_core_n``     in    1     core reset, active low
``rst_fabric_n``   in    1     fabric reset, active low
``scan_en``        in    1     scan shift enable, 0 in functional mode
``scan_mode``      in    1     scan mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs, 0 in functional mode
================== ===== ===== ===================================================================

ISP stream (AXI4-Stream slave, ``clk_core``):

================== ===== ===== ===================================================================
port               dir   width description
================== ===== ===== ===================================================================
``s_axis_tdata``   in    48    two pixels, pixel 0 in bits 23:0, R in the low byte of each
``s_axis_tuser``   in    1     start of frame, on the frame's first beat
``s_axis_tlast``   in    1     end of line, on the line's last beat
``s_axis_tvalid``  in    1     beat valid
``s_axis_tready``  out   1     high except while the core is in reset
================== ===== ===== ===================================================================

DMA stream (AXI4-Stream master, ``clk_core``):

================== ===== ===== ===================================================================
port               dir   width description
================== ===== ===== ===================================================================
``m_axis_tdata``   out   64    tensor bytes, byte 0 in bits 7:0
``m_axis_tkeep``   out   8     valid bytes, all ones but on a tensor's last word
``m_axis_tlast``   out   1     last word of a tensor
``m_axis_tdest``   out   2     lane number
``m_axis_tvalid``  out   1     word valid
``m_axis_tready``  in    1     DMA ready
================== ===== ===== ===================================================================

AXI4-Lite slave (``clk_fabric``): ``s_axil_awaddr[11:0]``, ``s_axil_awprot[2:0]``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arprot[2:0]``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``.

SRAM BIST (``clk_core``):

================== ===== ============ ===============================================================
port               dir   width        description
================== ===== ============ ===============================================================
``bist_en``        in    1            BIST enable for every SRAM
``bist_men``       in    2*LANES      memory enable per SRAM
``bist_wen``       in    1            write enable
``bist_ren``       in    1            read enable
``bist_addr``      in    8            address
``bist_din``       in    48           write data
``bist_bm``        in    48           write bit mask
``bist_sel``       in    3            SRAM whose read data appears on ``bist_dout``
``bist_dout``      out   48           read data
================== ===== ============ ===============================================================

SRAM number ``2k`` is lane ``k``'s column-sum SRAM and ``2k+1`` its row buffer.

ISP stream
----------

Every beat with ``s_axis_tvalid`` and ``s_axis_tready`` high is accepted. The block never lowers ``s_axis_tready`` outside reset, so the ISP may send a beat in every cycle. A frame starts at a beat with ``tuser`` high, which is pixel 0 and 1 of line 0. Lines end at a beat with ``tlast`` high, so every line has an even number of pixels. Beats before the first frame start after a core reset are ignored. A frame ends with the next frame start. Pixel and line counts saturate at 4,095, and frames of up to 2,048 pixels by 2,048 lines are supported.

DMA stream
----------

Each lane's tensor is a sequence of words with the lane number in ``m_axis_tdest``, ending with ``m_axis_tlast``. The output arbiter takes one word at a time from the lanes in round-robin order, so words of different lanes interleave. Within a lane, words keep their order and tensors do not overlap. ``m_axis_tvalid`` stays high until the word is taken and the word does not change meanwhile. ``m_axis_tready`` may be low for any time. A stall of up to 37 cycles with every lane at its highest rate is always absorbed, and a longer one can overflow a lane FIFO (specification, section Lane FIFO and DMA stalls).

Registers
---------

The register file is at ``s_axil_*`` on the fabric clock. Lane ``k`` has its registers at ``0x100*(k+1)``. Every register is 32 bits wide, and bits not listed read 0 and ignore writes. Address bits 1:0 are ignored. Addresses not listed read 0, writes to them are ignored, and every response is OKAY. ``awprot`` and ``arprot`` are ignored, and ``wstrb`` selects the bytes written.

Global registers:

======= =========== ====== ==============================================
offset  name        access fields
======= =========== ====== ==============================================
0x000   ID          RO     0x5253_5A31
0x004   LANES       RO     [2:0] number of lanes
======= =========== ====== ==============================================

Lane registers, at the lane's base. Fields are clamped when written, so that a read returns what the lane will use. The reset value of each field is in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 60 12

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x00
     - CONTROL
     - RW
     - [0] enable
     - 0
   * - 0x04
     - CROP
     - RW
     - [11:0] crop_x (pixel), [27:16] crop_y (line)
     - 0, 0
   * - 0x08
     - RATIO
     - RW
     - [4:0] hratio, clamped to 4..16, [12:8] vratio, clamped to 1..16
     - 4, 1
   * - 0x0C
     - SOURCE
     - RW
     - [8:0] source columns, clamped to 1..256, [27:16] source rows, 1..2048
     - 1, 1
   * - 0x10
     - OUTPUT
     - RW
     - [8:0] out_w, clamped to 1..256, [27:16] out_h, clamped to 1..2048
     - 1, 1
   * - 0x14
     - X_INIT
     - RW
     - [19:0] x_init, 8.12
     - 0
   * - 0x18
     - X_STEP
     - RW
     - [19:0] x_step, 8.12, an integer part of 0 is stored as 1
     - 0x01000
   * - 0x1C
     - Y_INIT
     - RW
     - [22:0] y_init, 11.12
     - 0
   * - 0x20
     - Y_STEP
     - RW
     - [22:0] y_step, 11.12, an integer part of 0 is stored as 1
     - 0x001000
   * - 0x24
     - OFFSET_R
     - RW
     - [23:0] offset of R
     - 0
   * - 0x28
     - OFFSET_G
     - RW
     - [23:0] offset of G
     - 0
   * - 0x2C
     - OFFSET_B
     - RW
     - [23:0] offset of B
     - 0
   * - 0x30
     - SCALE
     - RW
     - [9:0] scale of R, [19:10] of G, [29:20] of B
     - 0
   * - 0x34
     - SHIFT
     - RW
     - [4:0] rounding shift
     - 0
   * - 0x38
     - UPDATE
     - RW
     - write [0] = 1: update; read [0]: update pending, 1 from an update and from every reset (power-up included) until the frame start that copies the pending bank
     - 1
   * - 0x3C
     - STATUS
     - RW1C
     - sticky [0] done, [1] short_frame, [2] short_line, [3] beyond, [4] overflow, [5] skipped, [6] bist_overlap; levels [16] busy, [17] update pending, as UPDATE [0]
     - [17] 1, others 0
   * - 0x40
     - TENSORS
     - RO
     - [15:0] tensors completed since the last core reset, wrapping to 0 after 65,535
     - 0

The clamps apply to each field on its own. A value below the range is stored as the range's lowest value and one above it as the highest.

Settings update
~~~~~~~~~~~~~~~

Software writes the settings (CONTROL to SHIFT) into staging registers, which have no effect on their own. A write of 1 to UPDATE bit 0 moves every staging register into the lane's pending bank in one fabric cycle and marks the update pending. The lane copies the pending bank at the next frame start at which the previous tensor started at least 32 beats earlier, and then clears pending. Every reset marks an update pending too (the reload), so that frame start copies the bank, which after a fabric reset holds the reset values. A frame start at which the copy takes place uses the new settings from its first beat. A tensor already in the lane keeps its own settings until its last word is queued.

Where requests meet:

- a second update before the copy replaces the pending bank, and only the newer settings are used,
- an update whose fabric edge coincides with the core edge of a frame-start copy is never lost. That frame start copies either the old or the new bank, and the new bank is copied at the latest at the next frame start. The same bank can be copied at two frame starts,
- a change of a staging register without an update has no effect on any tensor, whenever it is written.

Status
~~~~~~

The sticky bits are set by the lane's events and cleared by writing 1 to them. ``done`` is set when a tensor's last word is queued and TENSORS counts the same events. ``skipped`` is set for a frame that the lane does not start while enabled, and for a cancelled tensor. An event in the same core cycle as the first core edge of a clear wins, so the bit stays set. A clear never removes an event that happened after the clear's write was accepted. ``busy`` is high from a tensor's frame start until its window has ended (or a shortfall has ended its input and reached the packer) and its last word has left the lane FIFO. The status is at most two fabric cycles old when it is read.

Access order
~~~~~~~~~~~~

The write address and the write data are taken independently. Each is taken when its valid is high, the slave holds no earlier one and no write response is waiting. A read is taken when ``arvalid`` is high and no read is in progress. Every access is registered before it acts. With the handshake at rising edge E (for a write, the later of the address and data handshakes), the write is made, or ``rdata`` is loaded, at E+1, and ``bvalid`` or ``rvalid`` is high from just after E+1, so the response is taken at E+2 at the earliest. ``arready`` stays low from its handshake until the read response is taken, and ``awready`` and ``wready`` stay low from theirs until the write response is taken, so each direction completes at most one access every three fabric cycles. A read and a write accepted in the same cycle to one address return the value from before the write, and a read accepted at a later edge returns the new value. One write and one read may be outstanding, each until its response is taken.

Resets
------

Both clocks must run during either reset.

============== ============================ ================================================================================
reset          minimum length               effect
============== ============================ ================================================================================
rst_core_n     4 clk_core cycles            tensors in flight, lane FIFOs, output register and lane status are cleared, registers kept, reload at the next frame start
rst_fabric_n   4 clk_fabric cycles          registers return to the reset values above, lane status and TENSORS are kept, every lane is disabled from the next frame start, tensors in flight finish as usual
both           4 clk_fabric cycles          as after power-up
============== ============================ ================================================================================

The lengths cover the two-flop synchronizer and the one cycle that the registers reset through their D input need, and a fabric reset of that length is seen by the core's reload logic. A reset takes effect two cycles of its clock after the input falls and ends two cycles after it rises. While the logic behind a port is in reset, the port accepts nothing: ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low and ``m_axis_tvalid`` is low. They fall just after the second rising edge that sees the input low, together with the logic behind them, so no transfer is taken from the third such edge on, and ``s_axil_bvalid`` and ``s_axil_rvalid`` fall with them. A core reset cuts a tensor that is being delivered, so the DMA must drop an unfinished tensor on each TDEST after it. A fabric reset drops every AXI4-Lite access that was taken and not yet answered, and its response. The first transfer after a reset is accepted at the fourth rising edge of the clock after the reset input rises, at the earliest (two synchronizer stages, then the ready register).

BIST
----

The BIST ports are synchronous to ``clk_core``. Inputs are registered at the pins and once more in each lane before they reach the SRAMs, and ``bist_dout`` is the read capture register of the SRAM that ``bist_sel`` names, registered again at the pins. With the inputs sampled at rising edge ``E``, the SRAM is accessed at ``E+2`` and the read data is on ``bist_dout`` from just after ``E+4`` until the next capture (sample it at ``E+5``). ``bist_sel`` is sampled with the command. A ``bist_sel`` of ``2*LANES`` or above gives 0. A core reset clears the select pipeline, and the capture registers keep their contents through it. After ``rst_core_n`` rises, ``bist_dout`` therefore shows SRAM 0's capture register after the third to the sixth rising edge of ``clk_core``, and from the seventh edge on the capture register that ``bist_sel`` named four edges earlier.

The tester raises ``bist_en`` with every ``bist_men`` low and waits two cycles before the first access, and keeps every ``bist_men`` low for two cycles before it lowers ``bist_en``. The block also holds the SRAMs' ``A_MEN`` low while BIST is enabled and one cycle either side of each change of ``A_BIST_EN``, and ``A_BIST_MEN`` low one cycle either side of each change. ``bist_wen`` and ``bist_ren`` together write and return the written data (the macro's write-through). ``rst_core_n`` stays high during a BIST session. BIST works with every lane disabled and needs no register setting. A tensor that is in a lane while BIST is enabled, or starts during BIST, is a shortfall with the ``bist_overlap`` flag.
