# Gate on a placed database: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies all stop the flow
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
set block [ord::get_db_block]

# Constraints, functional mode
# OpenSTA only warns about a name that matches nothing, so every get_* that
# comes back empty is counted here.
set empty_matches 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} {
      incr ::empty_matches
      puts "CHECK FAIL: COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ""
  rename original_$command $command
}
if {$empty_matches > 0} {
  utl::error FLW 901 "$empty_matches constraints match nothing."
}

# Unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock > $build/reports/check_setup.rpt
set report [read [open $build/reports/check_setup.rpt]]
# check_setup lists every unconstrained endpoint under its count, a pin by its
# instance path and a port by its bare name. It also lists the reset
# synchronizers' first stages, which only the maximum delay of the reset ports
# bounds, so an endpoint with a timed path counts as constrained. A listing
# whose length differs from its count is a report this gate can't read.
set unconstrained 0
set counted 0
set listed 0
set in_list 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    incr counted $count
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    if {[string first / $name] >= 0} {
      set endpoint [get_pins -quiet $name]
    } else {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] == 0} {
      puts "CHECK FAIL: $name is listed unconstrained and names no pin or port"
      incr unconstrained
    } elseif {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
      puts "CHECK FAIL: $name is unconstrained"
      incr unconstrained
    }
    continue
  }
  set in_list 0
}
if {$listed != $counted} {
  utl::error FLW 912 "check_setup counts $counted unconstrained endpoints and lists $listed, see $build/reports/check_setup.rpt."
}
if {$unconstrained > 0} {
  utl::error FLW 902 "$unconstrained unconstrained endpoints, see $build/reports/check_setup.rpt."
}
if {[regexp -line {^Warning: There (?:is|are) (\d+) unclocked register} $report -> count] && $count > 0} {
  utl::error FLW 903 "$count unclocked registers, see $build/reports/check_setup.rpt."
}

# Macros inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "[$inst getName] lies outside the core."
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 905 "[$inst getName] is off the manufacturing grid."
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 906 "[$inst getName] is not fixed."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      utl::error FLW 907 "[$inst getName] overlaps [$other getName]."
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 4} {
  utl::error FLW 908 "[llength $macros] macros, expected 4."
}

# Supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      utl::error FLW 909 "[$inst getName] has no supply on [[$term getMTerm] getName]."
    }
  }
}
# The grid check needs cells on rows, so a global placement is legalized here, in memory only
if {[catch {check_placement} ]} {
  detailed_placement
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "CHECK PASS: constraints, endpoints, macros and supplies"
