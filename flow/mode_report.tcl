# Timing of one stage in every mode with one corner loaded, as sign-off times it
# MODE_STAGE names the database and MODE_CORNER the corner (slow or fast). Placement estimates
# stand in for parasitics before global routing, the global route's after it, and extraction
# once the database has a detailed route.
set flow_corners [list $::env(MODE_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(MODE_STAGE)
open_stage $stage
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set constraints [file dirname $::env(FLOW_SDC)]
set corner $::env(MODE_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]

# Extract once and read the SPEF back in each mode
# extract_parasitics alone only annotates the database, and the timer would see no wire. The
# rules are nominal; sign-off scales their capacitance by 1.12 at the slow corner and by 0.88
# at the fast corner, and so does this report.
if {[grt::have_detailed_route $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set factor [expr {$::env(MODE_CORNER) eq "slow" ? 1.12 : 0.88}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $build/$::env(MODE_STAGE).$::env(MODE_CORNER).spef
  write_spef $spef
  set parasitics extracted
} elseif {[grt::have_routes]} {
  set parasitics global_route
} else {
  set parasitics placement
}

set summary [open $reports/$stage.modes_$corner.rpt w]
foreach mode {func capture shift} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $constraints/$mode.sdc
  source $platform/setRC.tcl
  switch $parasitics {
    extracted { read_spef $spef }
    global_route { estimate_parasitics -global_routing }
    placement { estimate_parasitics -placement }
  }
  set_propagated_clock [all_clocks]
  set worst [sta::worst_slack -$check]
  set total [sta::total_negative_slack -$check]
  puts $summary [format "%s %s %s wns %.3f tns %.3f (%s parasitics)" $mode $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $parasitics]
  report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $reports/$stage.$mode.$corner.rpt
}
close $summary
set file [open $reports/$stage.modes_$corner.rpt r]
puts [read $file]
close $file
