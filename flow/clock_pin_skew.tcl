# Skew allowed between the clk_core and clk_fabric pins, one session a corner.
# The settings, status and clear transfers between the clocks are timed inside
# the block as if both clocks reached their pins at the same instant. A delay d
# of clk_fabric at its pin after clk_core shifts the slack of every path between
# the two clocks: core to fabric gains d of setup and loses d of hold, fabric to
# core loses d of setup and gains d of hold. The worst register-to-register
# slack of each kind gives the skew allowed in each direction, beyond the
# uncertainty and derates the slacks already include.
set corner $::env(SKEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/pompano_rsz
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count 8

set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/${sram}_$sram_corner.lib
# SKEW_ODB names another database, timed on placement estimates, to try the script
if {[info exists ::env(SKEW_ODB)]} {
  read_db $::env(SKEW_ODB)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
} else {
  read_db $build/6_final.odb
  read_spef $build/6_final_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
}

proc worst_slack {from to side} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
               -to [all_registers -clock $to -data_pins] -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 913 "no $side path from $from to $to registers at $corner"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $build/reports/clock_pin_skew_$corner.rpt w]
puts $report "Paths between clk_core and clk_fabric registers at $corner, extracted parasitics, func mode"
set slacks [dict create]
foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
  foreach side {max min} {
    lassign [worst_slack $from $to $side] slack start end
    dict set slacks "$from $side" $slack
    puts $report [format "  %-10s to %-10s %-5s worst slack %+.3f ns  %s -> %s" $from $to \
                    [expr {$side eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
}
set fabric_late [expr {min([dict get $slacks "clk_core min"], [dict get $slacks "clk_fabric max"])}]
set fabric_early [expr {min([dict get $slacks "clk_core max"], [dict get $slacks "clk_fabric min"])}]
puts $report [format "clk_fabric may reach its pin up to %.3f ns after clk_core and up to %.3f ns before it at %s" \
                $fabric_late $fabric_early $corner]
close $report
if {$fabric_late < 0 || $fabric_early < 0} {
  utl::error FLW 914 "a path between the clocks already fails at $corner, see $build/reports/clock_pin_skew_$corner.rpt"
}
