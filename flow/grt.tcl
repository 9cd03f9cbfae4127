# Global route and antenna repair
set stage_input build/pompano_rsz/4_cts.odb
source flow/common.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Signals and clocks stay on Metal2 to Metal5 and reach the cell pins on Metal1.
# TopMetal1 carries only the grid, and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity
# Metal2 and Metal3 are cut most, to keep the global route out of the layers
# that the pin access crowds, which shortens the detailed route. Cuts of 0.65
# and 0.5 there overflowed the south band under the east row buffer, where
# Metal3 and Metal5 carry all the horizontal wiring.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_iterations 100 -congestion_report_file $build/reports/grt_congestion.rpt -verbose
write_db $build/5_1_1_route.odb

# Early leaves on the global route
# The tree is balanced on placement estimates. In trial N5 clk_core's
# registers spread over 0.756 ns at slow on the global route, and the worst
# setup path there captured 0.36 ns before the registers' mean, 0.15 ns earlier
# than at the tree. Each leaf whose registers come more than 0.15 ns before
# their clock's mean on the global route gets sg13g2_buf_2 delay cells ahead
# of it, one for each 0.1 ns beyond 0.1 and at most four, as at the tree. The
# cells are legalized and routed before anything is measured again. Late
# leaves are left as they are.
source flow/clock_skew.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
estimate_parasitics -global_routing
set leaf_pins [dict create]
foreach clock {clk_core clk_fabric} {
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} {
      continue
    }
    lappend flops $pin
    set leaf [[[$term getNet] getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      dict lappend leaf_pins [$leaf getName] $pin
      dict set leaf_clock [$leaf getName] $clock
    }
  }
  set clock_mean($clock) [mean_arrival $flops slow]
}
set leaf_plan {}
dict for {leaf pins} $leaf_pins {
  set early [expr {$clock_mean([dict get $leaf_clock $leaf]) - [mean_arrival $pins slow]}]
  set count [expr {min(4, int(($early - 0.1) / 0.1 + 0.5))}]
  if {$early > 0.15 && $count >= 1} {
    lappend leaf_plan [list $leaf $count $early]
  }
}
# A buffer inserted during the incremental route is legalized at once, and
# without a detailed placement earlier in the session that stops the tool in
# the placer (signal 8 in dpl::Opendp::pointOffMacro, seen in trial N7).
detailed_placement
global_route -start_incremental
set grt_leaf_delays 0
foreach entry $leaf_plan {
  lassign $entry leaf count early
  set inst [[ord::get_db_block] findInst $leaf]
  lassign [[$inst findITerm A] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "$leaf/A"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay -net_name clock_delay_net
    incr grt_leaf_delays
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_leaves.rpt
utl::info FLW 911 "[llength $leaf_plan] early leaves on the global route took $grt_leaf_delays delay cells."

# Repair on global-route parasitics
# Routes that go round the macros are far longer than the placement's
# estimate, so slew and setup are repaired again. Each repair is legalized,
# and only the nets that moved are routed again. Hold is mostly left to the
# repair stage on the extracted routed layout: a full hold repair at global
# route legalized the design over 30 times in an hour on a trial, for figures
# that routing changes.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

# The margin of 0.2 ns covers the gap to the extraction that follows routing.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2
remove_rebuffer_chains
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt

# Hold at fast on the global route
# The pass runs only when the worst hold slack is under -0.03 ns, and with no
# margin, so that it stays small. In trial N2 a leaf's wire at global route
# made one scan shift path read -0.083 ns. scan_en is freed as at the tree.
estimate_parasitics -global_routing
if {[sta::worst_slack_scene [sta::find_scene fast] min] < -0.03e-9} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.0
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_hold.rpt
}
write_db $build/5_1_2_repair.odb

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.rpt
write_db $build/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
set summary [open $build/reports/grt_timing.rpt w]
puts $summary [format "setup WNS slow %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "setup TNS slow %.3f ns" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "hold WNS fast %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
puts $summary "early leaf delay cells $grt_leaf_delays"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/grt_hold.rpt
