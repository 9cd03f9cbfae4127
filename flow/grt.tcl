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
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/grt_hold.rpt
