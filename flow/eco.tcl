# Post-route repair, first pass
set stage_input build/pompano_rsz/5_2_route.odb
source flow/common.tcl
source flow/eco_common.tcl

# Margins as the first route needed
eco_pass [dict create pass 1 last 0 prefix eco output $build/5_3_eco.odb \
  slew_cap_margin 10 setup_margin 0.05 hold_margin 0.05 targeted 0]
