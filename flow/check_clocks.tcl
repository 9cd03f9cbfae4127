# Clock tree fanout, slew, skew and port registers, and the balance of clk_fabric to clk_core
set stage_input $::env(CHECK_ODB)

# Limits
# On extracted parasitics the check holds the sign-off figures at every
# corner, typical included. On the tree's estimates it holds the tree's own
# targets, which leave the routed layout its margin.
set extracted [info exists ::env(CHECK_SPEF)]
set typical_corner $extracted
source flow/common.tcl
source flow/clock_skew.tcl

# Buffer and gate pins inside the trees are held to 300 ps, so that no
# buffer's delay rests on a slow input edge.
if {$extracted} {
  set corners {slow fast typ}
  set sink_slew {slow 0.150 fast 0.150 typ 0.150}
  set port_limit 0.5
} else {
  set corners {slow fast}
  set sink_slew {slow 0.120 fast 0.120}
  set port_limit 0.4
}
set tree_slew [dict map {corner limit} $sink_slew {expr {0.300}}]
set skew_limit 0.6
set lead_range {0.8 1.1}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$extracted} {
  foreach corner $corners {
    # The typical corner reads the nominal extraction.
    set suffix [expr {$corner eq "typ" ? "" : "_$corner"}]
    read_spef -corner $corner [string map [list _CORNER $suffix] $::env(CHECK_SPEF)]
  }
} elseif {[info exists ::env(CHECK_PARASITICS)]} {
  estimate_parasitics -$::env(CHECK_PARASITICS)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set check_name check_clocks
source flow/check_report.tcl

# Tree
# Without a tree the port drives its sinks directly, far over the fanout of 8.
foreach clock {clk_core clk_fabric} {
  set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$loads > 8} {
    fail "$clock: the port drives $loads pins, so there is no tree"
  }
}

# Fanout and leaf span on every net of both trees
# The kit's Liberty allows a fanout of 8, and sign-off holds clock nets to it.
# A leaf is a net that drives a register or macro clock pin, and its span is
# the half-perimeter around its driver and loads. The tree plan packs sinks
# within 90 um and holds leaf nets to 120 um (specification, Clock trees).
# Every pin of the trees is kept for the slew check.
set leaf_limit 120
set clock_nets 0
set wide_nets 0
set tree_pins {}
note [format "%-10s %6s %10s %6s  %s" clock leaves "worst um" over "worst leaf"]
foreach clock {clk_core clk_fabric} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set leaves 0
  set long_leaves 0
  set worst_span 0.0
  set worst_leaf ""
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr clock_nets
    set loads 0
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend tree_pins $pin
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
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
      } elseif {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] eq "A_CLK"} {
        incr sinks
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 8 && $driver ne "NULL"} {
      fail "fanout: [[$driver getInst] getName] drives $loads clock pins (at most 8)"
      incr wide_nets
    }
    if {$sinks && $driver ne "NULL"} {
      incr leaves
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {$span > $leaf_limit} {
        incr long_leaves
      }
      if {$span > $worst_span} {
        set worst_span $span
        set worst_leaf [$net getName]
      }
    }
  }
  note [format "%-10s %6d %10.1f %6d  %s" $clock $leaves $worst_span $long_leaves $worst_leaf]
  if {$long_leaves} {
    fail "leaf span: $long_leaves $clock leaves over $leaf_limit um"
  }
}
note "clock nets: $clock_nets, over a fanout of 8: $wide_nets"

# Slew on every pin of both trees
# Register and macro clock pins are held to the sink limit, buffer and gate
# pins to the tree limit, rising and falling.
note ""
note [format "%-5s %-5s %6s %8s %8s %6s  %s" corner pins count "limit ps" "worst ps" over "worst pin"]
foreach corner $corners {
  set scenes [list [sta::find_scene $corner]]
  foreach kind {sink tree} {
    set limit [dict get [set ${kind}_slew] $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin $tree_pins {
      set is_sink [expr {[get_property $pin is_register_clock] || [string match A_CLK [get_property $pin lib_pin_name]]}]
      if {$is_sink != ($kind eq "sink")} {
        continue
      }
      incr count
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
        }
      }
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    note [format "%-5s %-5s %6d %8.0f %8.1f %6d  %s" $corner $kind $count [expr {$limit * 1e3}] \
      [expr {$worst * 1e3}] $over $worst_pin]
    if {$over} {
      fail "slew: $over clock $kind pins over [expr {$limit * 1e3}] ps at the $corner corner"
    }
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
  foreach corner $corners {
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
    if {$high - $low > $skew_limit} {
      fail [format "skew: %s at %s spreads %.3f ns over its flops (at most %.1f)" $clock $corner \
        [expr {$high - $low}] $skew_limit]
    }
  }
  foreach pin $flops {
    dict set flop_clock $pin $clock
  }
}

# Port registers in both modes
# The port budgets count from the mean arrival, so the registers at the ports
# should sit close to it. Sign-off's limit with macros is 3% of the period or
# 0.5 ns, whichever is less.
note ""
note [format "%-10s %-10s %-5s %6s %17s  %s" mode clock corner ports "from the mean" "furthest register"]
foreach mode {func scan_shift} {
  read_sdc constraints/$mode.sdc
  set port_pins {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins {*}[register_clock_pin [get_property $path_end endpoint]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins {*}[register_clock_pin [get_property $path_end startpoint]]
  }
  if {![llength $port_pins]} {
    fail "port registers: none found in $mode"
  }
  foreach clock {clk_core clk_fabric} {
    set pins {}
    foreach pin [lsort -unique $port_pins] {
      if {[dict exists $flop_clock $pin] && [dict get $flop_clock $pin] eq $clock} {
        lappend pins $pin
      }
    }
    foreach corner $corners {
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
      note [format "%-10s %-10s %-5s %6d %8.3f %8.3f  %s" $mode $clock $corner [llength $pins] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $furthest_pin]
      if {abs($furthest) > $port_limit} {
        fail "port skew: $clock in $mode at $corner, $furthest_pin [format %+.3f $furthest] ns from the mean (at most $port_limit)"
      }
    }
  }
}
read_sdc constraints/func.sdc

# Balance at the settings registers
# The limit is the specification's: 0.3 ns at either corner.
lassign [settings_registers] fabric_pins core_pins
note ""
note "settings registers: [llength $fabric_pins] clk_fabric, [llength $core_pins] clk_core"
foreach corner {slow fast} {
  set fabric [mean_arrival $fabric_pins $corner]
  set core [mean_arrival $core_pins $corner]
  set gap [expr {$core - $fabric}]
  set path_end [find_timing_paths -from [get_clocks clk_fabric] -to [get_clocks clk_core] \
    -path_delay min -scenes $corner -group_path_count 1]
  note [format "%-5s clk_fabric %.3f clk_core %.3f gap %+.3f ns, worst hold fabric to core %.3f ns" \
    $corner $fabric $core $gap [get_property $path_end slack]]
  if {abs($gap) > 0.3} {
    fail [format "balance: clk_fabric to clk_core at the settings registers %+.3f ns at %s (at most 0.3)" $gap $corner]
  }
}

# SRAM clocks
# Each SRAM clock leads the registers at its pins by 0.8 to 1.1 ns at slow.
note ""
note [format "%-56s %10s %10s" macro "lead slow" "lead fast"]
foreach macro [sram_macros] {
  set registers [sram_registers $macro]
  set clock_pin [get_pins -of_objects $macro -filter "name==A_CLK"]
  set lead_slow [expr {[mean_arrival $registers slow] - [clock_arrival $clock_pin slow]}]
  note [format "%-56s %10.3f %10.3f" [get_full_name $macro] $lead_slow \
    [expr {[mean_arrival $registers fast] - [clock_arrival $clock_pin fast]}]]
  lassign $lead_range low high
  if {$lead_slow < $low || $lead_slow > $high} {
    fail [format "SRAM lead: %s %.3f ns at slow (%.1f to %.1f)" [get_full_name $macro] $lead_slow $low $high]
  }
}

check_end failures
