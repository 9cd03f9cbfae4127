# Clock arrival at registers and macros, shared by the tree stage and its checks

# Rising clock arrival at a clock pin at one corner, midway between the early
# and the late arrival so that the derates cancel, in ns
proc clock_arrival {pin corner} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock reaches [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The clock pin of the register that a path starts or ends at, or nothing for
# a port, a macro or a clock gate
proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
}

# Clock pins of the registers at both ends of the settings paths, the register
# file's pending bank and update flags and the lane registers that read them
proc settings_registers {} {
  set fabric {}
  set core {}
  set path_ends [find_timing_paths -from [get_clocks clk_fabric] -to [get_clocks clk_core] \
    -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set launch [register_clock_pin [get_property $path_end startpoint]]
    set capture [register_clock_pin [get_property $path_end endpoint]]
    if {[llength $launch] && [llength $capture]} {
      lappend fabric $launch
      lappend core $capture
    }
  }
  return [list [lsort -unique $fabric] [lsort -unique $core]]
}

# Clock pins of the registers that drive an SRAM's inputs or capture its read data
proc sram_registers {macro} {
  set found {}
  set inputs [get_pins -of_objects $macro -filter "direction==input"]
  foreach path_end [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    lappend found {*}[register_clock_pin [get_property $path_end startpoint]]
  }
  set outputs [get_pins -of_objects $macro -filter "direction==output"]
  foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend found {*}[register_clock_pin [get_property $path_end endpoint]]
  }
  return [lsort -unique $found]
}

proc sram_macros {} {
  return [get_cells -hierarchical -filter "ref_name==RM_IHPSG13_1P_256x48_c2_bm_bist"]
}

# Register clock pins of one clock by the clock gate at the top of their
# branch, or by the nearest gate above them, with the free-running registers
# under an empty key
proc clock_branches {clock {nearest 0}} {
  set branches [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master] || $master eq "sg13g2_slgcp_1"} {
      continue
    }
    set top {}
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {!$nearest || $top eq {}} {
          set top [$cell getName]
        }
        set net [[$cell findITerm CLK] getNet]
      } else {
        set net [[$cell findITerm A] getNet]
      }
    }
    dict lappend branches $top $pin
  }
  return $branches
}

# Parasitics of a check: CHECK_SPEF (CORNER in its name stands for slow and
# fast), else CHECK_PARASITICS (placement or global_routing), else the
# placement estimate
proc read_check_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner {slow fast} {
      read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    }
  } elseif {[info exists ::env(CHECK_PARASITICS)]} {
    estimate_parasitics -$::env(CHECK_PARASITICS)
  } else {
    estimate_parasitics -placement
  }
}
