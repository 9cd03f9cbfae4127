# Fanout trees built by position: the clock tree stage and the scan enable use
# these. Each load is a list of x, y (database units), pin and master name. The
# caller sets ::dbu.

# Loads of a net, each as x, y, pin and master, buffers included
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

# Loads on both sides of an SRAM, north and south of it within its x span,
# split at its middle, or an empty list. Metal1 to Metal4 are blocked over
# the SRAMs, so a group across one would route round its end.
proc sram_sides {loads} {
  if {![info exists ::sram_boxes]} {
    set ::sram_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::sram_boxes {
    lassign $box x_min y_min x_max y_max
    set north 0
    set south 0
    foreach load $loads {
      lassign $load x y
      if {$x > $x_min && $x < $x_max} {
        if {$y > $y_max} {
          set north 1
        } elseif {$y < $y_min} {
          set south 1
        }
      }
    }
    if {$north && $south} {
      set middle [expr {($y_min + $y_max) / 2}]
      set upper {}
      set lower {}
      foreach load $loads {
        if {[lindex $load 1] > $middle} {
          lappend upper $load
        } else {
          lappend lower $load
        }
      }
      return [list $upper $lower]
    }
  }
  return {}
}

# Loads split across their wider spread until each group holds at most size
# loads within limit um. Loads on both sides of an SRAM are split there first.
# Plain splits halve the loads. Packed splits cut them at a multiple of size
# near the middle, so that a row of registers at the slice pitch fills its
# groups; a group still wider than the limit is halved.
proc split_loads {loads size limit {packed 0}} {
  set count [llength $loads]
  set sides [sram_sides $loads]
  if {[llength $sides]} {
    return [concat [split_loads [lindex $sides 0] $size $limit $packed] \
      [split_loads [lindex $sides 1] $size $limit $packed]]
  }
  if {$count == 1 || ($count <= $size && [spread $loads] <= $limit)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set cut [expr {$count / 2}]
  if {$packed && $count > $size} {
    set cut [expr {$size * (($count + $size - 1) / $size / 2)}]
  }
  return [concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $size $limit $packed] \
    [split_loads [lrange $loads $cut end] $size $limit $packed]]
}

proc pack_loads {loads size limit} {
  split_loads $loads $size $limit 1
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

# A tree under a net: its loads in groups of at most 8 within leaf_limit um,
# each behind a leaf_cell at its centre, and then the buffers of each level in
# groups of at most 8 behind an upper_cell, until the net drives 8 loads or
# fewer. Returns the new buffers.
proc fanout_tree {net leaf_cell leaf_limit leaf_name upper_cell upper_name} {
  set buffers {}
  foreach group [pack_loads [clock_loads $net] 8 $leaf_limit] {
    lappend buffers [buffer_group $group $leaf_cell $leaf_name]
  }
  while {[llength [set loads [clock_loads $net]]] > 8} {
    foreach group [pack_loads $loads 8 1e9] {
      if {[llength $group] > 1} {
        lappend buffers [buffer_group $group $upper_cell $upper_name]
      }
    }
  }
  return $buffers
}

# Buffers below a net, through buffers only, and the pins that they reach
proc tree_parts {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach node $nets {
      foreach term [$node getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend sinks $term
        }
      }
    }
    set nets $next
  }
  return [list $buffers $sinks]
}

# The buffers below a net removed, and the pins that they reached moved onto
# the net. Returns the number removed.
proc strip_tree {net} {
  lassign [tree_parts $net] buffers sinks
  foreach term $sinks {
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  return [llength $buffers]
}
