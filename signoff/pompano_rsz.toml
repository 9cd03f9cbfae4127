# Pompano-RSZ, the flat hard macro
include = "signoff/pompano_rsz.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from one source, and the fabric edges fall on every other core edge
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/pompano_rsz/1_synth.v"
odb = "build/pompano_rsz/6_final.odb"
gds = "build/pompano_rsz/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "board resets, asynchronous at the pins; each enters its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["m_axis_tdest[1]", "s_axil_bresp", "s_axil_rresp", "s_axil_rdata[31]"]
reason = "with two lanes TDEST bit 1 is always 0, every AXI4-Lite response is OKAY, and no register has a bit 31"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word aligned, the protection attributes are ignored, and no register has bits 30 or 31"

[[retimed]]
registers = ["u_axis_out.skid_word"]
reason = "every lane word has TKEEP bit 0 set, so synthesis replaces the skid buffer's copy of it by a constant; the output register's TKEEP bit 0 then differs from the RTL only from start states that no reset leaves"

# Hand-off views, committed from make views-update
[[rebuilt]]
committed = "views/pompano_rsz.lef"
built = "build/pompano_rsz/views/pompano_rsz.lef"

[[rebuilt]]
committed = "views/pompano_rsz_*.lib"
built = "build/pompano_rsz/views/pompano_rsz_*.lib"
