# Libraries, corners and parasitics for the OpenROAD stages
set_thread_count 8
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/pompano_rsz
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
file mkdir $build/reports

# Timing views
# The SRAM views are the kit's, since the platform's copies state the A_DOUT
# capacitance limit in farads.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# A check can ask for the typical corner as well, which the stages leave out.
if {[info exists typical_corner] && $typical_corner} {
  define_corners slow fast typ
  read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner typ $sram_lib/${sram}_typ_1p20V_25C.lib
} else {
  define_corners slow fast
}
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib

# Design
# A stage sets stage_input to the previous stage's database. Only the first
# stage starts from the netlist, and it reads the physical views.
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram.lef
  read_verilog $stage_input
  link_design pompano_rsz
}

# Parasitics
# Layer and wire RC fitted to the sign-off extraction of a routed build. The
# platform's values read long-net capacitance about 1.5 times low.
source flow/rc_layers.tcl

# Buffer chains
# Setup repair can string dozens of rebuffer cells on a side path (45 on a
# normalizer product input in one run) and then fail on it. Chains of three or
# more are removed, and setup is repaired again without buffering.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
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
    set before [llength [$block getInsts]]
    remove_buffers {*}$chained
    if {$before - [llength [$block getInsts]] != [llength $chained]} {
      utl::error FLW 832 "remove_buffers took [expr {$before - [llength [$block getInsts]]}] buffers, not [llength $chained]."
    }
    repair_timing -setup -sequence "unbuffer,sizeup,swap,clone"
  }
  return [llength $chained]
}
