# Die, core, rows and tracks
set stage_input build/pompano_rsz/1_synth.v
source flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Outline
# The die and core are frozen with the RTL at the figures that the freeze
# synthesis gave for 53% utilization, so a later netlist change moves
# neither. The west and south margins lie on the site and row grids (21
# sites, 3 rows), the core is 261 rows of 4169 sites, and the die is 2:1.
set die_width 2019.90
set die_height 1009.95
set west_margin 10.08
set south_margin 11.34
set core_width [expr {4169 * $site_width}]
set core_height [expr {261 * $row_height}]
set core_box [list $west_margin $south_margin \
  [expr {$west_margin + $core_width}] [expr {$south_margin + $core_height}]]

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# Tracks
# Pitches of 0.48 um across and 0.42 um up on every routing layer match the
# cells' pin grid, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Tie cells
# Synthesis leaves one tie cell of each kind, and every flop without a reset
# takes its reset pin from the high one, so the ties are copied beside their
# loads.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# The new ties sit at their unplaced loads, all on the core origin, so they
# are left unplaced for global placement like every other cell.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die          %.3f x %.3f um" $die_width $die_height]
puts $report [format "core         %.3f x %.3f um at (%.2f, %.2f)" $core_width $core_height $west_margin $south_margin]
puts $report [format "margins      west %.2f, south %.2f, east %.2f, north %.2f um" $west_margin $south_margin \
  [expr {$die_width - $west_margin - $core_width}] [expr {$die_height - $south_margin - $core_height}]]
puts $report [format "synthesized  %.1f um2 of cells and macros" $design_area]
puts $report [format "utilization  %.4f" [expr {$design_area / ($core_width * $core_height)}]]
close $report
report_design_area

write_db $build/2_1_floorplan.odb
