# Detailed placement and repair at the slow corner

set design_dir $::env(DESIGN_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corners
# The SRAM views come from the kit, because the platform's copies give the A_DOUT
# capacitance limit in farads and repair_design then stops on every read pin.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

read_db $design_dir/3_3_scan.odb
read_sdc constraints/func.sdc
# scan_en is left free in the flow, so that its net is buffered and shift paths are repaired too
unset_case_analysis [get_ports scan_en]
source flow/rc_layers.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]

# Legal placement
detailed_placement
write_db $design_dir/3_4_dpl.odb

# Electrical repair
buffer_ports

# Scan enable
# scan_en reaches about 8,000 flops and 90 clock gates, and no timing path
# constrains it, so repair_design buffered it with sg13g2_buf_1 cells. In the
# second pre-release build one of them drove 0.430 pF, and a register's SCE
# pin read 2.81 ns of slew against its limit of 2.51, so every register that
# the repair passes upsized pushed a scan pin over. The net behind the port
# buffer gets a tree of its own: pins in groups of at most 8 (the kit's fanout
# limit) within 100 um, each behind a sg13g2_buf_2, and each level above in
# groups of 8 behind a sg13g2_buf_4. The buffers that timing-driven placement
# put on it go first. The tree is built before the parasitics are estimated,
# since each insertion would otherwise estimate the whole net again.
set ::dbu [$block getDbUnitsPerMicron]
source flow/fanout.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [[lindex $port_loads 0] isInputSignal] &&
    [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set scan_removed [strip_tree $scan_enable]
set scan_buffers [llength [fanout_tree $scan_enable sg13g2_buf_2 100 scan_en_leaf sg13g2_buf_4 scan_en_tree]]
utl::info FLW 840 "The scan enable tree took $scan_buffers buffers, in place of $scan_removed from placement."

# High-fanout nets
# Timing-driven global placement buffers a high-fanout net as chains of
# sg13g2_buf_1 cells. On 2e20df4's placement, lane 1's read pointer bit 0
# reached 341 pins through 56 buffers 11 deep, 4.1 ns of the 7.5 ns cycle on
# its path to the output register, and a net of 436 pins was 14 deep. A net
# that reaches more than 24 pins through more than 6 levels of buffers
# therefore gets a tree by position as the scan enable does: pins in groups of
# at most 8 within 200 um, each behind a sg13g2_buf_4, and sg13g2_buf_8 cells
# above. On that placement 10 nets qualified, and setup slack after this
# stage's repair stayed at +0.33 ns. Rebuilding all 233 nets of more than 24
# pins instead took it to +0.02 ns, because the chains serve their critical
# pins first and a tree does not. Clock pins are left to the tree stage, and a
# net whose buffers drive a port keeps its buffers.

# Levels of buffers below a net
proc buffer_depth {net} {
  set depth 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach node $nets {
      foreach term [$node getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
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

proc high_fanout_nets {block limit depth skip} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skip} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      # a buffer drives a tree of its own only behind an input port
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || ![llength [$input getBTerms]]} {
        continue
      }
    }
    lassign [tree_parts $net] buffers sinks
    if {[llength $sinks] <= $limit || [buffer_depth $net] <= $depth} {
      continue
    }
    set keep 0
    foreach term $sinks {
      if {[regexp {^([AB]_)?CLK$} [[$term getMTerm] getName]]} {
        set keep 1
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]]} {
        set keep 1
      }
    }
    if {!$keep} {
      lappend found [list $net [llength $sinks] [llength $buffers]]
    }
  }
  return $found
}
set fanout_removed 0
set fanout_buffers 0
set fanout_nets [high_fanout_nets $block 24 6 [list [$scan_enable getName]]]
foreach entry $fanout_nets {
  lassign $entry net sinks buffers
  incr fanout_removed [strip_tree $net]
  incr fanout_buffers [llength [fanout_tree $net sg13g2_buf_4 200 fanout_leaf sg13g2_buf_8 fanout_tree]]
}
utl::info FLW 910 "[llength $fanout_nets] high-fanout nets took $fanout_buffers buffers, in place of $fanout_removed\
  from placement."
estimate_parasitics -placement
repair_design

# Setup repair
repair_timing -setup

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells along a side path and then fail on it.
# Every run of three or more is taken out, and the setup repair runs once more without
# buffering so that it cannot build them again.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set source [$input getFirstOutput]
  set sinks [lsearch -all -inline -not [$output getITerms] [$inst findITerm X]]
  if {$source eq "NULL" || [llength [$input getITerms]] != 2 || [llength $sinks] != 1} {
    continue
  }
  set previous [[$source getInst] getName]
  set next [[[lindex $sinks 0] getInst] getName]
  if {[string match rebuffer* $previous] && [string match rebuffer* $next]} {
    lappend chained $previous [$inst getName] $next
  }
}
set chained [lsort -unique $chained]
utl::info FLW 811 "Removing [llength $chained] buffers in rebuffer chains."
# remove_buffers strips every buffer in the design when its argument is empty or matches
# nothing, so the names go in one by one and the count is checked
if {[llength $chained] > 0} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$chained
  if {$before - [llength [$block getInsts]] != [llength $chained]} {
    utl::error FLW 813 "remove_buffers took [expr {$before - [llength [$block getInsts]]}] buffers, not [llength $chained]."
  }
  repair_timing -setup -skip_buffering
}
write_db $design_dir/3_5_repair.odb

# Legalize the repairs
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 814 "$violations cells are not legally placed."
}

# Supplies of the new cells
global_connect
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      utl::error FLW 812 "[$inst getName] has no supply on [[$term getMTerm] getName]."
    }
  }
}
write_db $design_dir/3_place.odb

# Reports
set reports $design_dir/reports
estimate_parasitics -placement
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $reports/place_timing.rpt w]
set setup_slack [expr {[sta::worst_slack_scene $slow max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_scene $fast min] * 1e9}]
puts $report [format "setup at slow     WNS %8.3f ns  TNS %10.3f ns  endpoints over %d" \
  [expr {min(0.0, $setup_slack)}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
  [sta::endpoint_violation_count max]]
puts $report [format "hold at fast      WNS %8.3f ns  TNS %10.3f ns  (ideal clocks)" \
  [expr {min(0.0, $hold_slack)}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
puts $report [format "cells             %d" [llength [$block getInsts]]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/place_hold.rpt
tee -file $reports/place_design.rpt -quiet {report_design_area}
tee -file $reports/place_design.rpt -append -quiet {report_cell_usage}
report_check_types -max_slew -max_capacitance -max_fanout > $reports/place_electrical.rpt
