# Post-route repair, second and last pass
set stage_input build/pompano_rsz/5_3_eco.odb
source flow/common.tcl
source flow/eco_common.tcl

# Margins as in the first pass (flow/eco.tcl). The setup margin was 0.1 ns
# here, twice the first pass's 0.05, after a repaired path on the release 1.1
# layout lost 0.33 ns once its changed nets were routed again; the measured
# gap to sign-off (0.137 ns) now sets both.
eco_pass [dict create pass 2 last 1 prefix eco2 output $build/5_4_eco.odb \
  slew_cap_margin 10 setup_margin 0.15 hold_margin 0.05 targeted 1 settle_rounds 2]
