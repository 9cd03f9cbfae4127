# Timing of the hand-off views at one corner: the final netlist with its SPEF,
# or the block's Liberty model in a wrapper, under one SDC
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set report $::env(VIEW_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set views build/pompano_rsz/views
set_thread_count 8

set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cell_corner sram_corner

# Design
# The model is timed as the only cell of a wrapper whose ports carry the block's names
# The model session also reads the abstract on the kit's technology LEF.
read_lef $platform/lef/sg13g2_tech.lef
if {[info exists ::env(VIEW_MODEL)]} {
  set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views/pompano_rsz.lef"}]
  read_lef $lef
  read_liberty $::env(VIEW_MODEL)
  read_verilog $::env(VIEW_WRAPPER)
  link_design pompano_rsz_wrapper

  # Abstract as OpenROAD reads it, the wrapper's ports and the two supplies
  set master [[ord::get_db] findMaster pompano_rsz]
  set pins [llength [$master getMTerms]]
  set ports [llength [get_ports *]]
  puts [format "abstract %s: %d pins, %.2f x %.2f um" $lef $pins [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  if {$pins != $ports + 2} {
    error "abstract $lef has $pins pins for $ports ports and two supplies"
  }
} else {
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  read_verilog $views/pompano_rsz.v
  link_design pompano_rsz
  read_spef $views/pompano_rsz_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc

# Derates on the model
# The SDC's own derates are cleared first, so that only the hand-off commands
# act on the model, as the integration notes give them to the chip.
if {[info exists ::env(VIEW_MODEL)]} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  source $::env(VIEW_DERATE)
}

set out [open $report w]
puts $out [format "corner %s sdc %s" $corner $sdc]
puts $out [format "worst setup %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "worst hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Slack at each port, with the clock at its other end
if {[info exists ::env(VIEW_PORTS)]} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk_core clk_fabric}} continue
    foreach side {max min} {
      if {$direction eq "input"} {
        set path [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        set other endpoint_clock
      } else {
        set path [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        set other startpoint_clock
      }
      if {![llength $path]} continue
      set clock [get_property $path $other]
      puts $out [format "port %s %s %s %s %.4f" $name $direction $side [get_name $clock] [get_property $path slack]]
    }
  }
}

# Load on each input, pins and wire
if {[info exists ::env(VIEW_PORTS)] && ![info exists ::env(VIEW_MODEL)]} {
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      puts $out [format "capacitance %s %s" $name [expr {$high eq "" ? $low : $high}]]
    }
  }
}

close $out

# Clock insertion delay, earliest and latest register
if {![info exists ::env(VIEW_MODEL)]} {
  report_clock_latency -digits 4 > $report.latency
}
