# Scan enable slew
# Every pin that scan_en reaches through its buffer tree is held to 80% of its
# Liberty slew limit at slow and fast, so that a register that a repair pass
# upsizes cannot push a scan pin over the limit. Reads CHECK_ODB, and
# CHECK_SPEF (with CORNER in its name) or CHECK_PARASITICS as the other checks
# do, and writes reports/check_scan_enable.rpt. It fails on a pin over 80%, on
# Liberty limits that differ between pins, and on a tree with no pins.
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
source flow/clock_skew.tcl
read_sdc constraints/func.sdc
# The case analysis holds scan_en constant, which stops its slews.
unset_case_analysis [get_ports scan_en]
read_check_parasitics

set check_name check_scan_enable
source flow/check_report.tcl

# Liberty limit
# Every pin of the cell libraries states the same max_transition, which is
# also the default; a library that states more than one value stops the check.
set share 0.8
set limits {}
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] {
  set source [open $lib]
  set text [read $source]
  close $source
  foreach value [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text] {
    if {[string is double -strict $value]} {
      lappend limits $value
    }
  }
}
set limits [lsort -unique -real $limits]
if {[llength $limits] != 1} {
  fail "Liberty states max_transition values [join $limits {, }], not one"
  set limit [tcl::mathfunc::min {*}$limits]
} else {
  set limit [lindex $limits 0]
}

# Pins of the tree
set block [ord::get_db_block]
set pins {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      set inst [$term getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set nets $next
}
if {[llength $pins] < 1000} {
  fail "the scan enable reaches [llength $pins] pins through buffers, too few for its tree"
}

note [format "%-5s %6s %8s %8s %6s  %s" corner pins "limit ns" "worst ns" over "worst pin"]
foreach corner {slow fast} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
      }
    }
    if {$slew > $share * $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  note [format "%-5s %6d %8.3f %8.3f %6d  %s" $corner [llength $pins] [expr {$share * $limit}] $worst $over $worst_pin]
  if {$over} {
    fail "$over scan enable pins over [expr {$share * 100}]% of the $limit ns limit at the $corner corner"
  }
}

check_end failures
