# Hold at every SRAM input pin at both corners, with the hold and delay cells
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
source flow/clock_skew.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_check_parasitics

set block [ord::get_db_block]
set check_name check_sram_hold
source flow/check_report.tcl

# Hold and delay cells
# The repair names its hold buffers hold*, and the delay cells are the kit's
# dlygate cells. Those on an SRAM input are found by walking back from the pin
# through single-input cells.
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}
set hold_cells 0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    incr hold_cells
  }
}
set sram_hold_cells {}
foreach macro [sram_macros] {
  foreach iterm [[sta::sta_to_db_inst $macro] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      if {[is_hold_cell $inst]} {
        dict set sram_hold_cells [$inst getName] 1
      }
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
  }
}
note "hold and delay cells: $hold_cells in the design, [dict size $sram_hold_cells] on SRAM inputs"
note ""

# Minimum delay to each pin group of each SRAM
# The clock pins are the checks' references, and the tied pins have no path.
note [format "%-56s %-12s %5s %9s %9s" macro pins count "slow" "fast"]
foreach macro [sram_macros] {
  set inputs [get_pins -of_objects $macro -filter "direction==input"]
  set slacks {}
  foreach corner {slow fast} {
    set path_ends [find_timing_paths -to $inputs -path_delay min -scenes $corner \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      set pin [get_property [get_property $path_end endpoint] lib_pin_name]
      regsub {\[\d+\]$} $pin "" group
      dict lappend slacks $group,$corner [get_property $path_end slack]
    }
  }
  set groups [lsort -unique [lmap key [dict keys $slacks] {lindex [split $key ,] 0}]]
  foreach group $groups {
    set worst {}
    foreach corner {slow fast} {
      set values [dict get $slacks $group,$corner]
      lappend worst [tcl::mathfunc::min {*}$values]
    }
    note [format "%-56s %-12s %5d %9.3f %9.3f" [get_full_name $macro] $group [llength $values] {*}$worst]
    if {[tcl::mathfunc::min {*}$worst] < 0.0} {
      incr failures
    }
  }
}

check_end "negative pin groups"
