# Slew ECO on the final route
#
# The final ECO session resizes each driver over a slew or capacitance limit, and leaves a
# driver whose cell has no larger drive to repair_design. In run signoff_31 that left one
# o21ai_1 net at 2.883 ns of slew at the slow corner against the limit of 2.507 ns, on five
# pins, and sign-off's electrical check failed on them. This stage puts a repeater beside each
# such driver, which takes the driver's whole load, routes the nets of the changed cells only,
# extracts again and checks that no pin off the pads stays over a limit and that setup still
# meets the ECO's margin in func, capture and shift at the slow corner. The fast corner is not
# loaded: a repeater only adds delay after its driver, and sign-off times hold.

set flow_corners slow
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/net_names.tcl
set eco_input 5_4_eco_hold
set eco_output 5_5_eco_slew
open_stage $eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set constraints [file dirname $::env(FLOW_SDC)]
set summary [open $reports/$eco_output.summary.rpt w]

# Extraction in a session of its own, as in flow/eco.tcl, since it rewrites the wires it reads
proc extract_slow {label} {
  global build eco_output threads flow_dir
  rename_clashing_nets
  write_db $build/$eco_output.extract.odb
  set ::env(EXTRACT_DB) $build/$eco_output.extract.odb
  set ::env(EXTRACT_SPEF) $build/$eco_output.$label.slow.spef
  set ::env(EXTRACT_FACTOR) 1.12
  exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
  file delete $build/$eco_output.extract.odb
  return $build/$eco_output.$label.slow.spef
}

# Constraints of one mode with the extracted wires; returns the worst setup slack
proc enter_mode {mode spef} {
  global constraints platform flow_dir
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $constraints/$mode.sdc
  source $platform/setRC.tcl
  source $flow_dir/layer_rc.tcl
  read_spef -corner slow $spef
  set_propagated_clock [all_clocks]
  return [sta::worst_slack -corner slow -max]
}

# Pins over a slew or capacitance limit, pads aside, with the limits of every mode (test_mode
# free, as in the final ECO session)
proc limit_violators {spef} {
  global block
  enter_mode func $spef
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  puts $text
  set violators [dict create]
  set section ""
  set parsed 0
  foreach line [split $text "\n"] {
    regexp {^max (slew|capacitance)} $line -> section
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin limit value]} {
      error "flow: unparsed line in the limit report: $line"
    }
    incr parsed
    set slash [string last / $pin]
    if {$slash <= 0} continue
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isPad]} continue
    dict set violators $pin [list $inst [string range $pin [expr {$slash + 1}] end] $section $limit $value]
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$counted > 0 && $parsed == 0} {
    error "flow: $counted slew and capacitance violations counted, none found in the report"
  }
  return $violators
}

remove_fillers
set spef [extract_slow before]
set before [limit_violators $spef]
puts $summary "violators_off_pads_before [dict size $before]"
puts "flow: [dict size $before] pins off the pads over a slew or capacitance limit on the final route"

# The net of each pin over a limit, by its driver
set nets [dict create]
dict for {pin entry} $before {
  lassign $entry inst mterm section limit value
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "flow: $pin over its $section limit has no net"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "flow: the net of $pin over its $section limit has no driver"
  }
  dict set nets [$net getName] [list [$driver getInst] $section $value $limit]
}

# A repeater beside each driver takes its whole load
proc cell_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
set cells_before [cell_state]
global_route -start_incremental -allow_congestion
set repeaters 0
set touched [dict create]
dict for {name entry} $nets {
  lassign $entry driver section value limit
  set master [[$driver getMaster] getName]
  lassign [$driver getLocation] x y
  set buffer sg13g2_buf_8
  insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] -buffer_cell $buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_repeater -net_name slew_repeater
  puts "flow: $buffer after [$driver getName] ($master), whose net $name reached $section $value against $limit"
  incr repeaters
}
puts $summary "slew_repeaters $repeaters"

# Route the nets of the cells that were added or moved; every other net keeps its wires
detailed_placement
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
puts "flow: $changed_cells cells added or moved"
puts $summary "cells_changed $changed_cells"
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $touched] nets of the added or moved cells lose their wires"
global_route -end_incremental -allow_congestion
puts "flow: [unmark_congested_guides] congested guides unmarked"
detailed_route -output_drc $reports/$eco_output.drc.rpt -drc_report_iter_step 10 -verbose 1 -droute_end_iter 40
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/$eco_output.antenna.rpt]
puts "flow: $violations routing violations, $antennas antenna nets after the route"
# Antenna rounds as in the ECO sessions, at most three while the count falls
set rounds 0
while {$antennas > 0 && $rounds < 3} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect
  puts "flow: [unmark_congested_guides] congested guides unmarked"
  detailed_route -output_drc $reports/$eco_output.drc.rpt -drc_report_iter_step 10 -verbose 1 -droute_end_iter 40
  set violations [drt::detailed_route_num_drvs]
  set previous $antennas
  set antennas [check_antennas -report_file $reports/$eco_output.antenna.rpt]
  puts "flow: antenna round $rounds: $antennas nets, $violations routing violations"
  if {$antennas >= $previous} break
}
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antennas"
if {$violations > 0 || $antennas > 0} {
  error "flow: the route of the repeaters left $violations violations and $antennas antenna nets"
}
check_placement -verbose
global_connect

# The result on the extracted wires: no pin off the pads over a limit, setup at the margin
set spef [extract_slow after]
set after [limit_violators $spef]
puts $summary "violators_off_pads_after [dict size $after]"
puts "flow: [dict size $after] pins off the pads over a slew or capacitance limit after the repeaters"
set margin 0.05
set failed {}
foreach mode {func capture shift} {
  set slack [enter_mode $mode $spef]
  puts $summary [format "setup_wns_slow_%s %.3f" $mode $slack]
  puts [format "flow: %s setup %.3f ns slow on the extracted wires" $mode $slack]
  if {$slack < $margin} {
    lappend failed $mode
  }
}
close $summary
if {[dict size $after] > 0} {
  error "flow: [dict size $after] pins still over a slew or capacitance limit"
}
if {[llength $failed] > 0} {
  error "flow: setup under the margin of $margin ns in $failed"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/$eco_output.odb
