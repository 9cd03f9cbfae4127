# Functional constraints with the output delay of one port taken out, for the placed-design gate's own test
source constraints/func.sdc
unset_output_delay [get_ports s_axis_tready]
