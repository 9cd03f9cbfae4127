# Global placement around the slice registers

set design_dir $::env(DESIGN_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corners
# The SRAM views come from the kit, because the platform's copies give the A_DOUT
# capacitance limit in farads and the resizer then stops on every read pin.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

read_db $design_dir/3_1_slices.odb
read_sdc constraints/func.sdc
# scan_en is left free in the flow, so that its net is buffered and shift paths are repaired too
unset_case_analysis [get_ports scan_en]
source flow/rc_layers.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing estimate for the placer
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# South band
# The placer reads a net across an SRAM as a straight wire, but Metal1 to Metal4
# are blocked over the macro and the route goes round its end. Half-product cones
# of both normalizers had spilled into the band under the row buffers with their
# registers above the macro, so the band is closed to global placement. It is
# opened again afterwards for the port buffers and the legalizer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    lappend south_blockages [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  }
}

# Placement
# Timing-driven placement keeps the buffers of its last virtual repair, which left
# repair_design little to do and ended near zero slack where the plain run stayed
# over a nanosecond short. It takes about ten times as long.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -routability_driven {*}$timing_driven -density $::env(PLACE_DENSITY)

foreach blockage $south_blockages {
  odb::dbBlockage_destroy $blockage
}

# Channel blockages
# detailed_placement takes a partial blockage for a full one and moved every cell that the
# placer had put in the channels out by up to 120 um. Once the placer has held the channels
# to their density the blockages are made soft, so that the legalizer leaves those cells be.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# Supplies of the buffers that timing-driven placement adds
global_connect

write_db $design_dir/3_2_gpl.odb
