# Clock insertion and skew, and the balance of clk_fabric to clk_core
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
source flow/clock_skew.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
  }
} elseif {[info exists ::env(CHECK_PARASITICS)]} {
  estimate_parasitics -$::env(CHECK_PARASITICS)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $build/reports/check_clocks.rpt w]
set failures 0

proc note {line} {
  puts $::report $line
  puts $line
}

# Tree
# Without a tree the port drives its sinks directly, far over the fanout of 8.
foreach clock {clk_core clk_fabric} {
  set loads [expr {[llength [[[$block findBTerm $clock] getNet] getITerms]]}]
  if {$loads > 8} {
    note "FAIL $clock: the port drives $loads pins, so there is no tree"
    incr failures
  }
}

# Fanout on every net of both trees
# The kit's Liberty allows a fanout of 8, and sign-off holds clock nets to it.
set pending [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_fabric] getNet]]
set clock_nets 0
set wide_nets 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr clock_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 8 && $driver ne "NULL"} {
    note "FAIL fanout: [[$driver getInst] getName] drives $loads clock pins (at most 8)"
    incr wide_nets
  }
}
note "clock nets: $clock_nets, over a fanout of 8: $wide_nets"
incr failures $wide_nets

# Slew at the register and macro clock pins
# Sign-off holds it to 150 ps at the typical corner. The slow corner is held
# to the same figure, which leaves the typical corner a margin.
set slew_limit 0.150
note ""
note [format "%-5s %8s %6s  %s" corner "worst ps" over "worst pin"]
foreach corner {slow fast} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scenes max 0 4]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  note [format "%-5s %8.1f %6d  %s" $corner [expr {$worst * 1e3}] $over $worst_pin]
  if {$over} {
    note "FAIL slew: $over clock pins over [expr {$slew_limit * 1e3}] ps at the $corner corner"
    incr failures
  }
}
note ""

# Insertion and skew at the flops
# Macros are left out here, because the SRAM clocks lead on purpose.
note [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner flops min mean max skew]
foreach clock {clk_core clk_fabric} {
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  foreach corner {slow fast} {
    set times {}
    foreach pin $flops {
      lappend times [clock_arrival $pin $corner]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] \
      $low $mean $high [expr {$high - $low}]]
    set flop_mean($clock,$corner) $mean
  }
  foreach pin $flops {
    dict set flop_clock $pin $clock
  }
}

# Port registers
# The port budgets count from the mean arrival, so the registers at the ports
# should sit close to it.
set port_pins {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins {*}[register_clock_pin [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins {*}[register_clock_pin [get_property $path_end startpoint]]
}
# Sign-off's limit with macros is 3% of the period or 0.5 ns, whichever is less.
set port_limit 0.5
note ""
note [format "%-10s %-5s %6s %17s  %s" clock corner ports "from the mean" "furthest register"]
foreach clock {clk_core clk_fabric} {
  set pins {}
  foreach pin [lsort -unique $port_pins] {
    if {[dict exists $flop_clock $pin] && [dict get $flop_clock $pin] eq $clock} {
      lappend pins $pin
    }
  }
  foreach corner {slow fast} {
    set offsets {}
    set furthest 0.0
    set furthest_pin ""
    foreach pin $pins {
      set offset [expr {[clock_arrival $pin $corner] - $flop_mean($clock,$corner)}]
      lappend offsets $offset
      if {abs($offset) > abs($furthest)} {
        set furthest $offset
        set furthest_pin [get_full_name $pin]
      }
    }
    note [format "%-10s %-5s %6d %8.3f %8.3f  %s" $clock $corner [llength $pins] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $furthest_pin]
    if {abs($furthest) > $port_limit} {
      note "FAIL port skew: $clock at $corner, $furthest_pin [format %+.3f $furthest] ns from the mean"
      incr failures
    }
  }
}

# Balance at the settings registers
# The limit is the specification's: 0.3 ns at either corner.
lassign [settings_registers] fabric_pins core_pins
note ""
note "settings registers: [llength $fabric_pins] clk_fabric, [llength $core_pins] clk_core"
foreach corner {slow fast} {
  set fabric [mean_arrival $fabric_pins $corner]
  set core [mean_arrival $core_pins $corner]
  set gap [expr {$core - $fabric}]
  set verdict [expr {abs($gap) <= 0.3 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set path_end [find_timing_paths -from [get_clocks clk_fabric] -to [get_clocks clk_core] \
    -path_delay min -scenes $corner -group_path_count 1]
  note [format "%-5s clk_fabric %.3f clk_core %.3f gap %+.3f ns, worst hold fabric to core %.3f ns: %s" \
    $corner $fabric $core $gap [get_property $path_end slack] $verdict]
}

# SRAM clocks
note ""
note [format "%-56s %10s %10s" macro "lead slow" "lead fast"]
foreach macro [sram_macros] {
  set registers [sram_registers $macro]
  set clock_pin [get_pins -of_objects $macro -filter "name==A_CLK"]
  note [format "%-56s %10.3f %10.3f" [get_full_name $macro] \
    [expr {[mean_arrival $registers slow] - [clock_arrival $clock_pin slow]}] \
    [expr {[mean_arrival $registers fast] - [clock_arrival $clock_pin fast]}]]
}

if {$failures} {
  note "check_clocks: $failures failures"
  close $report
  exit 1
}
note "check_clocks: pass"
close $report
