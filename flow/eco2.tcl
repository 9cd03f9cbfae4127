# Post-route repair, second and last pass
set stage_input build/pompano_rsz/5_3_eco.odb
source flow/common.tcl
source flow/eco_common.tcl

# Setup margin
# Twice the first pass's margin. The path that the first pass repaired on the
# release layout lost 0.33 ns once its changed nets were routed again.
eco_pass [dict create pass 2 last 1 prefix eco2 output $build/5_4_eco.odb \
  slew_cap_margin 10 setup_margin 0.1 hold_margin 0.05 targeted 1]
