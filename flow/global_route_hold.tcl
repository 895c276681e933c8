# Fast-corner hold, antenna repair and fill

# Load both corners
# Stage 5_1_global_route_setup routed the design and repaired it at the slow corner alone. This
# session resumes that route from the guides stored in its database and repairs hold at the
# fast corner, with the slow corner loaded so that no delay cell breaks setup there. With the
# fast corner alone in run signoff_26 it added 914 delay cells blind to slow setup, and the
# ECO's fast session did the same on the path that then failed func setup by 1.512 ns. With
# both corners loaded the divided clock's latency mixes them, so the clk and clk_div2
# crossings stay out of this repair; stage 4_2_hold and the ECO's last session repair them
# at the fast corner alone.
set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_global_route_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set constraints [file dirname $::env(FLOW_SDC)]

# Fast-corner hold on the global route, in the flow and capture constraints
# Tree nets that cross the middle macro rows are routed around them, which no placement
# estimate sees. On route_11 the ring_clk registers stood within 0.19 ns of each other at
# placement estimates and 0.98 to 2.54 ns at the fast corner once extracted: the two-pin
# tree net clknet_1_0_1_u_core.clk_ring, 313 um between its pins, carried 0.066 pF at the
# estimate and 0.548 pF routed, through Metal4 to TopMetal1 jogs as far as 1.1 mm away. A
# global route of route_11's hold database read 1.80 to 3.12 ns on the same registers at the
# slow corner, so the route's guides carry the detours and hold is judged on them here, with
# the layer values fitted to extraction at the fast corner (flow/layer_rc.tcl) and a margin
# (below).
# The margin is 0.15 ns: in signoff_14 hold at the fast corner missed by up to 0.06 ns inside
# the ring domain and at the core-to-ring status registers, which read +0.1 ns here. A margin
# of 0.2 ns found 4,066 endpoints in the flow constraints (the chains' scan data paths among
# them) and had not ended after 20 minutes. The scan inputs into the chains' first flops read
# -0.134 ns extracted where this stage had +0.040 ns; their minimum input delay is taken
# 0.2 ns lower here, a tighter bound than sign-off's, so they get that much more.
# The event port stays out of this repair: its data pads have the tree stage's delay cells, and
# the ECO's fast session adds up to three more to each pad still under 0.05 ns, on extracted
# wires. Shift is left to stage 4_2_hold and the ECO's fast session (eco_26 read it at
# +0.103 ns). Setup is not judged in this session. GRT_HOLD=0 leaves this repair out.
set grt_hold 1
if {[info exists ::env(GRT_HOLD)]} {
  set grt_hold $::env(GRT_HOLD)
}
global_route -start_incremental -allow_congestion
if {$grt_hold} {
  set summary [open $reports/5_1_global_route.hold.rpt w]
  foreach mode {flow capture} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    read_sdc $constraints/$mode.sdc
    source $platform/setRC.tcl
    source [file join [file dirname [info script]] layer_rc.tcl]
    set_propagated_clock [all_clocks]
    set_false_path -hold -to [get_ports {evt_data[*] evt_valid trig[*]}]
    if {[llength [get_clocks -quiet clk_div2]] && [llength [get_clocks -quiet clk]]} {
      set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_div2]
      set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks clk]
    }
    if {$mode eq "flow"} {
      set_input_delay -clock clk -min -0.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]}]
      set_input_delay -clock smp_clk -clock_fall -min -0.2 [get_ports {scan_in[6]}]
    }
    estimate_parasitics -global_routing
    set before [sta::worst_slack -corner fast -min]
    if {$before < 0.15} {
      repair_timing -hold -hold_margin 0.15
    }
    set after [sta::worst_slack -corner fast -min]
    puts [format "flow: %s hold on the global route %.3f ns fast before repair, %.3f ns after" $mode $before $after]
    puts $summary [format "hold_wns_fast_%s_before %.3f" $mode $before]
    puts $summary [format "hold_wns_fast_%s %.3f" $mode $after]
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 \
      > $reports/5_1_global_route.$mode.hold.rpt
  }
  set hold_count 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_count
    }
  }
  puts $summary "hold_buffers $hold_count"
  close $summary
  sta::clear_sta
  set ::clock_arrival::referenced {}
  constrain_design
  set_propagated_clock [all_clocks]
}
detailed_placement

# Route the hold buffers' nets
# In trials grt_27b and grt_28 and in run signoff_26 FastRoute stopped on a new hold buffer's
# net with a heap underflow in its maze routing (GRT-0183). Every net is then routed again
# from scratch.
if {[catch {global_route -end_incremental -allow_congestion \
              -congestion_report_file $reports/5_1_global_route.hold_repair.rpt} message]} {
  puts "flow: incremental global route stopped ($message), routing every net again"
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/5_1_global_route.hold_repair.rpt
}

# Antenna repair on the global route, with 30% margin on the ratios
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect

# Fill cells in every free site, before detailed routing
# Decap cells break the kit's M1.b beside some cells, so only plain fill is used.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Save the repaired, filled database; the route of every net again, the clock nets first,
# runs in a session of its own (flow/global_route_clocks.tcl)
write_db $build/5_1_global_route_fill.odb
