# Clock tree buffering, gated branches, early SRAM clocks, fabric clock balance and repair
set stage_input build/pompano_rsz/4_1_tree.odb
source flow/common.tcl
source flow/clock_skew.tcl

read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Loads of a clock net, each as x, y and pin, buffers included or left out
proc clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $x $y [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] \
        [[[$term getInst] getMaster] getName]]
    }
  }
  return $loads
}

proc spread {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Loads halved across their wider spread until each group holds at most
# size loads within limit um
proc split_loads {loads size limit} {
  if {[llength $loads] == 1 || ([llength $loads] <= $size && [spread $loads] <= $limit)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $size $limit] \
    [split_loads [lrange $loads $half end] $size $limit]]
}

# A buffer at the centre of a group of loads
proc buffer_group {group cell name} {
  set x 0.0
  set y 0.0
  foreach load $group {
    set x [expr {$x + [lindex $load 0] / double($::dbu) / [llength $group]}]
    set y [expr {$y + [lindex $load 1] / double($::dbu) / [llength $group]}]
  }
  insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
}

# Clock ports
# The builder puts each root buffer at the centre of its sinks, about 950 um
# from the west edge, so the port's own wire gave 490 ps of slew at slow. A
# buf_16 next to each clock port drives that wire.
foreach clock {clk_core clk_fabric} {
  set port [$block findBTerm $clock]
  set port_x [[$port getBBox] xCenter]
  set port_y [[$port getBBox] yCenter]
  set core_box [$block getCoreArea]
  set x [expr {min(max($port_x, [$core_box xMin] + 10 * $dbu), [$core_box xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max($port_y, [$core_box yMin] + 10 * $dbu), [$core_box yMax] - 10 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$port getNet] getName] -location [list $x $y] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
}

# Clock gate outputs
# sg13g2_slgcp_1 is a weak driver, and the builder hangs buf_16 buffers of
# 16 fF on it, which gave 135 to 460 ps of slew at slow. A gate that drives
# buffers gets a buf_4 beside it, and one that drives more than one buffer
# also a buf_16 behind the buf_4.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  set buffered [llength [lsearch -all -index 3 -glob $loads sg13g2_buf_*]]
  if {!$buffered} {
    continue
  }
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$buffered > 1} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $loads {lindex $load 2}] \
      -location $location -buffer_name clock_gate_drive -net_name clock_gate_drive_net
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    incr gate_buffers
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $loads {lindex $load 2}] \
    -location $location -buffer_name clock_gate_drive -net_name clock_gate_drive_net
  incr gate_buffers
}

# Clock fanout
# The builder can still leave a net over the kit's fanout of 8 where a small
# region holds many leaf buffers. Such a net's loads are split into groups of
# at most 8 by position, each behind a buffer at its centre, and a net that
# then has more than 8 groups is split again.
set split_buffers 0
set split_nets 1
while {$split_nets} {
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [clock_loads $net]
    if {[llength $loads] <= 8} {
      continue
    }
    incr split_nets
    foreach group [split_loads $loads 8 1e9] {
      buffer_group $group sg13g2_buf_8 clock_split
      incr split_buffers
    }
  }
}

# Long clock nets
# Where registers are sparse (BIST pins, port registers, settings banks) the
# builder's buffers drive loads several hundred microns apart, and the root
# buffers sit 950 um from the ports. That gave up to 290 ps of clock slew at
# slow. The loads of a net are grouped within 100 um. Each group more than
# 300 um from the driver, or beyond the group nearest to it, gets a buffer at
# its centre. Where the whole net is one such group, as on the root wires,
# repeaters halve the way back to the driver until no wire runs over 300 um.
# Repeaters on a net of several groups would delay only its far sinks, which
# raised the skew from 0.42 to 0.88 ns in a trial.
proc distance {from_x from_y to_x to_y} {
  expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($::dbu)}
}

set long_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads [clock_loads $net]
  set groups [split_loads $loads 8 100]
  set nearest {}
  set nearest_distance {}
  set farthest 0.0
  foreach group $groups {
    foreach load $group {
      set length [distance $driver_x $driver_y [lindex $load 0] [lindex $load 1]]
      set farthest [expr {max($farthest, $length)}]
      if {$nearest_distance eq {} || $length < $nearest_distance} {
        set nearest $group
        set nearest_distance $length
      }
    }
  }
  if {$farthest <= 300} {
    continue
  }
  foreach group $groups {
    if {$group eq $nearest && $nearest_distance <= 300} {
      continue
    }
    buffer_group $group sg13g2_buf_8 clock_long
    incr long_buffers
    set buffer [[[[sta::sta_to_db_pin [lindex $group 0 2]] getNet] getFirstOutput] getInst]
    while {[llength $groups] == 1} {
      lassign [[$buffer findITerm A] getAvgXY] found x y
      if {[distance $driver_x $driver_y $x $y] <= 300} {
        break
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$buffer getName]/A"] \
        -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
        -buffer_name clock_repeater -net_name clock_repeater_net
      incr long_buffers
      set buffer [[[$buffer findITerm A] getNet] getFirstOutput]
      set buffer [$buffer getInst]
    }
  }
}
utl::info FLW 836 "Clock ports, gates, fanout and long nets took [expr {2 + $gate_buffers + $split_buffers + $long_buffers}] buffers."
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Moving a clock gate in time
# A gate whose registers come too late is reconnected higher up the tree,
# through the tree's buffers but never past another clock gate or the port.
# The gate stays where it is, and a buffer at the chosen node drives the wire
# to it, because that wire on the trunk itself slowed a whole lane by 0.6 ns.
# The node is the first with a free load that is predicted to be 0.3 ns early
# enough, which covers the new buffer. Buffers at the gate's clock pin then
# take up whatever is too early, one at a time. The command "early" gives how
# much too early the gate's registers are now, in ns at the slow corner.
proc retime_gate {gate early} {
  global dbu
  set gate_pin [get_pins "[$gate getName]/CLK"]
  set levels 0
  set delays 0
  set now [{*}$early]
  if {$now < -0.05} {
    set gate_arrival [clock_arrival $gate_pin slow]
    set node [[$gate findITerm CLK] getNet]
    set chosen {}
    while {1} {
      set driver [$node getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set node [[[$driver getInst] findITerm A] getNet]
      incr levels
      set predicted [expr {$now + $gate_arrival - [clock_arrival [get_pins "[[$driver getInst] getName]/A"] slow]}]
      if {[llength [$node getITerms]] <= 8 && $predicted >= 0.3} {
        set chosen $node
        break
      }
    }
    if {$chosen eq {}} {
      set levels 0
    } else {
      lassign [[[$chosen getFirstOutput] getInst] getLocation] x y
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $chosen
      estimate_parasitics -placement
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $gate_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_feed -net_name clock_feed_net
      estimate_parasitics -placement
      set now [{*}$early]
    }
  }

  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set step 0.1
  while {$now > $step / 2 && $delays < 12} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $gate_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay -net_name clock_delay_net
    estimate_parasitics -placement
    incr delays
    set next [{*}$early]
    set step [expr {$now - $next}]
    set now $next
    if {$step < 0.01} {
      break
    }
  }
  return [list $levels $delays]
}

# Gated branches
# The builder balances a clock gate's branch against the free-running
# registers only coarsely. Lanes' root-gated registers came 0.6 ns early or
# late, and the settings banks up to 0.5 ns late. Each gate at the top of a
# branch is moved until its registers' mean is closest to that of the
# free-running registers at the slow corner. A later round takes up what the
# SRAM clocks and the first round's buffers changed.
set branch_report [open $build/reports/cts_branches.rpt w]
puts $branch_report [format "%-5s %-56s %6s %8s %8s %6s %6s" round branch flops before after levels delays]
set branch_moves 0
proc balance_branches {round} {
  global block branch_report branch_moves
  set branches [clock_branches clk_core]
  set free [dict get $branches {}]
  dict for {gate pins} $branches {
    if {$gate eq {}} {
      continue
    }
    set offset [expr {[mean_arrival $pins slow] - [mean_arrival $free slow]}]
    if {abs($offset) <= 0.1} {
      continue
    }
    set moved [retime_gate [$block findInst $gate] [list apply {{pins free} {
      expr {[mean_arrival $free slow] - [mean_arrival $pins slow]}
    }} $pins $free]]
    incr branch_moves
    puts $branch_report [format "%-5d %-56s %6d %8.3f %8.3f %6d %6d" $round $gate [llength $pins] \
      $offset [expr {[mean_arrival $pins slow] - [mean_arrival $free slow]}] {*}$moved]
  }
}
balance_branches 1

# Early SRAM clocks
# Each SRAM clock leads the registers at the macro's pins by about 0.9 ns at
# the slow corner. That covers most of the macro's input hold and gives the
# read path the same time in setup. Its gate is moved within its lane's
# branch, so the SRAM clock stays behind the lane's root gate.
set sram_lead 0.9
proc sram_lead_slow {macro} {
  expr {[mean_arrival $::registers($macro) slow] - [clock_arrival $::clock_pin($macro) slow]}
}
foreach macro [sram_macros] {
  set registers($macro) [sram_registers $macro]
  set clock_pin($macro) [get_pins -of_objects $macro -filter "name==A_CLK"]
  set start_slow($macro) [sram_lead_slow $macro]
  set start_fast($macro) [expr {[mean_arrival $registers($macro) fast] - [clock_arrival $clock_pin($macro) fast]}]
}
foreach macro [sram_macros] {
  # The tree builder buffers the gate's output too, so the gate is found by
  # walking up from A_CLK.
  set gate [[[[[sta::sta_to_db_inst $macro] findITerm A_CLK] getNet] getFirstOutput] getInst]
  while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  set moves($macro) [retime_gate $gate [list apply {{macro lead} {
    expr {[sram_lead_slow $macro] - $lead}
  }} $macro $sram_lead]]
}
set sram_report [open $build/reports/cts_sram_clocks.rpt w]
puts $sram_report [format "%-56s %7s %7s %7s %7s %6s %6s" macro "slow" "moved" "fast" "moved" levels delays]
foreach macro [sram_macros] {
  puts $sram_report [format "%-56s %7.3f %7.3f %7.3f %7.3f %6d %6d" [get_full_name $macro] \
    $start_slow($macro) [sram_lead_slow $macro] \
    $start_fast($macro) [expr {[mean_arrival $registers($macro) fast] - [clock_arrival $clock_pin($macro) fast]}] \
    {*}$moves($macro)]
}
close $sram_report
balance_branches 2
close $branch_report
write_db $build/4_2_sram_clocks.odb

# Fabric clock balance
# Buffers are chained at the clk_fabric port until the fabric clock's mean
# arrival at the settings registers is closest to the core clock's at both
# corners. A gap within 0.1 ns needs no chain, and each further buffer is
# added only if its delay, measured on the last one, brings the larger of the
# two gaps down.
lassign [settings_registers] fabric_pins core_pins
set port_net [[$block findBTerm clk_fabric] getNet]
set port_box [[$block findBTerm clk_fabric] getBBox]
set core_box [$block getCoreArea]
set x [expr {min(max([$port_box xCenter], [$core_box xMin] + 10 * $dbu), [$core_box xMax] - 10 * $dbu) / double($dbu)}]
set y [expr {min(max([$port_box yCenter], [$core_box yMin] + 10 * $dbu), [$core_box yMax] - 10 * $dbu) / double($dbu)}]
set delay_buffers 0
set balance_report [open $build/reports/cts_fabric_balance.rpt w]
puts $balance_report [format "%7s %8s %8s" buffers "gap slow" "gap fast"]
while {1} {
  set gap_slow [expr {[mean_arrival $core_pins slow] - [mean_arrival $fabric_pins slow]}]
  set gap_fast [expr {[mean_arrival $core_pins fast] - [mean_arrival $fabric_pins fast]}]
  puts $balance_report [format "%7d %8.3f %8.3f" $delay_buffers $gap_slow $gap_fast]
  if {$delay_buffers > 0} {
    set step_slow [expr {$last_slow - $gap_slow}]
    set step_fast [expr {$last_fast - $gap_fast}]
    set now [expr {max(abs($gap_slow), abs($gap_fast))}]
    set next [expr {max(abs($gap_slow - $step_slow), abs($gap_fast - $step_fast))}]
    if {$next >= $now} {
      break
    }
  } elseif {max(abs($gap_slow), abs($gap_fast)) <= 0.1} {
    break
  }
  set last_slow $gap_slow
  set last_fast $gap_fast
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$port_net getName] -location [list $x $y] \
    -buffer_name clk_fabric_delay
  incr delay_buffers
  estimate_parasitics -placement
}
close $balance_report
detailed_placement
write_db $build/4_3_balance.odb

# Constraints on the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Repair at both corners
# Hold repair runs with scan_en free, so that it also covers the shift paths
# into the scan inputs, which the functional case analysis switches off.
repair_timing -setup

# Buffer chains
# Setup repair can string dozens of rebuffer cells on a side path (45 on a
# normalizer product input in one run) and then fail on it. Chains of three or
# more are removed, and setup is repaired again without buffering.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    continue
  }
  set chain [list $inst]
  set current $inst
  while {1} {
    set loads {}
    foreach term [[[$current findITerm X] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
      break
    }
    set current [lindex $loads 0]
    lappend chain $current
  }
  if {[llength $chain] >= 3} {
    foreach member $chain {
      lappend chained [$member getName]
    }
  }
}
utl::info FLW 831 "Removing [llength $chained] buffers in rebuffer chains."
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -sequence "unbuffer,sizeup,swap,clone"
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.04
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
write_db $build/4_cts.odb

# Reports
estimate_parasitics -placement
set summary [open $build/reports/cts_timing.rpt w]
puts $summary [format "setup WNS slow %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "setup TNS slow %.3f ns" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "hold WNS fast %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
puts $summary [format "hold WNS slow %.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]]
puts $summary "gated branches moved $branch_moves"
puts $summary "fabric delay buffers $delay_buffers"
puts $summary "clock split buffers $split_buffers"
puts $summary "clock gate drive buffers $gate_buffers"
puts $summary "long clock net buffers $long_buffers"
puts $summary "rebuffer chain cells removed [llength $chained]"
close $summary
report_clock_latency > $build/reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/cts_hold.rpt
report_design_area
