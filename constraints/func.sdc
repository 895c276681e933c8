# Functional mode

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]

# Event port clock, defined after the divider's buffer and forwarded through its pad
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 \
  [get_pins *u_div2_buf.u_cell/X]
create_generated_clock -name evt_clk -source [get_pins *u_div2_buf.u_cell/X] -divide_by 1 \
  [get_ports evt_clk]

# Sample and ring clocks
create_clock -name smp_clk -period 130.2 [get_ports smp_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Test controls held at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# check_setup traces clocks through constants, so the test side of each clock mux is also cut.
# test_mode = 0 selects the functional clock there.
set_disable_timing -from A1 -to X [get_cells *u_mux_*.u_cell]

source [file join [file dirname [info script]] common.sdc]

# Every port has a pad, so its budget counts from the clock's edge at the clock pad, as the
# board sees it: the tree's latency is inside the budget. (The flow's constraints time scan_en
# from the mean arrival at the registers, with at_mean_arrival from this file.)
source /opt/signoff/sdc.tcl

# Sample port
set sample_clock [list -clock smp_clk]
set_input_delay {*}$sample_clock -max 55.0 [get_ports {smp_data[*] smp_valid smp_frame}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {smp_data[*] smp_valid smp_frame}]

# Control ring
set ring_clock [list -clock ring_clk]
set_input_delay {*}$ring_clock -max 45.0 [get_ports {ring_cs ring_di}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_cs ring_di}]
set_output_delay {*}$ring_clock -max 45.0 [get_ports ring_do]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_do]

# Event port and triggers
# Their data counts from the forwarded clock at its pad, so it takes no reference register.
set_output_delay -clock evt_clk -max 7.5 [get_ports {evt_data[*] evt_valid trig[*]}]
set_output_delay -clock evt_clk -min 0.0 [get_ports {evt_data[*] evt_valid trig[*]}]

# Resets assert asynchronously and are released through synchronizers. Bound the pad-to-flop
# wire to one core cycle and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n smp_rst_n ring_rst_n}] 8.51
set_false_path -hold -from [get_ports {rst_n smp_rst_n ring_rst_n}]

# The sample FIFO's Gray pointers and the ring's handshakes cross between asynchronous clocks
# through synchronizers, and their data is held while the flags cross. Bound each crossing to
# one core cycle so no word skews past a flag, and drop the hold check.
set_max_delay -ignore_clock_latency -from [get_clocks {smp_clk ring_clk}] -to [get_clocks {clk clk_div2}] 8.51
set_false_path -hold -from [get_clocks {smp_clk ring_clk}] -to [get_clocks {clk clk_div2}]
set_max_delay -ignore_clock_latency -from [get_clocks {clk clk_div2}] -to [get_clocks {smp_clk ring_clk}] 8.51
set_false_path -hold -from [get_clocks {clk clk_div2}] -to [get_clocks {smp_clk ring_clk}]

# Scan inputs feed only the chains' scan data pins, which scan_en = 0 keeps out of every
# functional path. They get half a core cycle so that a stitched chain's first flop is timed.
set core_clock [list -clock clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]}]
set_input_delay {*}$core_clock -max 4.25 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs

# Chain 6 starts on the sample FIFO's falling-edge flops, which run on smp_clk in this mode
set sample_scan_clock [list -clock smp_clk]
set_input_delay {*}$sample_scan_clock -clock_fall -max 4.25 [get_ports {scan_in[6]}]
set_input_delay {*}$sample_scan_clock -clock_fall -min 0.0 [get_ports {scan_in[6]}]
