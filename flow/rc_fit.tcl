# Routed wiring per net and layer, for the parasitic fit in flow/rc_fit.py

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RC_FIT_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}

# Steiner lengths
# With 1 pF/um and no resistance, the placement estimate's wire capacitance of a
# net reads as its Steiner length.
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock -resistance 0 -capacitance 1
estimate_parasitics -placement
set scene [sta::find_scene slow]

# Routed lengths and via counts
set output [open $::env(RC_FIT_WIRES) w]
puts $output [join [concat net type pins steiner $layers $cuts] \t]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach name [concat $layers $cuts] {
    set length($name) 0
  }
  set layer ""
  set previous {}
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set length($layer) [expr {$length($layer) + abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set cut [lindex $cuts [lsearch $layers [[$via getBottomLayer] getName]]]
      incr length($cut)
      set layer [[$decoder getLayer] getName]
    }
  }
  set sta_net [sta::find_net [$net getName]]
  set steiner [expr {$sta_net eq "NULL" ? 0 : [$sta_net wire_capacitance $scene max] * 1e12}]
  set row [list [$net getName] [string tolower [$net getSigType]] [llength [$net getITerms]] [format %.2f $steiner]]
  foreach name $layers {
    lappend row [format %.3f [expr {$length($name) / $dbu}]]
  }
  foreach name $cuts {
    lappend row $length($name)
  }
  puts $output [join $row \t]
}
close $output
