# Flow constraints for synthesis and layout

source [file join [file dirname [info script]] func.sdc]

# Free the scan enable so that scan paths are repaired with the functional ones.
# test_mode stays 0, because with both clocks through the test muxes the sample and
# ring inputs would be held to the core's one-cycle crossing bound.
unset_case_analysis [get_ports scan_en]

# Time the scan enable as a one-cycle input, so that its tree is built for the core clock.
# The tester holds it for whole shift and capture phases.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
