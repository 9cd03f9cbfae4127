# Offsets between the gated branches that pass data to each other inside a lane
# Report only. For each lane's accumulator and row buffer it gives the mean
# clock arrival at slow of the registers behind each gate (or the SRAM's clock
# pin) and the offset of each launch-capture pair: capture less launch, so a
# negative offset takes time from the path. Reads CHECK_ODB, and
# CHECK_PARASITICS (placement or global_routing), or CHECK_SPEF with CORNER in
# its name as flow/check_clocks.tcl does, and writes REPORT.
set stage_input $::env(CHECK_ODB)
source flow/common.tcl
source flow/clock_skew.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_check_parasitics

# Registers behind their nearest gate
set branches [clock_branches clk_core 1]
set means [dict create]
dict for {gate pins} $branches {
  if {[regexp {^gen_lane\\\[([0-9]+)\\\]\.u_lane\.(u_vaccum|u_rowbuf)\.(u_[a-z]+)_gate\.u_cell$} $gate -> lane unit name]} {
    dict set means $lane $unit $name [list [mean_arrival $pins slow] [llength $pins]]
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name==RM_IHPSG13_1P_256x48_c2_bm_bist"] {
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane\.(u_vaccum|u_rowbuf)\.} [get_full_name $macro] -> lane unit]} {
    dict set means $lane $unit u_sram [list [clock_arrival [get_pins -of_objects $macro -filter "name==A_CLK"] slow] 1]
  }
}
if {[dict size $means] == 0} {
  error "no gated branches of the lanes were found"
}

# Launch and capture pairs: SRAM read to read capture, read capture, held column
# and control to the sum, sum and port registers to the SRAM
set pairs {u_sram u_read u_read u_sum u_held u_sum u_control u_sum u_sum u_sram u_port u_sram}
set report [open $::env(REPORT) w]
puts $report [format "%-4s %-9s %-10s %6s %9s" lane unit gate sinks "mean (ns)"]
dict for {lane units} $means {
  dict for {unit gates} $units {
    dict for {gate entry} $gates {
      puts $report [format "%-4s %-9s %-10s %6d %9.3f" $lane $unit $gate [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
puts $report ""
puts $report [format "%-4s %-9s %-10s %-10s %12s" lane unit launch capture "offset (ns)"]
dict for {lane units} $means {
  dict for {unit gates} $units {
    foreach {launch capture} $pairs {
      if {[dict exists $gates $launch] && [dict exists $gates $capture]} {
        puts $report [format "%-4s %-9s %-10s %-10s %12.3f" $lane $unit $launch $capture \
          [expr {[lindex [dict get $gates $capture] 0] - [lindex [dict get $gates $launch] 0]}]]
      }
    }
  }
}
close $report
