# Clock tree buffering, gated branches, early SRAM clocks, fabric clock balance and repair
set stage_input build/pompano_rsz/4_1_tree.odb
source flow/common.tcl
source flow/clock_skew.tcl

read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/fanout.tcl

# Dummy loads
# The builder hangs dummy loads (clkload*, inverters and buffers with no output
# net) on its nets to even out its own branches. The steps below regroup the
# leaves and balance the tree themselves, and the dummies' places no longer
# fit, so they are removed.
set dummy_loads 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set driven 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set driven 1
    }
  }
  if {!$driven} {
    odb::dbInst_destroy $inst
    incr dummy_loads
  }
}
utl::info FLW 835 "Removed $dummy_loads dummy clock loads."

# Gated branches
# The builder clusters sinks only on a tree of more than 200 register sinks.
# Every gated branch has fewer, so its leaves were H-tree regions of up to 8
# sinks over as much as 500 um, with five or six buffer levels under the gate,
# and the leaf step below cut them into groups of two or three: 3,503 leaf
# buffers in the second pre-release build, whose tree stage moved 3,532 cells
# over 20 um. The builder still builds every tree, so that its balance of the
# ports' trees allows for the gated ones (a trial that limited it to the other
# trees left the gated branches 0.8 ns late), but each gate whose output
# reaches registers only gets its tree again here. The builder's buffers below
# the gate are removed, the gate goes to the centre of its sinks (as the
# builder puts it), the sinks are packed by position into groups of 8 (the
# kit's fanout limit) within leaf_span um, each behind a sg13g2_buf_4 at its
# centre, and those leaves go in groups of 8 behind sg13g2_buf_8 cells up to
# the gate. Slice registers stand at the 11.24 um bit pitch, so 8 of them span
# 79 um in x, and the span is 90 um; the 50 um of the earlier leaf step left
# groups of three. A trial that left each gate where placement put it, next
# to its enable logic, met setup at the tree but came out worse at global
# route (setup -0.041 against +0.000 ns, hold -0.065 against -0.053 ns), with
# 13 tree pins over 300 ps on the long wires from the gates. Trees that reach
# other gates or SRAMs, such as each lane's root gate, stay as the builder
# made them: the SRAM clocks get their lead by moving up them (below), and a
# trial that rebuilt those too left no node early enough (SRAM clocks 0.18 to
# 0.43 ns late at slow).
set leaf_span 90
set branch_removed 0
set branch_built 0
set branch_leaves 0
set rebuilt_gates [dict create]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  lassign [tree_parts $net] buffers sinks
  set registers_only 1
  foreach term $sinks {
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    continue
  }
  incr branch_removed [strip_tree $net]
  dict set rebuilt_gates [$gate getName] 1
  # The legalization below finds the gate a site.
  set x 0
  set y 0
  foreach term $sinks {
    lassign [$term getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  if {[llength $sinks]} {
    $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $gate setPlacementStatus PLACED
  }
  foreach buffer [fanout_tree $net sg13g2_buf_4 $leaf_span clock_leaf sg13g2_buf_8 clock_branch] {
    set inst [sta::sta_to_db_inst $buffer]
    [[$inst findITerm X] getNet] setSigType CLOCK
    incr branch_built
    if {[string match clock_leaf* [$inst getName]]} {
      incr branch_leaves
    }
  }
}
utl::info FLW 842 "Gated branches: removed $branch_removed builder buffers, built $branch_built, $branch_leaves of them leaves."

# Clock ports
set port_buffers {}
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
  lappend port_buffers [[lindex [[$port getNet] getITerms] 0] getInst]
}

# Clock gate outputs
# sg13g2_slgcp_1 is a weak driver, and the builder hangs buf_16 buffers of
# 16 fF on it, which gave 135 to 460 ps of slew at slow. A gate that drives
# buffers gets a buf_4 beside it, and one that drives more than one buffer
# also a buf_16 behind the buf_4. A gate whose tree was rebuilt above gets the
# buf_16 beside it alone, since each level below a gate takes time from its
# enable: in a trial that left out the buf_4 there, the gates' clock lead fell
# from about 0.8 to 0.75 ns, setup at global route went from -0.018 to -0.007
# ns, hold from -0.062 to -0.015 ns, and 491 cells moved over 20 um against
# 670.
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
    if {[dict exists $rebuilt_gates [$inst getName]]} {
      continue
    }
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
# raised the skew from 0.42 to 0.88 ns in a trial. The port buffers' wires to
# the roots get repeaters all the same: the placement estimate, fitted on
# short clock nets, read clk_core's 1,000 um root wire 0.13 ns slower than
# the global route, and the balance of the two clocks rests on that estimate.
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
    while {[llength $groups] == 1 || [lsearch -exact $port_buffers [$driver getInst]] >= 0} {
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
# Leaves
# The leaves of the builder's trees (the free-running registers of clk_core,
# clk_fabric, and the few registers on the trees that reach gates) are packed
# the same way, at most 8 sinks within leaf_span um, each group behind a
# buffer at its centre. The gated branches built above are left alone. Leaves
# that are already short get their buffer as well: in a trial that buffered
# only the long ones, those registers came 0.13 ns later than the rest and the
# skew rose from 0.56 to 0.76 ns.
proc clock_sink {term} {
  set master [[$term getInst] getMaster]
  expr {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]] &&
        ![string match sg13g2_slgcp_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]}
}

set leaf_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [string match clock_leaf* [[$driver getInst] getName]]} {
    continue
  }
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [clock_sink $term]} {
      incr sinks
    }
  }
  if {!$sinks} {
    continue
  }
  set loads {}
  foreach load [clock_loads $net] {
    if {![regexp {^sg13g2_(buf_|dlygate|slgcp_)} [lindex $load 3]]} {
      lappend loads $load
    }
  }
  foreach group [pack_loads $loads 8 $leaf_span] {
    buffer_group $group sg13g2_buf_4 clock_leaf
    incr leaf_buffers
  }
}

# Crossings of the SRAMs
# Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east-west, so a
# clock wire from one side of an SRAM to the other goes round the SRAM's end.
# The builder's regions ignore that: in a trial, 26 clock nets crossed lane 0's
# or lane 1's SRAMs and routed up to 580 um longer than estimated, which made
# lane 0's accumulator registers 0.4 ns later at global route than at the
# tree. Loads across an SRAM from their driver get a buffer at the SRAM's end
# that faces the channel, on their side, so the estimate follows the route.
set core_box [$block getCoreArea]
proc buffer_crossings {nets} {
  global block dbu core_box
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    if {[$box xMin] - [$core_box xMin] > [$core_box xMax] - [$box xMax]} {
      set end_x [expr {[$box xMin] - 5 * $dbu}]
    } else {
      set end_x [expr {[$box xMax] + 5 * $dbu}]
    }
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      if {$driver_x <= [$box xMin] || $driver_x >= [$box xMax]} {
        continue
      }
      set across {}
      foreach load [clock_loads $net] {
        lassign $load x y
        if {$x > [$box xMin] && $x < [$box xMax] &&
            min($y, $driver_y) < [$box yMin] && max($y, $driver_y) > [$box yMax]} {
          lappend across [lindex $load 2]
        }
      }
      if {![llength $across]} {
        continue
      }
      set end_y [expr {$driver_y < [$box yMin] ? [$box yMax] + 5 * $dbu : [$box yMin] - 5 * $dbu}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $across \
        -location [list [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]] \
        -buffer_name clock_crossing -net_name clock_crossing_net]
      # The new net is checked against the macros that follow, since a lane's
      # two SRAMs share their x span.
      set crossing_net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
      $crossing_net setSigType CLOCK
      lappend nets $crossing_net
      incr added
    }
  }
  return $added
}
set crossing_buffers [buffer_crossings [$block getNets]]

utl::info FLW 836 "Clock ports, gates, fanout, long nets, leaves and crossings took [expr {2 + $gate_buffers + $split_buffers + $long_buffers + $leaf_buffers + $crossing_buffers}] buffers."
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Moving a clock gate in time
# A gate whose registers come too late is reconnected higher up the tree,
# through the tree's buffers but never past another clock gate or the port.
# The gate stays where it is, and a buffer at the chosen node drives the wire
# to it, because that wire on the trunk itself slowed a whole lane by 0.6 ns.
# The node is the first with a free load that is predicted to be 0.3 ns early
# enough, which covers the new buffer (and the one beside a far gate). Buffers
# at the gate's clock pin then take up whatever is too early, one at a time.
# The command "early" gives how much too early the gate's registers are now,
# in ns at the slow corner. A leaf buffer is moved the same way through its
# input A.
proc retime_gate {gate early {input CLK}} {
  global dbu
  set gate_pin [get_pins "[$gate getName]/$input"]
  set levels 0
  set delays 0
  set now [{*}$early]
  if {$now < -0.05} {
    set gate_arrival [clock_arrival $gate_pin slow]
    set node [[$gate findITerm $input] getNet]
    set chosen {}
    set best {}
    set best_predicted 0.1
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
      if {[llength [$node getITerms]] <= 8 && $predicted > $best_predicted} {
        set best $node
        set best_levels $levels
        set best_predicted $predicted
      }
    }
    # Where no node is early enough, the earliest node with a free load is
    # taken. On trial N2's tree, lane 0's SRAM clocks started 0.26 and 0.19 ns
    # after their registers, and the whole branch up to the root gate held
    # 1.2 ns, short of the 1.45 ns the rule asks for, so they were not moved.
    if {$chosen eq {} && $best ne {}} {
      set chosen $best
      set levels $best_levels
    }
    if {$chosen eq {}} {
      set levels 0
    } else {
      lassign [[[$chosen getFirstOutput] getInst] getLocation] x y
      [$gate findITerm $input] disconnect
      [$gate findITerm $input] connect $chosen
      estimate_parasitics -placement
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $gate_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_feed -net_name clock_feed_net
      # A gate or leaf far from the chosen node gets a second buffer beside it,
      # so that the long feed wire ends on one buffer input and the gate's own
      # wire is short. In the pre-release build a moved port-register leaf hung
      # about 450 um from its feed buffer and its first delay cell's input read
      # 392 ps of slew at slow.
      lassign [[$gate findITerm $input] getAvgXY] found gate_x gate_y
      if {abs($gate_x - $x) + abs($gate_y - $y) > 250 * $dbu} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gate_pin \
          -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
          -buffer_name clock_local -net_name clock_local_net
      }
      # A feed wire across an SRAM goes round the SRAM's end, as the tree's
      # own nets do (below). In a trial a port-register leaf's local buffer
      # north of lane 0's column-sum SRAM hung from a feed buffer south of
      # it, and its input read 574 ps at global route.
      set feed_nets {}
      set net [[$gate findITerm $input] getNet]
      while {[set driver [$net getFirstOutput]] ne "NULL" &&
             [regexp {^clock_(local|feed)} [[$driver getInst] getName]]} {
        $net setSigType CLOCK
        lappend feed_nets $net
        set net [[[$driver getInst] findITerm A] getNet]
      }
      incr ::crossing_buffers [buffer_crossings $feed_nets]
      estimate_parasitics -placement
      set now [{*}$early]
    }
  }

  lassign [[$gate findITerm $input] getAvgXY] found x y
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

# Gates inside a branch
# Balancing a branch evens out its mean, not the gates below its top. The
# normalizer and packer gates of one lane sat 0.2 to 0.3 ns late against
# their branch in a trial. Each gate's own registers, those with no other gate
# between, are moved to the free-running mean in turn, from the top down.
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr depth
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return $depth
}

set groups [clock_branches clk_core 1]
set target [mean_arrival [dict get $groups {}] slow]
set order {}
dict for {gate pins} $groups {
  if {$gate ne {}} {
    lappend order [list [gate_depth [$block findInst $gate]] $gate]
  }
}
foreach entry [lsort -integer -index 0 $order] {
  set gate [lindex $entry 1]
  set pins [dict get $groups $gate]
  set offset [expr {[mean_arrival $pins slow] - $target}]
  if {abs($offset) <= 0.1} {
    continue
  }
  set moved [retime_gate [$block findInst $gate] [list apply {{pins target} {
    expr {$target - [mean_arrival $pins slow]}
  }} $pins $target]]
  incr branch_moves
  puts $branch_report [format "%-5s %-56s %6d %8.3f %8.3f %6d %6d" gate $gate [llength $pins] \
    $offset [expr {[mean_arrival $pins slow] - $target}] {*}$moved]
}

# Early leaves
# The gates' means leave the leaves under them spread by about 0.3 ns either
# way. A leaf whose registers come more than 0.15 ns before the free-running
# mean of their clock gets sg13g2_buf_2 delay cells ahead of its buffer, one for each 0.1 ns
# beyond 0.1, and at most four. Late leaves are left as they are.
set leaf_clock [dict create]
set fabric_pins [all_registers -clock clk_fabric -clock_pins]
set leaf_target [dict create clk_core $target clk_fabric [mean_arrival $fabric_pins slow]]
foreach pin $fabric_pins {
  dict set leaf_clock [get_full_name $pin] clk_fabric
}
set leaf_delays 0
foreach inst [$block getInsts] {
  if {![string match clock_leaf* [$inst getName]]} {
    continue
  }
  set pins {}
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[$term isInputSignal] && [clock_sink $term] && ![[[$term getInst] getMaster] isBlock]} {
      lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set clock [expr {[dict exists $leaf_clock [get_full_name [lindex $pins 0]]] ? "clk_fabric" : "clk_core"}]
  set early [expr {[dict get $leaf_target $clock] - [mean_arrival $pins slow]}]
  set count [expr {min(4, int(($early - 0.1) / 0.1 + 0.5))}]
  if {$early <= 0.15 || $count < 1} {
    continue
  }
  lassign [[$inst findITerm A] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$inst getName]/A"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay -net_name clock_delay_net
    incr leaf_delays
  }
}
utl::info FLW 837 "Early leaves took $leaf_delays delay cells."
estimate_parasitics -placement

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

# Port registers
# The port budgets count from each clock's mean arrival, and sign-off holds the
# registers at the ports within 0.5 ns of it. The registers at the die's edge
# sit at the ends of the tree, and in a trial the reset synchronizers at the
# west edge came 0.53 ns late at global route. Each leaf that clocks a port
# register more than 0.2 ns from its clock's mean is moved like a gate.
set port_pins {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins {*}[register_clock_pin [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins {*}[register_clock_pin [get_property $path_end startpoint]]
}
set port_leaves [dict create]
foreach pin [lsort -unique $port_pins] {
  set term [sta::sta_to_db_pin $pin]
  set leaf [[[$term getNet] getFirstOutput] getInst]
  if {[string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    dict lappend port_leaves [$leaf getName] $pin
  }
}
foreach clock {clk_core clk_fabric} {
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  set clock_mean($clock) [mean_arrival $flops slow]
  foreach pin $flops {
    dict set flop_clock [get_full_name $pin] $clock
  }
}
set port_moves 0
dict for {leaf pins} $port_leaves {
  set clock [dict get $flop_clock [get_full_name [lindex $pins 0]]]
  set offset [expr {[mean_arrival $pins slow] - $clock_mean($clock)}]
  if {abs($offset) <= 0.2} {
    continue
  }
  set moved [retime_gate [$block findInst $leaf] [list apply {{pins mean} {
    expr {$mean - [mean_arrival $pins slow]}
  }} $pins $clock_mean($clock)] A]
  incr port_moves
  puts $branch_report [format "%-5s %-56s %6d %8.3f %8.3f %6d %6d" port $leaf [llength $pins] \
    $offset [expr {[mean_arrival $pins slow] - $clock_mean($clock)}] {*}$moved]
}

# Late leaves
# A leaf whose registers come more than 0.3 ns after their clock's mean is
# moved like a gate as well. The builder's trees ignore the SRAMs: in trial
# TR11 of release 1.2 a branch of lane 0's settings banks south of lane 0's
# column-sum SRAM hung from a clk_fabric node north of it, through the SRAM's
# east end twice, and its registers came 0.5 ns after clk_fabric's mean at the
# tree (0.645 ns of skew at global route).
set late_leaves [dict create]
foreach clock {clk_core clk_fabric} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set leaf [[[$term getNet] getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$leaf getMaster] getName]] && ![dict exists $port_leaves [$leaf getName]]} {
      dict lappend late_leaves [$leaf getName] $pin
    }
  }
}
set late_moves 0
dict for {leaf pins} $late_leaves {
  set clock [dict get $flop_clock [get_full_name [lindex $pins 0]]]
  set offset [expr {[mean_arrival $pins slow] - $clock_mean($clock)}]
  if {$offset <= 0.3} {
    continue
  }
  set moved [retime_gate [$block findInst $leaf] [list apply {{pins mean} {
    expr {$mean - [mean_arrival $pins slow]}
  }} $pins $clock_mean($clock)] A]
  incr late_moves
  puts $branch_report [format "%-5s %-56s %6d %8.3f %8.3f %6d %6d" late $leaf [llength $pins] \
    $offset [expr {[mean_arrival $pins slow] - $clock_mean($clock)}] {*}$moved]
}
close $branch_report
write_db $build/4_2_sram_clocks.odb

# Fabric clock balance
# Buffers are chained at the clk_fabric port until the fabric clock's mean
# arrival at the settings registers is closest to the core clock's at both
# corners. A gap within 0.1 ns needs no chain, and each further buffer is
# added only if its delay, measured on the last one, brings the larger of the
# two gaps down. Each buffer is legalized before it is measured: a stack of 18
# at one spot, legalized afterwards, came out 0.11 ns later than measured.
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
  detailed_placement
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
# Setup is repaired to a margin of 0.4 ns, since setup reads worse at global
# route. In release 1.2's trials on one placement, the global-route repair
# ended at -0.007 ns without margins and at +0.155 ns with 0.2 ns at both
# stages (TR11, TR12). In trial N3 the worst path at global route had +0.352
# ns at the tree, outside that margin, and read -0.119 ns at global route.
repair_timing -setup -setup_margin 0.4

set chained [remove_rebuffer_chains]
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
puts $summary "gated branch buffers removed $branch_removed"
puts $summary "gated branch buffers built $branch_built ($branch_leaves leaves)"
puts $summary "clock leaf buffers $leaf_buffers"
puts $summary "SRAM crossing buffers $crossing_buffers"
puts $summary "early leaf delay cells $leaf_delays"
puts $summary "port register leaves moved $port_moves"
puts $summary "late leaves moved $late_moves"
puts $summary "rebuffer chain cells removed $chained"
close $summary
report_clock_latency > $build/reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/cts_hold.rpt
report_design_area
