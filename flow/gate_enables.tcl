# The worst clock-gate enable paths, with each gate's clock lead
# Report only. A gate takes its clock ahead of its registers by the delay of
# the tree below it, and its enable has that much less time. For the
# PATH_COUNT (default 10) worst setup paths at slow that end on a gate's
# enable it gives the slack, the gate's clock arrival, the mean arrival at
# the registers behind it (the nearest gate's own), the lead (their
# difference), the buffer levels below the gate, and the startpoint. Reads
# CHECK_ODB and CHECK_PARASITICS (placement or global_routing), or CHECK_SPEF
# as flow/check_clocks.tcl does, and writes REPORT.
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
source flow/clock_skew.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_check_parasitics
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

# Buffer levels from a gate's output to its deepest sink
proc tree_depth {gate} {
  set depth 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set nets $next
  }
  return $depth
}

set branches [clock_branches clk_core 1]
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] -filter "name==GATE"]
if {![llength $enables]} {
  error "no clock gate enables found"
}
set paths [find_timing_paths -path_delay max -scenes slow -to $enables -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  error "found [llength $paths] gate enable paths, not $count"
}
# The path ends are read out before any other timing query, which would leave
# them stale.
set rows {}
foreach path $paths {
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
set report [open $::env(REPORT) w]
puts $report [format "%8s %8s %8s %8s %6s  %-56s %s" slack "gate clk" sinks lead levels gate startpoint]
foreach row $rows {
  lassign $row slack end start
  set gate_cell [get_cells -of_objects [get_pins $end]]
  set gate [get_full_name $gate_cell]
  set gate_arrival [clock_arrival [get_pins -of_objects $gate_cell -filter "name==CLK"] slow]
  set key [[sta::sta_to_db_inst $gate_cell] getName]
  if {[dict exists $branches $key] && [llength [dict get $branches $key]]} {
    set sinks [mean_arrival [dict get $branches $key] slow]
    set lead [format "%8.3f" [expr {$sinks - $gate_arrival}]]
    set sinks [format "%8.3f" $sinks]
  } else {
    set sinks [format "%8s" "-"]
    set lead [format "%8s" "-"]
  }
  puts $report [format "%8.3f %8.3f %s %s %6d  %-56s %s" $slack $gate_arrival $sinks $lead \
    [tree_depth [sta::sta_to_db_inst $gate_cell]] $gate $start]
}
close $report
