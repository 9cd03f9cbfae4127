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
