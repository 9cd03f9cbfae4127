# Hand-off SDC of one mode, as read on the routed block with propagated clocks
set mode $::env(VIEW_MODE)
set build build/pompano_rsz
set views $build/views
set stage_input $build/6_final.odb
source flow/common.tcl
file mkdir $views

# Both corners are loaded, so that each reference pin is the register nearest
# the mean arrival at both of them
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $views/pompano_rsz_$mode.sdc

# Corner-free views, from the functional session
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/objects/views_abstract.lef
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views/pompano_rsz.v
  file copy -force $build/6_final_slow.spef $views/pompano_rsz_slow.spef
  file copy -force $build/6_final_fast.spef $views/pompano_rsz_fast.spef
  file copy -force $build/6_final.gds $views/pompano_rsz.gds
}
