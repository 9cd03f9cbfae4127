# Detailed route
set stage_input build/pompano_rsz/5_1_grt.odb
source flow/common.tcl

# Routing
# The database keeps the global route's layers, Metal2 to Metal5, and the
# cells' Metal1 pins are reached from Metal2.
detailed_route -output_drc $build/reports/drt_violations.rpt -verbose 1

# Antennas after routing
# Diodes for the nets that still break the ratio are added by the repair
# stage on the routed layout, which routes again anyway.
check_antennas -report_file $build/reports/drt_antennas.rpt

set summary [open $build/reports/drt.rpt w]
puts $summary "router violations [drt::detailed_route_num_drvs]"
close $summary
write_db $build/5_2_route.odb
