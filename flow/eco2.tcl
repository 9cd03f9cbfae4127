# Second post-route repair, by hand on the remaining misses
set stage_input build/pompano_rsz/5_3_eco.odb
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
# As in eco.tcl, in a session of its own, because extract_parasitics drops the
# router's patches on every wire of the session.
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
# max_fanout_violation_count crashes this release, so the report is counted.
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

# Paths into the SRAM inputs
proc macro_paths {limit} {
  set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter direction==input]
  set ends {}
  foreach path [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 100 \
      -slack_max $limit -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

# New cell between a driver and some of its loads
# insert_buffer stops on EST-0104 once the SPEF is read, so the cell and its
# net are made in the database.
proc insert_cell {name master net_name driven_pins x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  foreach pin $driven_pins {
    set term [sta::sta_to_db_pin [get_pins $pin]]
    set old [$term getNet]
    $term disconnect
    $term connect $net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm X] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc pin_location {pin} {
  set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  return [lmap dbu [$inst getLocation] {ord::dbu_to_microns $dbu}]
}

# Parasitics
# The SDC is read after the SPEF, because its port budgets take the mean clock
# arrival at the moment it is read.
estimate_parasitics -placement
extract_corners $stage_input 5_3_eco
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set before [figures $build/reports/eco2_electrical_before.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco2_setup_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/eco2_hold_before.rpt
foreach end [macro_paths 0.0] {
  utl::info FLW 831 "Macro input [lindex $end 0] misses setup by [format %.3f [expr {-[lindex $end 1]}]] ns."
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
global_route -start_incremental

# SRAM enable of lane 0 row buffer
# The path from u_bist_if.gen_lane[0].enable_reg crosses the die twice. The
# inverter at its far end and the buffer after it drive the long wires with
# 1.47 and 0.82 ns of delay.
replace_cell _74377_ sg13g2_inv_4
replace_cell place20248 sg13g2_buf_4
report_checks -path_delay max -scenes slow -to {gen_lane[0].u_lane.u_rowbuf.u_row_buffer.u_macro/A_MEN} \
  -fields {cap slew fanout} -digits 3

# Capacitance
# sdfrbpq_2 is allowed 0.6 pF against 0.3 pF for sdfrbpq_1. The last six
# registers read 0.28 to 0.30 pF and are upsized as well, because the reroute
# of their neighbours took two such outputs over the limit in the first run of
# this stage.
set heavy_registers {
  gen_lane[0].u_lane.u_vaccum.held_sum[11]_reg
  gen_lane[0].u_lane.u_vaccum.held_sum[18]_reg
  gen_lane[0].u_lane.u_vaccum.held_sum[19]_reg
  gen_lane[0].u_lane.u_vaccum.held_sum[20]_reg
  gen_lane[0].u_lane.u_vaccum.sum_col[1]_reg
  gen_lane[0].u_lane.u_vaccum.sum_col[3]_reg
  gen_lane[0].u_lane.u_vaccum.sum_col[4]_reg
  u_bist_if.bist_dout[42]_reg
  gen_lane[0].u_lane.u_rowbuf.row_line[7]_reg
  gen_lane[0].u_lane.u_vaccum.held_sum[22]_reg
  gen_lane[0].u_lane.u_ctrl.applied[119]_reg
  gen_lane[0].u_lane.u_vaccum.sum_col[5]_reg
  gen_lane[0].u_lane.u_vaccum.sum_col[0]_reg
  gen_lane[0].u_lane.u_vaccum.take_stored_reg
}
foreach register $heavy_registers {
  replace_cell $register sg13g2_sdfrbpq_2
}

# Slew on _27194_
# o21ai has no stronger variant, so a buffer next to _59981_ takes over the
# long wire to _59982_ and its antenna diode.
set driver [pin_location _59981_/Y]
insert_cell eco2_slew_buffer sg13g2_buf_4 eco2_slew_net {_59982_/B1 ANTENNA_3/A} \
  [expr {[lindex $driver 0] + 5}] [lindex $driver 1]

# Hold guards
# The faster held_sum[20] and held_sum[22] outputs and the faster _27194_ take
# 0.20, 0.20 and 0.38 ns of hold slack from the paths into the pins below,
# which then fail or come within 0.03 ns at fast. Each pin gets a delay cell,
# where setup has over 2.9 ns to spare.
set guarded_pins {
  gen_lane[0].u_lane.u_ctrl.applied[123]_reg/SCD sg13g2_dlygate4sd1_1
  gen_lane[0].u_lane.u_ctrl.applied[122]_reg/SCD sg13g2_dlygate4sd1_1
  u_regfile.gen_lane[0].pending_bank[126]_reg/D sg13g2_dlygate4sd2_1
}
set count 0
foreach {pin master} $guarded_pins {
  incr count
  insert_cell eco2_hold_$count $master eco2_hold_${count}_net [list $pin] {*}[pin_location $pin]
}

# Edits in this session
# New nets carry no parasitics here, so these lines are only a first look.
report_checks -path_delay max -scenes slow -through _59981_/Y -fields {cap slew fanout} -digits 3
foreach {pin master} $guarded_pins {
  report_checks -path_delay min -scenes fast -to $pin -digits 3 -format end
}
foreach register $heavy_registers {
  report_checks -path_delay min -scenes fast -from $register -digits 3 -format end
}
report_check_types -max_slew -max_capacitance -violators
foreach end [macro_paths 0.0] {
  utl::warn FLW 832 "Macro input [lindex $end 0] still misses setup by [format %.3f [expr {-[lindex $end 1]}]] ns."
}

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
utl::info FLW 833 "Edits added $added cells and resized $resized."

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
  utl::error FLW 834 "$violations cells are not legally placed."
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
utl::info FLW 835 "Removed the wires of $rerouted changed nets."
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_eco2.rpt

# Detailed route
detailed_route -output_drc $build/reports/eco2_drt_violations.rpt -verbose 1

# Antennas
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $build/reports/eco2_drt_violations.rpt -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build/reports/eco2_antennas.rpt]
set drvs [drt::detailed_route_num_drvs]
write_db $build/5_4_eco.odb

# Timing after the repair
extract_corners $build/5_4_eco.odb 5_4_eco
read_sdc constraints/func.sdc
set after [figures $build/reports/eco2_electrical.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco2_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/eco2_hold.rpt
foreach {pin master} $guarded_pins {
  report_checks -path_delay min -scenes fast -to $pin -digits 3 -format end >> $build/reports/eco2_hold.rpt
}

# Summary
set summary [open $build/reports/eco2.rpt w]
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
puts $summary "cells added $added, resized $resized"
puts $summary "nets rerouted $rerouted"
puts $summary "router violations $drvs"
puts $summary "antenna rounds $rounds, nets still over $antennas"
puts $summary "run time [expr {([clock seconds] - $start) / 60}] min"
close $summary
