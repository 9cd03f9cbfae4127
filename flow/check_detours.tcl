# Signal nets routed far round their pins, and the timing on them
# A net is a detour when its routed length is over twice the half-perimeter
# of its pins plus 150 um, which is what a route round an SRAM's end adds. The
# check fails on more than DETOUR_LIMIT such nets (20 unless set), and on any
# of them that lies on a path within 0.5 ns of its requirement at slow on the
# extraction. The report lists every detour net with its unit, lengths and
# worst slack. flow/detour_nets.py measures the nets, since odb's Tcl
# binding gives a wire's length only as a pointer.
set stage_input $::env(CHECK_ODB)
source flow/common.tcl

set limit [expr {[info exists ::env(DETOUR_LIMIT)] ? $::env(DETOUR_LIMIT) : 20}]
set slack_limit 0.5

read_spef -corner slow [string map {_CORNER _slow} $::env(CHECK_SPEF)]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set check_name check_detours
source flow/check_report.tcl

# Routed length and half-perimeter of every signal net with a wire, from
# flow/detour_nets.py
set routed ""
set unrouted {}
set detours {}
if {![file exists $::env(DETOUR_FILE)]} {
  fail "no detour list $::env(DETOUR_FILE)"
} else {
  set handle [open $::env(DETOUR_FILE)]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^routed (\d+)$} $line -> count]} {
      set routed $count
    } elseif {[regexp {^unrouted (\S+)$} $line -> name]} {
      lappend unrouted $name
    } elseif {[regexp {^detour (\S+) ([0-9.]+) ([0-9.]+)$} $line -> name length hpwl]} {
      lappend detours [list $name $length $hpwl]
    } else {
      fail "unparsed line in the detour list: $line"
    }
  }
  close $handle
}
if {$routed eq "" || $routed == 0} {
  fail "the detour list counts no routed signal net"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] signal nets of two or more pins have no wire, the first [lindex $unrouted 0]"
}

# Worst slack through each detour net at slow
note [format "%9s %9s %9s  %-28s %s" "routed um" "hpwl um" "slack ns" unit net]
set near 0
foreach entry [lsort -real -decreasing -index 1 $detours] {
  lassign $entry name length hpwl
  set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
  }
  set unit [join [lrange [split [string map {\\ {}} $name] .] 0 end-1] .]
  if {$unit eq ""} {
    set unit top
  }
  note [format "%9.1f %9.1f %9s  %-28s %s" $length $hpwl \
    [expr {$slack eq "" ? "untimed" : [format %.3f $slack]}] $unit $name]
  if {$slack ne "" && $slack < $slack_limit} {
    incr near
    fail [format "detour %s lies on a path with %.3f ns of setup slack at slow (at least %.1f)" $name $slack $slack_limit]
  }
}
note "signal nets routed $routed, detours [llength $detours], on paths within $slack_limit ns $near"
if {[llength $detours] > $limit} {
  fail "[llength $detours] signal nets are routed over twice their half-perimeter plus 150 um (at most $limit)"
}
check_end "failures"
