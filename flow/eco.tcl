# Timing ECO on the routed database

# With both corners loaded the divided and forwarded clocks mix their latencies, so setup is
# repaired with the slow corner alone, as sign-off times it
set flow_corners slow
source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set constraints [file dirname $::env(FLOW_SDC)]

# Extracted parasitics of the routed wires
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Constraints of one mode, with parasitics extracted from the routed wires
# Clearing the timer also drops the parasitics, so they are extracted again after each mode
# change. Estimates from the global route are no use here: on the trial route they read the
# SRAM input paths 7.5 ns short, where extraction read +0.16 ns, and after the first edits
# they stopped the stage (GRT-0703).
proc enter_mode {mode} {
  global constraints platform
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $constraints/$mode.sdc
  source $platform/setRC.tcl
  extract_routed
  set_propagated_clock [all_clocks]
  return [sta::worst_slack -max]
}

# Cells as they stand before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Incremental global route around the edits
remove_fillers
global_route -start_incremental -allow_congestion

# Slew, capacitance, setup and hold at the slow corner, in func and then in capture
# The flow constraints leave scan_en free; func holds it at 0 as sign-off does. Hold was
# repaired at the fast corner before routing; at the slow corner, where the tree's skews are
# larger, a few paths can still miss, and delay added there helps at the fast corner too.
# Each mode's extraction takes minutes at this size, so each mode is entered once; shift,
# with 40 ns shift clocks and 1.3 ns of setup slack at the tree, is left to sign-off.
set summary [open $reports/5_2_eco.summary.rpt w]
foreach mode {func capture} {
  set slack [enter_mode $mode]
  set hold [sta::worst_slack -min]
  puts $summary [format "setup_wns_slow_%s_before %.3f" $mode $slack]
  puts $summary [format "hold_wns_slow_%s_before %.3f" $mode $hold]
  puts [format "flow: %s setup %.3f ns, hold %.3f ns slow before the ECO" $mode $slack $hold]
  if {$mode eq "func"} {
    # Slew and capacitance on the extracted wires, with test_mode freed as in repair.tcl
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
  }
  if {[sta::worst_slack -max] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -max_passes 10 -repair_tns 100
  }
  if {[sta::worst_slack -min] < 0.02} {
    repair_timing -hold -hold_margin 0.02
  }
  puts [format "flow: %s setup %.3f ns, hold %.3f ns slow after the repair (estimates for changed nets)" \
    $mode [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Legalize, and rip up the wires of every cell that was added, resized or moved
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $touched] nets rerouted after the ECO"
puts $summary "eco_nets [dict size $touched]"
global_route -end_incremental -allow_congestion

# Route the changes, then fill and connect supplies again
# With nothing changed the routed wires stand as they are.
# The router can stop on a wire of an untouched net that it cannot read back (DRT-1010, a
# non-orthogonal segment at an SRAM pin on the trial route) or on a pin without an access
# point (DRT-1231). That net's wire is destroyed and the route run again; its guides stay.
if {[dict size $touched] > 0} {
  set attempts 0
  while {[catch {detailed_route -output_drc $reports/5_2_eco.drc.rpt -verbose 1 -droute_end_iter 30} message]} {
    incr attempts
    if {$attempts > 5 || ![regexp {on net (\S+)} $message -> name]} {
      utl::error FLW 30 "detailed route stopped: $message"
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 31 "detailed route stopped on $name, which has no wire to remove: $message"
    }
    puts "flow: detailed route stopped on $name ($message); its wire is removed and the route run again"
    odb::dbWire_destroy [$net getWire]
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  set violations "unchanged"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/5_2_eco.odb

# Timing on the new wires is judged by sign-off and flow/mode_report.tcl, one mode and corner
# at a time
puts $summary "route_violations $violations"
close $summary
puts "flow: $violations routing violations after the ECO"
