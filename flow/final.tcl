# Fill, final views and timing on extracted parasitics
set stage_input build/pompano_rsz/5_4_eco.odb
source flow/common.tcl

# Fill
# Plain fill only, because the decap cells break M1.b next to routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/5_3_fill.odb

check_antennas -report_file $build/reports/final_antennas.rpt

# Unique names
# insert_buffer gives a buffer and its new net the same name when both take
# one prefix (the tree stage's clock_split), and a Verilog reader refuses a
# cell and a net of one name, so such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 841 "Renamed $renamed nets that shared an instance's name."

# Views
# They are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# Extraction
# One nominal extraction, then a copy a corner with the capacitance scaled by
# 1.12 (slow) and 0.88 (fast), the spread that sign-off gives these rules.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set source [open $build/6_final.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set copy [open $build/6_final_$corner.spef w]
  puts -nonewline $copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $copy
  read_spef -corner $corner $build/6_final_$corner.spef
}

# Timing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set summary [open $build/reports/final_timing.rpt w]
puts $summary [format "setup WNS slow %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "setup TNS slow %.3f ns" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "hold WNS fast %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
puts $summary [format "hold WNS slow %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_design_area
