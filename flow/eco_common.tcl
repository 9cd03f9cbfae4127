# Post-route repair pass shared by the two repair stages

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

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
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $build/logs/${name}_rcx.log << "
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
  }
  read_corner_spefs $name
}

proc read_corner_spefs {name} {
  global build
  foreach corner {slow fast} {
    read_spef -corner $corner $build/objects/${name}_$corner.spef
  }
}

# Fanout without antenna diodes
# The timer counts a diode as a load, sign-off sets diodes aside, and the
# antenna rounds put up to 8 diodes on one rerouted register output.
proc fanout_without_diodes {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

# Limit violators
# The report is read, because max_fanout_violation_count crashes this release
# of the tool. A violator line outside a known section stops the stage, so
# that a change of the report format cannot read as clean.
proc limit_violators {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set found {slew {} capacitance {} fanout {} diode_fanout {}}
  set check ""
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      continue
    }
    if {[string match *(VIOLATED)* $line]} {
      if {$check eq "" || [llength $line] ni {4 5}} {
        utl::error FLW 864 "Unexpected line in $report: $line"
      }
      if {$check eq "fanout" && [get_ports -quiet [lindex $line 0]] eq ""
          && [fanout_without_diodes [lindex $line 0]] <= [lindex $line 1]} {
        dict lappend found diode_fanout [lindex $line 0]
        continue
      }
      dict lappend found $check [lrange $line 0 2]
    }
  }
  close $source
  return $found
}

# Endpoint slacks below a limit (ns)
proc endpoint_slacks {delay scene limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}

# Slack and violations
proc figures {report} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set limits [limit_violators $report]
  return [dict create \
    setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    hold_wns [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
    setup [endpoint_slacks max slow -1e-6] \
    hold [endpoint_slacks min fast -1e-6] \
    slew [dict get $limits slew] \
    capacitance [dict get $limits capacitance] \
    fanout [dict get $limits fanout] \
    diode_fanout [dict get $limits diode_fanout]]
}

# Violation counts
proc kind_count {figures kind} {
  if {$kind in {setup hold}} {
    return [dict size [dict get $figures $kind]]
  }
  return [llength [dict get $figures $kind]]
}

proc violation_count {figures} {
  set count 0
  foreach kind {setup hold slew capacitance fanout} {
    incr count [kind_count $figures $kind]
  }
  return $count
}

# Timing reports
proc timing_reports {prefix suffix} {
  global build
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $build/reports/${prefix}_setup$suffix.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    > $build/reports/${prefix}_hold$suffix.rpt
}

# Pins of each signal net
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

proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Added and resized cells
proc changed_cells {block masters} {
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
  return [list $added $resized $removed $moving]
}

# Legalize the changed cells only
proc legalize_changed {block moving} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Room for upsized cells
  # In the second build of release 1.2 the second pass upsized 23 registers,
  # and two of them, in the full rows of lane 0's accumulator, found no room
  # among the locked cells (DPL-0036). Where that happens, the cells within
  # 30 um of a moving cell are freed as well and the legalizer runs again;
  # their nets are rerouted with the rest, since their pins moved.
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 824 "Legalization with only the changed cells free failed: $message"
    set reach [expr {30 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    dict for {name value} $moving {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
    }
    set still {}
    set freed 0
    foreach inst $locked {
      lassign [$inst getLocation] x y
      set near 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        $inst setPlacementStatus PLACED
        incr freed
      } else {
        lappend still $inst
      }
    }
    set locked $still
    # More than a few hundred freed cells show that placement left no room
    # where the repair works: the rerun of the second build's pass freed 3,712
    # and did not converge. That is fixed at placement, so the stage stops.
    if {$freed > 300} {
      utl::error FLW 826 "Legalization needed $freed cells freed near the changed cells (at most 300): placement leaves no room there."
    }
    utl::info FLW 825 "Freed $freed cells within 30 um of the changed cells and legalized again."
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {$violations > 0} {
    utl::error FLW 822 "$violations cells are not legally placed."
  }
  global_connect
}

# Old wires of changed nets
proc destroy_changed_wires {block pins_before} {
  set rerouted 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  return $rerouted
}

# Route and antenna rounds
# -jumper_only fixed none of the nets that the rounds met on the release layout.
proc route_changed {prefix} {
  global build
  global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_$prefix.rpt
  detailed_route -output_drc $build/reports/${prefix}_drt_violations.rpt -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $build/reports/${prefix}_drt_violations.rpt -verbose 1
    incr rounds
  }
  set antennas [check_antennas -report_file $build/reports/${prefix}_antennas.rpt]
  return [list $rounds $antennas [drt::detailed_route_num_drvs]]
}

# Before-and-after table
proc write_summary {file before after notes} {
  set summary [open $file w]
  puts $summary [format "%-24s %12s %12s" "" "before" "after"]
  foreach label {"setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS fast (ns)" "hold TNS fast (ns)"} \
      key {setup_wns setup_tns hold_wns hold_tns} {
    puts $summary [format "%-24s %12.3f %12.3f" $label [dict get $before $key] [dict get $after $key]]
  }
  foreach label {"setup endpoints failing" "hold endpoints failing" "slew violations" "capacitance violations"
      "fanout violations"} key {setup hold slew capacitance fanout} {
    puts $summary [format "%-24s %12d %12d" $label [kind_count $before $key] [kind_count $after $key]]
  }
  puts $summary [format "%-24s %12d %12d" "violations in all" [violation_count $before] [violation_count $after]]
  puts $summary ""
  foreach line $notes {
    puts $summary $line
  }
  close $summary
}

# Driver and net of a pin
proc pin_driver {pin_name} {
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$term getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list $other $net]
    }
  }
  return [list NULL $net]
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc dont_use {cell} {
  return [expr {[catch {get_property $cell dont_use} flag] == 0 && $flag == 1}]
}

# Next stronger cell of the same function
proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < $best_drive) && ![dont_use $cell]} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Likely causes of remaining violations
proc setup_cause {end predicted} {
  set words {}
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $end] -group_path_count 1] 0]
  if {$path ne ""} {
    lappend words "from [get_full_name [get_property $path startpoint]]"
    set worst 0
    set worst_pin ""
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "output"
          && $arrival - $previous > $worst} {
        set worst [expr {$arrival - $previous}]
        set worst_pin $pin
      }
      set previous $arrival
    }
    if {$worst_pin ne ""} {
      set cap [[get_nets -of_objects $worst_pin] capacitance [sta::find_scene slow] max]
      lappend words [format "slowest stage %s (%s) %.3f ns into %.3f pF" [get_full_name $worst_pin] \
        [get_property [get_cells -of_objects $worst_pin] ref_name] $worst [expr {$cap * 1e12}]]
    }
  }
  if {[[[[sta::sta_to_db_pin [get_pins $end]] getInst] getMaster] isBlock]} {
    lappend words "a macro input, so the path length is set by placement"
  }
  if {$predicted ne "" && $predicted >= 0} {
    lappend words [format "the repair's own timing gave %+.3f ns, so the loss is in the rerouted wires" $predicted]
  }
  return [join $words "; "]
}

proc limit_cause {kind pin} {
  lassign [pin_driver $pin] driver net
  if {$driver eq "NULL"} {
    return "net [$net getName] has no cell driver"
  }
  set master [[[$driver getInst] getMaster] getName]
  set words [list "driver [term_name $driver] ($master)"]
  if {[$net getSigType] eq "CLOCK"} {
    lappend words "clock net, left to the clock-tree stage"
  }
  if {$kind eq "fanout"} {
    set diodes 0
    foreach term [$net getITerms] {
      if {[string match *antenna* [[[$term getInst] getMaster] getName]]} {
        incr diodes
      }
    }
    if {$diodes > 0} {
      lappend words "$diodes of its loads are antenna diodes from the routing of this pass"
    }
    return [join $words ", "]
  }
  set cap [[get_nets -of_objects [get_pins [term_name $driver]]] capacitance [sta::find_scene slow] max]
  lappend words [format "%.3f pF extracted" [expr {$cap * 1e12}]]
  if {[stronger_master $master] eq ""} {
    lappend words "no stronger variant, so only a buffer on the wire can fix it"
  }
  return [join $words ", "]
}

# Failure with the remaining violations named
proc report_remaining {prefix pass reason figures predicted fatal} {
  global build
  set lines {}
  dict for {end slack} [dict get $figures setup] {
    set hint ""
    catch {set hint [setup_cause $end [expr {[dict exists $predicted $end] ? [dict get $predicted $end] : ""}]]}
    lappend lines [format "setup %s %.3f ns: %s" $end $slack $hint]
  }
  dict for {end slack} [dict get $figures hold] {
    lappend lines [format "hold %s %.3f ns: a faster driver or a changed wire took the margin" $end $slack]
  }
  foreach kind {slew capacitance fanout} {
    foreach item [dict get $figures $kind] {
      lassign $item pin limit value
      set hint ""
      if {[catch {set hint [limit_cause $kind $pin]} message]} {
        set hint $message
      }
      lappend lines "$kind $pin $value (limit $limit): $hint"
    }
  }
  set file $build/reports/${prefix}_remaining.rpt
  set remaining [open $file w]
  puts $remaining $reason
  foreach line $lines {
    puts $remaining $line
  }
  close $remaining
  set shown [lrange $lines 0 9]
  if {[llength $lines] > 10} {
    lappend shown "... [expr {[llength $lines] - 10}] more"
  }
  set message "Repair pass $pass: $reason. Remaining ([llength $lines], all in $file):\n  [join $shown "\n  "]"
  if {$fatal} {
    utl::error FLW 860 "Did not converge. $message"
  }
  utl::warn FLW 865 $message
}

# Loaded register outputs
# repair_design checks the extracted load but buffers on the placement
# estimate, which reads these nets 5 to 6 times low, and it never resizes a
# register for its capacitance limit. So every register whose output is over
# 90% of its Liberty limit takes the next drive strength (sdfrbpq_2 allows
# 0.6 pF against 0.3 pF), whether or not it is over the limit itself. The
# share is set by the sign-off target, no pin over 95% of its limit, and the
# measured gap between this flow's extraction and sign-off's: in the
# pre-release build the last pass read gen_lane[0].u_lane.u_vaccum.held_sum[14]_reg/Q
# under its 300 fF limit and sign-off read 301 fF, and a rerouted neighbour
# can add a few percent more. A register over its limit with no stronger
# variant stops the stage.
set register_share 0.9

proc register_capacitance_limit {master} {
  global platform register_limits
  if {![info exists register_limits]} {
    set source [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set register_limits [read $source]
    close $source
  }
  set start [string first "cell (\"$master\")" $register_limits]
  if {$start < 0} {
    set start [string first "cell ($master)" $register_limits]
  }
  set end [string first "cell (" $register_limits [expr {$start + 1}]]
  if {$start < 0 || ![regexp {pin \(Q\) \{[^\}]*?max_capacitance : ([0-9.]+);} \
      [string range $register_limits $start $end] -> limit]} {
    utl::error FLW 856 "No Q capacitance limit for $master in the slow Liberty."
  }
  return [expr {$limit * 1e-12}]
}

proc loaded_registers {share} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set loaded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set term [$inst findITerm Q]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set limit [register_capacitance_limit [$master getName]]
    set cap [[get_nets -of_objects [get_pins [term_name $term]]] capacitance $slow max]
    if {$cap > $share * $limit} {
      lappend loaded [list [$inst getName] [$master getName] $cap $limit]
    }
  }
  return $loaded
}

proc upsize_loaded_registers {loaded} {
  set upsized 0
  foreach item $loaded {
    lassign $item name master cap limit
    set stronger [stronger_master $master]
    if {$stronger eq "" || [[ord::get_db] findMaster $stronger] eq "NULL"} {
      if {$cap > $limit} {
        utl::error FLW 851 "Register $name ($master) misses its capacitance limit and has no stronger variant to take it."
      }
      utl::warn FLW 857 [format "Register %s (%s) is loaded at %.0f%% of its limit and has no stronger variant." \
        $name $master [expr {100.0 * $cap / $limit}]]
      continue
    }
    replace_cell $name $stronger
    incr upsized
  }
  utl::info FLW 853 "$upsized registers loaded over [expr {round(100 * $::register_share)}]% of their limit took the next drive strength."
  return $upsized
}

# Buffers on the remaining violators
# The placement estimate finds no point on these wires that needs a buffer,
# so the single-net repair gets a wire length limit from the extraction. It is
# the distance to the farthest load, scaled by the share of the limit that the
# net may use at a 20% margin.
# rsz::repair_net_cmd is the resizer's internal repair of one net, the step
# that repair_design runs on every net: its arguments are the net, the
# longest wire in metres and the slew and capacitance margins in percent.
# repair_design itself takes no net list, so with a wire limit short enough
# for these nets it would rebuffer every long net of the routed layout.
proc buffer_violator_nets {figures} {
  set block [ord::get_db_block]
  set nets {}
  foreach kind {slew capacitance} {
    foreach item [dict get $figures $kind] {
      lassign $item pin limit value
      lassign [pin_driver $pin] driver net
      if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set share [expr {min(0.8 * $limit / $value, 0.8)}]
      set name [$net getName]
      if {![dict exists $nets $name] || $share < [lindex [dict get $nets $name] 1]} {
        dict set nets $name [list $driver $share "$kind $value over $limit"]
      }
    }
  }
  set count 0
  dict for {name entry} $nets {
    lassign $entry driver share miss
    set net [$block findNet $name]
    lassign [$driver getAvgXY] ok x0 y0
    set reach 0
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] ok x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
    set length [expr {max(20.0, [ord::dbu_to_microns $reach] * $share)}]
    set insts [llength [$block getInsts]]
    rsz::repair_net_cmd [get_nets $name] [expr {$length * 1e-6}] 10 10
    set added [expr {[llength [$block getInsts]] - $insts}]
    utl::info FLW 854 [format "%s: %s, repair_net at %.0f um added %d buffers." $name $miss $length $added]
    incr count $added
  }
  return $count
}

# Nets whose fanout is over the limit only with their antenna diodes, set
# dont_touch for the electrical repair; returns them
proc held_diode_nets {figures} {
  set held {}
  foreach pin [lsort -unique [dict get $figures diode_fanout]] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength $net] != 1} {
      utl::error FLW 868 "Fanout violator $pin has no single net."
    }
    set_dont_touch $net
    lappend held $net
  }
  utl::info FLW 869 "[llength $held] nets over the fanout limit only with their antenna diodes are held out of the electrical repair."
  return $held
}

# Settling round
# The repair sizes the cells that it adds or changes on the placement estimate
# of their nets, which can read a routed net several times low, so a net that
# the pass changed can miss once it is routed. A settling round runs on the
# extraction of the routed pass, where every net has its extracted
# parasitics: the driver of each slew or capacitance violator takes the next
# drive strength (a buffer on the wire where there is none), setup is repaired
# by sizing and pin swaps only, which add no net, and hold is repaired last.
# The changed cells are legalized and their nets routed again. It returns the
# counts of changed cells and rerouted nets and the router's figures.
proc settle_round {prefix round spef_name setup_margin hold_margin figures} {
  set block [ord::get_db_block]
  set masters [cell_masters $block]
  set pins_before [net_pins $block]
  global_route -start_incremental
  set upsized 0
  set seen {}
  foreach kind {slew capacitance} {
    foreach item [dict get $figures $kind] {
      lassign [pin_driver [lindex $item 0]] driver net
      if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [$driver getInst] in $seen} {
        continue
      }
      lappend seen [$driver getInst]
      set stronger [stronger_master [[[$driver getInst] getMaster] getName]]
      if {$stronger ne "" && [[ord::get_db] findMaster $stronger] ne "NULL"} {
        replace_cell [[$driver getInst] getName] $stronger
        incr upsized
      }
    }
  }
  # After replace_cell the next repair command stops with EST-0104: every net
  # is estimated again and the extraction read over the estimate.
  estimate_parasitics -placement
  read_corner_spefs $spef_name
  read_sdc constraints/func.sdc
  set buffered [buffer_violator_nets [figures $::build/reports/${prefix}_electrical_settle${round}_repair.rpt]]
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  lassign [changed_cells $block $masters] added resized removed moving
  utl::info FLW 867 "Settling round $round: drivers of [llength $seen] limit violators, $upsized upsized;\
    $buffered buffers on violator nets; $added cells added, $resized resized and $removed removed in all."
  legalize_changed $block $moving
  set rerouted [destroy_changed_wires $block $pins_before]
  lassign [route_changed ${prefix}_settle$round] rounds antennas drvs
  return [list $added $resized $removed $rerouted $rounds $antennas $drvs]
}

# One repair pass
# ECO_PASS_LIMIT (default 2) caps the passes. A pass above it fails on any
# violation in its input.
proc eco_pass {params} {
  global build stage_input
  set start [clock seconds]
  dict with params {}
  set block [ord::get_db_block]
  set name [file rootname [file tail $output]]
  set limit [expr {[info exists ::env(ECO_PASS_LIMIT)] ? $::env(ECO_PASS_LIMIT) : 2}]

  # Parasitics
  # Nets that the repair creates or changes are estimated from placement, and
  # all the others keep their extracted values. The SDC is read after the
  # parasitics, because its port budgets take the mean clock arrival at the
  # moment it is read.
  estimate_parasitics -placement
  set input_name [file rootname [file tail $stage_input]]
  extract_corners $stage_input $input_name
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set before [figures $build/reports/${prefix}_electrical_before.rpt]
  timing_reports $prefix _before
  utl::info FLW 861 "Pass $pass input has [violation_count $before] violations."

  if {$pass > $limit} {
    if {[violation_count $before] > 0} {
      write_summary $build/reports/$prefix.rpt $before $before [list "NOT RUN: pass $pass over ECO_PASS_LIMIT=$limit"]
      report_remaining $prefix $pass "pass $pass is over ECO_PASS_LIMIT=$limit and its input is not clean" $before {} 1
    }
  }
  # Work below the limits
  # A pass runs on the margins too: on an endpoint within its setup margin,
  # and in the targeted pass on a register loaded over its share of the limit,
  # because sign-off's extraction reads the same layout a little differently.
  set near_setup [dict size [endpoint_slacks max slow $setup_margin]]
  set loaded {}
  if {$targeted} {
    set loaded [loaded_registers $::register_share]
  }
  utl::info FLW 866 "Pass $pass input has $near_setup endpoints within the setup margin of $setup_margin ns\
    and [llength $loaded] registers to upsize."
  if {[violation_count $before] == 0 && $near_setup == 0 && [llength $loaded] == 0} {
    utl::info FLW 862 "Pass $pass input is clean; written unchanged."
    write_db $output
    write_summary $build/reports/$prefix.rpt $before $before [list "input clean, nothing repaired"]
    return
  }

  set masters [cell_masters $block]
  set pins_before [net_pins $block]
  global_route -start_incremental

  # Loaded registers
  # After replace_cell the next repair command stops with EST-0104, so all
  # nets are estimated again and the extraction is read over them. A resized
  # cell keeps its wires, and its nets keep their extracted values.
  set upsized 0
  set buffered 0
  if {$targeted} {
    set upsized [upsize_loaded_registers $loaded]
    if {$upsized > 0} {
      estimate_parasitics -placement
      read_corner_spefs $input_name
      read_sdc constraints/func.sdc
    }
  }

  # Electrical repair
  # Liberty gives the limits (300 fF, 2.51 ns, fanout 8). The margins cover
  # the new nets, whose routed length is not yet known, and bring the SRAM BIST
  # data pins under their typical-corner limit of 0.476 ns, a corner this flow
  # does not load. Clock nets are left to the tree stage.
  # Nets over the fanout limit only by their antenna diodes are held out of
  # it. The tool counts a diode as a load and splits such a net behind a new
  # buffer, which it sizes on the placement estimate of a net that is already
  # routed. In a clean build of 7f9f335, place19459 (sg13g2_buf_1) drove eight
  # of lane 0's reset pins and a diode from the global route's antenna repair,
  # a fanout of 9 to the tool, and the first pass put fanout28666
  # (sg13g2_buf_1) behind it, which drove the eight pins at 0.20 pF in 1.16 ns
  # and took a diode of its own. Sign-off sets diodes aside, and so does this
  # flow's count.
  set held [held_diode_nets [figures $build/reports/${prefix}_electrical_design.rpt]]
  repair_design -slew_margin $slew_cap_margin -cap_margin $slew_cap_margin
  foreach net $held {
    unset_dont_touch $net
  }
  if {$targeted} {
    set buffered [buffer_violator_nets [figures $build/reports/${prefix}_electrical_repair.rpt]]
  }

  # Setup at slow
  # Buffering moves are skipped. They build the buffer tree from the global
  # route, and the route loaded from the routed database does not reach the
  # pins (GRT-0703).
  repair_timing -setup -setup_margin $setup_margin -skip_buffering

  # Hold at fast
  # Hold repair runs last, because faster drivers take hold slack from the
  # paths they launch. The margin covers the 10 ps between this flow's extraction and sign-off's
  # on the first route and the unrouted length of the new nets. scan_en is
  # freed as at global route, so that shift paths are repaired too.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]

  # Slack as the repair sees it
  set predicted [endpoint_slacks max slow 0.5]
  set repair_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]

  lassign [changed_cells $block $masters] added resized removed moving
  utl::info FLW 821 "Repair added $added cells, resized $resized and removed $removed."
  legalize_changed $block $moving
  set rerouted [destroy_changed_wires $block $pins_before]
  utl::info FLW 823 "Removed the wires of $rerouted changed nets."
  lassign [route_changed $prefix] rounds antennas drvs
  set unchecked [file rootname $output]_unchecked.odb
  write_db $unchecked

  # Timing after the repair
  extract_corners $unchecked $name
  read_sdc constraints/func.sdc
  set after [figures $build/reports/${prefix}_electrical.rpt]
  timing_reports $prefix ""

  set notes [list "cells added $added, resized $resized, removed $removed" "nets rerouted $rerouted"]
  # The gap between the pass's own timing and the extraction that follows it
  lappend notes [format "setup WNS slow as the repair saw it %.3f ns, on the extraction after it %.3f ns (gap %.3f ns)" \
    $repair_setup [dict get $after setup_wns] [expr {$repair_setup - [dict get $after setup_wns]}]]
  if {$targeted} {
    lappend notes "registers upsized by rule $upsized, buffers on violator nets $buffered"
  }
  lappend notes "router violations $drvs" "antenna rounds $rounds, nets still over $antennas"

  # Settling rounds
  # Up to settle_rounds rounds (flow/eco2.tcl) run while violations remain. A
  # round that leaves no fewer violations than the database before it ends
  # the rounds, and the database with the fewest is kept as the pass's
  # output; its figures are the pass's.
  set kept $unchecked
  set kept_round 0
  set spef_name $name
  for {set round 1} {$round <= $settle_rounds && [violation_count $after] > 0} {incr round} {
    lassign [settle_round $prefix $round $spef_name $setup_margin $hold_margin $after] \
      added resized removed rerouted rounds antennas drvs
    set round_db [file rootname $output]_settle${round}_unchecked.odb
    write_db $round_db
    set spef_name ${name}_settle$round
    extract_corners $round_db $spef_name
    read_sdc constraints/func.sdc
    set settled [figures $build/reports/${prefix}_electrical_settle$round.rpt]
    timing_reports $prefix _settle$round
    lappend notes [format "settling round %d: cells added %d, resized %d, removed %d, nets rerouted %d,\
      router violations %d, antenna rounds %d, nets still over %d; violations %d before, %d after, setup WNS %.3f ns,\
      hold WNS %.3f ns" $round $added $resized $removed $rerouted $drvs $rounds $antennas \
      [violation_count $after] [violation_count $settled] [dict get $settled setup_wns] [dict get $settled hold_wns]]
    if {[violation_count $settled] >= [violation_count $after]} {
      lappend notes "settling round $round did not reduce the violations; the database before it is kept"
      break
    }
    set after $settled
    set kept $round_db
    set kept_round $round
  }
  if {$kept_round > 0} {
    file copy -force $build/reports/${prefix}_setup_settle$kept_round.rpt $build/reports/${prefix}_setup.rpt
    file copy -force $build/reports/${prefix}_hold_settle$kept_round.rpt $build/reports/${prefix}_hold.rpt
    file copy -force $build/reports/${prefix}_electrical_settle$kept_round.rpt $build/reports/${prefix}_electrical.rpt
    lappend notes "kept the database of settling round $kept_round"
    set predicted {}
  }
  lappend notes "run time [expr {([clock seconds] - $start) / 60}] min"
  # Convergence
  # A pass must leave fewer violations than it found. One that does not stops
  # the stage and keeps its database under the unchecked name. What the last
  # pass leaves is listed and warned of, and sign-off judges it.
  set count_before [violation_count $before]
  set count_after [violation_count $after]
  if {$count_after > 0 && $count_after >= $count_before} {
    set reason "$count_after violations after it, $count_before before"
    write_summary $build/reports/$prefix.rpt $before $after [concat $notes [list "NOT CONVERGED: $reason"]]
    report_remaining $prefix $pass $reason $after $predicted 1
  }
  if {$last && $count_after > 0} {
    report_remaining $prefix $pass "$count_after violations remain after the last pass ($count_before before it)" \
      $after $predicted 0
    lappend notes "REMAINING after the last pass: $count_after, listed in ${prefix}_remaining.rpt"
  }
  write_summary $build/reports/$prefix.rpt $before $after $notes
  file rename -force $kept $output
  utl::info FLW 863 "Pass $pass converged: $count_before violations before, $count_after after."
}
