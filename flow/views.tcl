# Liberty model of the routed block, one session a corner
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/pompano_rsz
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $build/views
file mkdir $views $build/objects
set_thread_count 8

# Only this corner's Liberty is loaded, because with several corners the fast
# model gets the slow clock-to-output
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/${sram}_$sram_corner.lib
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# Model constraints
# The functional SDC without its driving cell, which write_timing_model would
# count into every arc. Port budgets are taken at the clock pins, as the model
# knows no register inside; the checks compare against the same file.
set source [open constraints/func.sdc]
set text [read $source]
close $source
regsub -line {^set_driving_cell .*$} $text {} text
regsub -line {^source /opt/signoff/sdc.tcl$} $text {proc at_mean_arrival {clock} { list -clock $clock }} text
set model_sdc $build/objects/views_model_$corner.sdc
set copy [open $model_sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
set nominal $build/objects/views_nominal_$corner.lib
write_timing_model -library_name pompano_rsz_$corner $nominal

# One arc for each path into a handshake port
# Each handshake port is its register gated by the synchronized reset, so two
# paths reach it, and write_timing_model keeps only the later one. Each path is
# written once more with the gate's other input disabled, and
# flow/views_arcs.py gives such a port the earlier path's arc as well, under a
# condition on the reset input, so that a timer keeps both arcs. An output with
# more than one startpoint must come from such a gate, or the view is not
# written.
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc startpoint_names {pin} {
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    lappend names [get_full_name $start]
  }
  return [lsort -unique $names]
}

set gated {}
set reset_inputs {}
set register_inputs {}
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  if {[llength [startpoint_names $port]] < 2} continue
  # Buffers between the port and the gate
  set pin [net_driver [get_nets $name]]
  while {[llength [set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]] == 1} {
    set pin [net_driver [get_nets -of_objects $inputs]]
  }
  set gate [get_cells -of_objects $pin]
  if {[llength $inputs] != 2} {
    error "output $name has more than one startpoint behind [get_full_name $gate], which has [llength $inputs] inputs"
  }
  set sides {}
  foreach input $inputs {
    set starts [startpoint_names $input]
    if {[llength $starts] != 1} {
      error "output $name: [get_full_name $input] has startpoints $starts"
    }
    dict set sides [expr {[string match {u_*_reset.stage2_reg/CLK} [lindex $starts 0]] ? "reset" : "register"}] $input
  }
  if {[dict size $sides] != 2} {
    error "output $name: the inputs of [get_full_name $gate] are not one synchronized reset and one register"
  }
  # The reset input of that synchronizer
  set first [string map {stage2_reg/CLK stage1_reg/D} [lindex [startpoint_names [dict get $sides reset]] 0]]
  set inputs [startpoint_names [get_pins $first]]
  if {[llength $inputs] != 1 || ![llength [get_ports -quiet $inputs]]} {
    error "output $name: the synchronizer's first stage $first has startpoints $inputs"
  }
  lappend gated "$name $inputs"
  lappend reset_inputs [dict get $sides reset]
  lappend register_inputs [dict get $sides register]
}
if {![llength $gated]} {
  error "no output is gated by a synchronized reset"
}
set ports_file [open $build/objects/views_gated_$corner.txt w]
puts $ports_file [join $gated \n]
close $ports_file
set_disable_timing $reset_inputs
write_timing_model -library_name pompano_rsz_$corner $build/objects/views_register_$corner.lib
unset_disable_timing $reset_inputs
set_disable_timing $register_inputs
write_timing_model -library_name pompano_rsz_$corner $build/objects/views_reset_$corner.lib
unset_disable_timing $register_inputs

# Port slacks with and without the derates
# write_timing_model sets the SDC's derates aside, so its setup and hold arcs
# are nominal. flow/views_derate.py shifts each of them by the slack that the
# derates take from the same port, edge and check.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_fabric}} continue
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < [lindex $worst 1]} {
            set worst [list [get_name [get_property $path endpoint_clock]] $slack]
          }
        }
        if {[llength $worst]} {
          dict set slacks "$name $edge $side [lindex $worst 0]" [lindex $worst 1]
        }
      }
    }
  }
  return $slacks
}

set derated [port_slacks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [port_slacks]

if {[dict size $plain] != [dict size $derated]} {
  error "[dict size $plain] port checks without the derates, [dict size $derated] with them"
}
set table [open $build/objects/views_derate_$corner.txt w]
dict for {key slack} $derated {
  if {![dict exists $plain $key]} {
    error "port $key is timed with the derates but not without them"
  }
  puts $table [format "%s %.5f %.5f" $key $slack [dict get $plain $key]]
}
close $table
