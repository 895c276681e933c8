# Capture mode

# Core clock at the shift groups' rate; the group gates and test muxes put every domain on it
create_clock -name clk -period 40.0 [get_ports clk]

# Event port clock: group 3 forwarded through the event mux and its pad
create_generated_clock -name evt_clk -source [get_ports clk] -divide_by 1 [get_ports evt_clk]

# Test controls held for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan inputs low around the capture pulse, as the netlist capture bench
# does (tb/capture_tb.sv, task capture_pulse), and with scan_en low no flop takes its scan
# input. Timed from the tester's 16 ns, scan_in[6] reached a sample FIFO entry's scan input
# 0.441 ns late in run signoff_24, through the delay cells that shift mode's hold needs.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Tester inputs and outputs, from the clock's edge at its pad
set tester_clock [list -clock clk]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [get_ports {evt_valid evt_data[*] trig[*] ring_do scan_out[*]}]
set_input_delay {*}$tester_clock -max 16.0 $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 16.0 $tester_outputs
set_output_delay {*}$tester_clock -min 0.0 $tester_outputs
