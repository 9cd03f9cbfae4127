# Post-route repair, first pass
set stage_input build/pompano_rsz/5_2_route.odb
source flow/common.tcl
source flow/eco_common.tcl

# Margins
# Setup: 0.15 ns, over the measured gap between this flow's timing and
# sign-off's. In the pre-release build the last pass read +0.072 ns on the
# path that sign-off read at -0.065 ns (gen_lane[1].u_lane.u_vaccum.write_data[31]_reg),
# a gap of 0.137 ns. Hold: 0.05 ns; sign-off read +0.033 ns where the flow
# had repaired to 0.05, a gap of 17 ps. Slew and capacitance: 10% on the nets
# that the pass builds, whose routed length is not yet known.
eco_pass [dict create pass 1 last 0 prefix eco output $build/5_3_eco.odb \
  slew_cap_margin 10 setup_margin 0.15 hold_margin 0.05 targeted 0 settle_rounds 0]
