# Post-route repair on extracted parasitics
set stage_input build/pompano_rsz/5_2_route.odb
source flow/common.tcl
set start [clock seconds]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Layers and capacity as at global route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Extraction
# extract_parasitics rewrites every routed wire in the session and drops the
# router's patches, so it runs in a session of its own on the written database.
# Rules, cut resistances and the corner spread (1.12 slow, 0.88 fast) are
# those of sign-off.
proc extract_corners {odb name} {
  global build
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $build/objects/$name.spef
  file delete $spef
  exec openroad -no_init -no_splash -threads 4 -exit -log $build/logs/${name}_rcx.log << "
    read_db $odb
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  " 2>@1
  set source [open $spef]
  set nominal [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [open $build/objects/${name}_$corner.spef w]
    puts -nonewline $copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $copy
    read_spef -corner $corner $build/objects/${name}_$corner.spef
  }
}

# Slack and limit counts
# The limit report is counted, since max_fanout_violation_count crashes in this
# release of the tool.
proc figures {report} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts {slew 0 capacitance 0 fanout 0}
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      continue
    }
    if {[string match *(VIOLATED)* $line]} {
      dict incr counts $check
    }
  }
  close $source
  return [list \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
    {*}[dict values $counts]]
}

# Pins of each signal net, with their cell, place and orientation
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] {
      lappend terms [$term getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Parasitics
# Nets that the repair creates or changes are estimated from placement, and
# all the others keep their extracted values. The SDC is read after the
# parasitics, because its port budgets take the mean clock arrival at the
# moment it is read.
estimate_parasitics -placement
extract_corners $stage_input 5_2_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set before [figures $build/reports/eco_electrical_before.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco_setup_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/eco_hold_before.rpt

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
global_route -start_incremental

# Electrical repair
# Liberty gives the limits (300 fF, 2.51 ns, fanout 8). The 10% margins cover
# the new nets, whose routed length is not yet known, and bring the SRAM BIST
# data pins under their typical-corner limit of 0.476 ns, a corner this flow
# does not load. Clock nets are left to the tree stage.
repair_design -slew_margin 10 -cap_margin 10

# Setup at slow
# Buffering moves are skipped. They build the buffer tree from the global
# route, and the route loaded from the routed database does not reach the
# pins (GRT-0703).
repair_timing -setup -setup_margin 0.05 -skip_buffering

# Hold at fast
# A margin of 0.05 ns covers the 10 ps between this flow's extraction and
# sign-off's on the first route and the unrouted length of the new nets. The
# global-route stage found 0.03 ns too little. scan_en is freed as there, so
# that shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

# Changed cells
set added 0
set resized 0
set moving [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set moving $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set moving $name 1
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
utl::info FLW 821 "Repair added $added cells, resized $resized and removed $removed."

# Legalize the changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 822 "$violations cells are not legally placed."
}
global_connect

# Old wires of changed nets
set pins_after [net_pins $block]
set rerouted 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 823 "Removed the wires of $rerouted changed nets."
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_eco.rpt

# Detailed route
detailed_route -output_drc $build/reports/eco_drt_violations.rpt -verbose 1

# Antennas
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $build/reports/eco_drt_violations.rpt -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
set drvs [drt::detailed_route_num_drvs]
write_db $build/5_3_eco.odb

# Timing after the repair
extract_corners $build/5_3_eco.odb 5_3_eco
read_sdc constraints/func.sdc
set after [figures $build/reports/eco_electrical.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/eco_hold.rpt

# Summary
set summary [open $build/reports/eco.rpt w]
puts $summary [format "%-24s %12s %12s" "" "before" "after"]
foreach label {"setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS fast (ns)" "hold TNS fast (ns)"} \
    old [lrange $before 0 3] new [lrange $after 0 3] {
  puts $summary [format "%-24s %12.3f %12.3f" $label $old $new]
}
foreach label {"slew violations" "capacitance violations" "fanout violations"} \
    old [lrange $before 4 6] new [lrange $after 4 6] {
  puts $summary [format "%-24s %12d %12d" $label $old $new]
}
puts $summary ""
puts $summary "cells added $added, resized $resized, removed $removed"
puts $summary "nets rerouted $rerouted"
puts $summary "router violations $drvs"
puts $summary "antenna rounds $rounds, nets still over $antennas"
puts $summary "run time [expr {([clock seconds] - $start) / 60}] min"
close $summary
