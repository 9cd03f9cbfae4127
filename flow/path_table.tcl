# The worst register-to-register paths of a placed or routed database, as a table
# Report only: for the PATH_COUNT (default 10) worst setup paths at slow between
# two registers, the logic delay (cell arcs, clock-to-output included), the wire
# delay (net arcs only: a wire's load shows in the delay of the cell that drives
# it), the slack and the unit of the endpoint. Reads CHECK_ODB and CHECK_PARASITICS
# (placement or global_routing), BUILT=1 for a database with its clock trees,
# and writes REPORT.
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
set ::clock_tree_built [expr {[info exists ::env(BUILT)] ? $::env(BUILT) : 0}]
read_sdc constraints/func.sdc
estimate_parasitics -$::env(CHECK_PARASITICS)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

proc unit_of {pin_name} {
  set cell [file dirname $pin_name]
  if {[regexp {^(.*)\.[^.]+$} $cell -> unit]} {
    return $unit
  }
  return top
}

set rows {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 100] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell [get_cells -of_objects $end]
  set start_master [[sta::sta_to_db_inst $start_cell] getMaster]
  set end_master [[sta::sta_to_db_inst $end_cell] getMaster]
  if {![$start_master isSequential] || ![$end_master isSequential]
      || [$start_master isBlock] || [$end_master isBlock]} {
    continue
  }
  set logic 0.0
  set wire 0.0
  set previous ""
  set launch ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set launch $arrival
    } elseif {[get_property $pin direction] eq "output"} {
      set logic [expr {$logic + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  lappend rows [list [get_property $path slack] $logic $wire [get_full_name $start] [get_full_name $end] \
    [unit_of [get_full_name $end]]]
  if {[llength $rows] == $count} {
    break
  }
}
if {[llength $rows] < $count} {
  error "found [llength $rows] register-to-register paths, not $count"
}
set report [open $::env(REPORT) w]
puts $report [format "%8s %8s %8s  %-40s %s" "slack" "logic" "wire" "unit" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row slack logic wire start end unit
  puts $report [format "%8.3f %8.3f %8.3f  %-40s %s -> %s" $slack $logic \
    $wire $unit $start $end]
}
close $report
