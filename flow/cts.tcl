# Clock trees, early SRAM clocks, fabric clock balance and repair
set stage_input build/pompano_rsz/3_place.odb
source flow/common.tcl
source flow/clock_skew.tcl

read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock trees
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so a leaf
# cluster holds at most 8 sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets
detailed_placement
write_db $build/4_1_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early SRAM clocks
# Each SRAM clock gate is moved up its lane's tree, through the tree's buffers,
# to the node where the SRAM clock leads the registers at the macro's pins by
# closest to 0.9 ns at the slow corner. That covers most of the macro's input
# hold and gives the read path the same time in setup. The walk stops at a
# clock gate, so the SRAM clock stays behind the lane's root gate. The lead at
# each node is predicted from the arrival there. A gate that joins a node also
# loads it and slows the branch below, which can shift the other SRAMs of the
# lane, so a second round starts from the leads measured after the first.
set sram_lead 0.9
foreach macro [sram_macros] {
  set registers($macro) [sram_registers $macro]
  set clock_pin($macro) [get_pins -of_objects $macro -filter "name==A_CLK"]
  set start_slow($macro) [expr {[mean_arrival $registers($macro) slow] - [clock_arrival $clock_pin($macro) slow]}]
  set start_fast($macro) [expr {[mean_arrival $registers($macro) fast] - [clock_arrival $clock_pin($macro) fast]}]
  set levels($macro) 0
}
foreach round {1 2} {
  foreach macro [sram_macros] {
    set lead_slow [expr {[mean_arrival $registers($macro) slow] - [clock_arrival $clock_pin($macro) slow]}]

    # The tree builder buffers the gate's output too, so the gate is found by
    # walking up from A_CLK.
    set gate [[[[[sta::sta_to_db_inst $macro] findITerm A_CLK] getNet] getFirstOutput] getInst]
    while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
      set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    set gate_clock [$gate findITerm CLK]
    set gate_arrival [clock_arrival [get_pins "[$gate getName]/CLK"] slow]

    set best_net [$gate_clock getNet]
    set best_error [expr {abs($lead_slow - $sram_lead)}]
    set best_levels 0
    set node [$gate_clock getNet]
    set climbed 0
    while {1} {
      set driver [$node getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set node [[[$driver getInst] findITerm A] getNet]
      incr climbed
      set lead [expr {$lead_slow + $gate_arrival - [clock_arrival [get_pins "[[$driver getInst] getName]/A"] slow]}]
      if {[llength [$node getITerms]] <= 8 && abs($lead - $sram_lead) < $best_error} {
        set best_net $node
        set best_error [expr {abs($lead - $sram_lead)}]
        set best_levels $climbed
      }
      if {$lead > 2 * $sram_lead} {
        break
      }
    }
    if {$best_levels > 0} {
      $gate_clock disconnect
      $gate_clock connect $best_net
      estimate_parasitics -placement
      incr levels($macro) $best_levels
    }
  }
}
set sram_report [open $build/reports/cts_sram_clocks.rpt w]
puts $sram_report [format "%-56s %7s %7s %7s %7s %6s" macro "slow" "moved" "fast" "moved" levels]
foreach macro [sram_macros] {
  puts $sram_report [format "%-56s %7.3f %7.3f %7.3f %7.3f %6d" [get_full_name $macro] \
    $start_slow($macro) [expr {[mean_arrival $registers($macro) slow] - [clock_arrival $clock_pin($macro) slow]}] \
    $start_fast($macro) [expr {[mean_arrival $registers($macro) fast] - [clock_arrival $clock_pin($macro) fast]}] \
    $levels($macro)]
}
close $sram_report
write_db $build/4_2_sram_clocks.odb

# Fabric clock balance
# Buffers are chained at the clk_fabric port until the fabric clock's mean
# arrival at the settings registers is closest to the core clock's at both
# corners. A gap within 0.1 ns needs no chain, and each further buffer is
# added only if its delay, measured on the last one, brings the larger of the
# two gaps down.
lassign [settings_registers] fabric_pins core_pins
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_fabric] getNet]
set port_box [[$block findBTerm clk_fabric] getBBox]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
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

# Clock fanout
# The tree builder can leave a root buffer driving more than the kit's fanout
# of 8 (lane 0's front clock root drove 32), so the loads of such a net are
# split into groups of at most 8 by position, each behind a buffer at the
# group's centre. A net that then has more than 8 groups is split again.
set split_buffers 0
set split_nets 1
while {$split_nets} {
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        lappend loads [list $x $y $term]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    incr split_nets
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        lassign $load load_x load_y term
        set x [expr {$x + $load_x / double($dbu) / [llength $group]}]
        set y [expr {$y + $load_y / double($dbu) / [llength $group]}]
        lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_split -net_name clock_split
      incr split_buffers
    }
  }
}
detailed_placement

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
puts $summary "fabric delay buffers $delay_buffers"
puts $summary "clock split buffers $split_buffers"
puts $summary "rebuffer chain cells removed [llength $chained]"
close $summary
report_clock_latency > $build/reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build/reports/cts_hold.rpt
report_design_area
