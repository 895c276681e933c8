# Detailed route, then up to three rounds of antenna repair

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_global_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Figures of the global route stage
set file [open $reports/5_1_global_route.route.rpt r]
set global_figures [read $file]
close $file

# Detailed route on the pinned thread count
# Run route_5 was down to 45 violations after 16 iterations and spent two more hours in
# stubborn-tile passes on the last dozen. The cap ends the stage in bounded time; what is left
# shows in the report and in sign-off's routing check.
set end_iter 40
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}
puts "flow: detailed route on $threads threads, at most $end_iter iterations"
set_thread_count $threads
puts "flow: [unmark_congested_guides] congested guides unmarked"
detailed_route -output_drc $reports/5_1_route.drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $end_iter
set violations [drt::detailed_route_num_drvs]

# Save the route before antenna repair, so that a failed repair loses nothing
write_db $build/5_1_route.odb
set antennas [check_antennas -report_file $reports/5_1_route.antenna.rpt]
puts "flow: $violations routing violations, $antennas antenna nets after the first detailed route"

# Repair antennas left by the detailed route, on room freed from the fill
# One round left 13 antenna nets on route_11 and 6 on route_12, on long nets that the
# repair's own route had moved. Rounds repeat while nets remain and their count falls, at
# most three times; each round routes again from the guides for 6 to 12 minutes.
set repaired 0
while {$antennas > 0 && $repaired < 3} {
  incr repaired
  puts "flow: $antennas nets break the antenna rules after detailed routing, repair round $repaired"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
  puts "flow: [unmark_congested_guides] congested guides unmarked"
  detailed_route -output_drc $reports/5_1_route.drc.rpt -drc_report_iter_step 10 -verbose 1 \
    -droute_end_iter $end_iter
  set violations [drt::detailed_route_num_drvs]
  set before $antennas
  set antennas [check_antennas -report_file $reports/5_1_route.antenna.rpt]
  write_db $build/5_1_route.odb
  if {$antennas >= $before} {
    puts "flow: antenna repair round $repaired left $antennas nets, no fewer; stopping"
    break
  }
}

# Overflow, violations and antennas
set summary [open $reports/5_1_route.route.rpt w]
puts -nonewline $summary $global_figures
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antennas"
puts $summary "antenna_round $repaired"
close $summary
puts "flow: $violations routing violations, $antennas antenna nets"
save_picture 5_1_route
