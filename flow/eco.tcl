# Timing ECO on the routed database

# With both corners loaded the divided and forwarded clocks mix their latencies, so each
# ECO loads one corner, as sign-off times them. ECO_CORNER=slow (the default) repairs slew,
# capacitance, setup and hold at the slow corner in func and capture; ECO_CORNER=fast
# repairs hold alone at the fast corner in func, capture and shift.
set eco_corner slow
if {[info exists ::env(ECO_CORNER)]} {
  set eco_corner $::env(ECO_CORNER)
}
if {$eco_corner ni {slow fast}} {
  error "ECO_CORNER must be slow or fast, not $eco_corner"
}
# The slow and the fast corner each take a session. ECO_ROUTE=0 ends a session once its edits
# stand on the global route, with the touched nets unrouted, and writes ECO_OUTPUT; the next
# session opens it (ECO_INPUT) and routes them with its own.
set eco_input 5_1_route
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
set eco_output 5_2_eco
if {[info exists ::env(ECO_OUTPUT)]} {
  set eco_output $::env(ECO_OUTPUT)
}
set eco_route 1
if {[info exists ::env(ECO_ROUTE)]} {
  set eco_route $::env(ECO_ROUTE)
}
# ECO_PASS=final makes the last slow-corner session on the routed design. It repairs slew and
# capacitance where the extracted wires break a limit, then closes func and capture setup on
# the extracted wires in rounds: each round fixes the failing paths, routes the changed nets,
# extracts again and stops once the slack no longer improves. ECO_PASS=hold is the matching
# fast-corner session for hold in every mode. In run signoff_24 one X1 inverter drove 330 fF
# against 300, and in signoff_25 func setup missed by 0.241 ns on a net that the fast session's
# route had lengthened; no session had timed the final wires.
set eco_pass timing
if {[info exists ::env(ECO_PASS)]} {
  set eco_pass $::env(ECO_PASS)
}
if {!($eco_pass eq "timing" || ($eco_pass eq "final" && $eco_corner eq "slow")
      || ($eco_pass eq "hold" && $eco_corner eq "fast"))} {
  error "ECO_PASS must be timing, final at the slow corner or hold at the fast corner, not $eco_pass at $eco_corner"
}
# The fast session's hold repair also loads the slow corner, so that it adds no delay that
# breaks setup there. Alone at the fast corner in run signoff_26 it put three delay cells
# (2.4 ns at the slow corner) on the whitening unit's product_first to vec_data path, which
# then read -1.512 ns. With both corners loaded the divided clock's latency mixes them, so
# the clk and clk_div2 crossings and the event port stay out of that repair (below); the last
# fast session times them alone.
set flow_corners $eco_corner
if {$eco_pass eq "timing" && $eco_corner eq "fast"} {
  set flow_corners {slow fast}
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/net_names.tcl
open_stage $eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set constraints [file dirname $::env(FLOW_SDC)]

# Extracted parasitics of the routed wires
# extract_parasitics only annotates the database; the timer sees the wires once their SPEF is
# read. Without read_spef the first ECO timed every routed net as a bare pin load: func setup
# read +0.203 ns on route_7, where sign-off's extraction read -17.044 ns, and repair_design
# found no slew or capacitance miss. The rules are nominal; sign-off's slow corner takes their
# capacitance times 1.12, and so does this stage.
set spef_current 0
proc extract_routed {} {
  global build flow_corners eco_output spef_current threads flow_dir
  rename_clashing_nets
  write_db $build/$eco_output.extract.odb
  set ::env(EXTRACT_DB) $build/$eco_output.extract.odb
  foreach corner $flow_corners {
    set ::env(EXTRACT_SPEF) $build/$eco_output.$corner.spef
    set ::env(EXTRACT_FACTOR) [expr {$corner eq "slow" ? 1.12 : 0.88}]
    exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/extract.tcl \
      >@ stdout 2>@ stderr
  }
  file delete $build/$eco_output.extract.odb
  set spef_current 1
}

# Constraints of one mode, with parasitics extracted from the routed wires
# Clearing the timer also drops the parasitics, so the SPEF is read again after each mode
# change, and extracted again once the wires have changed. Estimates from the global route are
# no use here: on the trial route they read the SRAM input paths 7.5 ns short, where extraction
# read +0.16 ns, and after the first edits they stopped the stage (GRT-0703).
# Nets that the ECO adds or changes are timed by estimate until they are routed. In the slow
# ECO trial on route_14 the estimates read func setup at +0.039 ns, and once routed and
# extracted it read -2.087 ns: a fanout buffer of one drive that the repair had added drove
# 0.461 pF with a slew of 2.9 ns. The estimates take each layer's resistance and capacitance
# from flow/layer_rc.tcl, fitted to the extraction of route_25 (runs/rc_fit.rst), and the ECO
# uses no buffer of one drive.
proc enter_mode {mode} {
  global constraints platform build flow_corners eco_output spef_current flow_dir
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $constraints/$mode.sdc
  source $platform/setRC.tcl
  source $flow_dir/layer_rc.tcl
  set_dont_use [get_lib_cells sg13g2_buf_1]
  if {!$spef_current} {
    extract_routed
  }
  foreach corner $flow_corners {
    read_spef -corner $corner $build/$eco_output.$corner.spef
  }
  set_propagated_clock [all_clocks]
  return [sta::worst_slack -corner [lindex $flow_corners 0] -max]
}

# Wires of every net, to count the nets that a route changes
proc wire_snapshot {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      set count [$wire length]
      for {set index 0} {$index < $count} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set wires [$net getName] $data
  }
  return $wires
}
proc changed_wires {before} {
  set changed 0
  dict for {name data} [wire_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $data} {
      incr changed
    }
  }
  return $changed
}

# Cells as they stand before the edits
proc cell_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
set cells_before [cell_state]

# Incremental global route around the edits
# Chains of repair buffers
# The repair stages string rebuffer cells on side paths, and later rounds fail on them. On
# route_22's route the worst func path, engine 0's history group into T3's write data
# register, ran through 13 X1 and 5 X16 rebuffer cells in series. In the slow session every
# rebuffer cell that is driven by another goes where its input and output nets both span at
# most 50 um, so that a joined net stays short: the session times it without a wire, and its
# repair could not see a long one (removing all 158 chained cells on route_22 left joined
# nets of up to 707 um). They go before the incremental global route starts, which stops on
# a joined net whose route misses a pin (GRT-0703). Each joined net keeps the guides of all
# the nets it replaces, which meet at the old buffers' pins, and loses its wire; the fast
# session routes it from those guides.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
if {$eco_corner eq "slow" && $eco_pass eq "timing"} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match rebuffer* [[$driver getInst] getName]]} continue
    if {[net_span $input] > 50000 || [net_span $output] > 50000} continue
    dict set chained $inst 1
  }
  set chained [dict keys $chained]

  # Group the nets that each chain joins, and keep their guides
  set group_of [dict create]
  set groups [dict create]
  foreach buffer $chained {
    set pair [list [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]]
    set members {}
    foreach name $pair {
      if {[dict exists $group_of $name]} {
        lappend members {*}[dict get $groups [dict get $group_of $name]]
      } else {
        lappend members $name
      }
    }
    set members [lsort -unique $members]
    set id [lindex $members 0]
    foreach name $members {
      if {[dict exists $group_of $name] && [dict get $group_of $name] ne $id} {
        dict unset groups [dict get $group_of $name]
      }
      dict set group_of $name $id
    }
    dict set groups $id $members
  }
  set guides [dict create]
  dict for {id members} $groups {
    foreach name $members {
      foreach guide [[$block findNet $name] getGuides] {
        dict lappend guides $id [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isJumper] [$guide isConnectedToTerm]]
      }
    }
  }

  set names [lmap buffer $chained {$buffer getName}]
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names]} {
    utl::error FLW 30 "[llength $names] chained rebuffer cells, [llength $cells] found by name"
  }
  if {[llength $cells] > 0} {
    remove_buffers {*}$cells
  }

  # The net that is left of each group takes every guide and loses its wire
  set joined 0
  dict for {id members} $groups {
    set left {}
    foreach name $members {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend left $net
      }
    }
    if {[llength $left] != 1} {
      utl::error FLW 31 "[llength $left] nets left of the chain through $id"
    }
    set net [lindex $left 0]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide [dict get $guides $id] {
      lassign $guide layer via_layer box jumper term
      set new [odb::dbGuide_create $net $layer $via_layer $box 0]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr joined
  }
  puts "flow: [llength $cells] chained rebuffer cells removed, $joined nets joined"
}

remove_fillers
set summary [open $reports/$eco_output.summary.rpt w]

# Route the changed nets
# Only the nets of cells that were added, resized or moved lose their wires; every other net
# keeps its route. Earlier sessions removed every wire and routed the whole design again,
# because the router had stopped on route_7's wires at off-grid pins (DRT-1010); trial eco_28
# routed 175 nets on route_25's ECO database without that error. The whole route had re-timed
# every earlier repair: eco_26's slow session read func setup +0.130 ns on its estimates, and
# sign-off read -0.241 ns after two full routes.
proc route_changes {label} {
  global block cells_before eco_route reports eco_output summary spef_current
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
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
  puts "flow: $label: [dict size $touched] nets of changed cells lose their wires"
  puts $summary "${label}_nets [dict size $touched]"
  global_route -end_incremental -allow_congestion
  set cells_before [cell_state]
  if {!$eco_route} {
    return
  }

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "flow: $label: $unrouted nets without wires before the route"
  if {$unrouted == 0} {
    return
  }
  set wires [wire_snapshot]
  set route_end_iter 40
  if {[info exists ::env(ROUTE_END_ITER)]} {
    set route_end_iter $::env(ROUTE_END_ITER)
  }
  puts "flow: [unmark_congested_guides] congested guides unmarked"
  detailed_route -output_drc $reports/$eco_output.drc.rpt -drc_report_iter_step 10 -verbose 1 \
    -droute_end_iter $route_end_iter
  set violations [drt::detailed_route_num_drvs]

  # Antenna repair as after the first detailed route: rounds repeat while nets remain and
  # their count falls, at most three times. One round left 6 of 55 antenna nets in the slow
  # ECO trial on route_14.
  set antennas [check_antennas -report_file $reports/$eco_output.antenna.rpt]
  puts "flow: $label: $violations routing violations, $antennas antenna nets after the route"
  set repaired 0
  while {$antennas > 0 && $repaired < 3} {
    incr repaired
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
    global_connect
    puts "flow: [unmark_congested_guides] congested guides unmarked"
    detailed_route -output_drc $reports/$eco_output.drc.rpt -drc_report_iter_step 10 -verbose 1 \
      -droute_end_iter $route_end_iter
    set violations [drt::detailed_route_num_drvs]
    set previous $antennas
    set antennas [check_antennas -report_file $reports/$eco_output.antenna.rpt]
    puts "flow: antenna round $repaired: $antennas nets, $violations routing violations"
    if {$antennas >= $previous} {
      break
    }
  }
  set changed [changed_wires $wires]
  set cells_before [cell_state]
  set spef_current 0
  puts "flow: $label: wires of $changed nets changed in the route"
  puts $summary "${label}_wires_changed $changed"
  puts $summary "${label}_antenna_rounds $repaired"
  puts $summary "${label}_antenna_nets $antennas"
  puts $summary "route_violations $violations"
}

# Setup on the extracted wires, path by path
# The worst stages of each path under the margin are mended where the extracted load makes
# the driver slow: a larger drive where its family has one and the load is moderate, otherwise
# a repeater beside the driver that takes the whole load. Most gate families of the kit stop
# at drive 1 or 2; signoff_25's worst path ran through an X1 xor2 at 125 fF and 1.61 ns slew.
package require json
proc setup_fixes {margin fixes_name} {
  upvar $fixes_name fixes
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
    -fields {cap slew} -format json
  set text [sta::redirect_string_end]
  set checks [dict get [json::json2dict $text] checks]
  set paths 0
  foreach check $checks {
    incr paths
    set points [dict get $check source_path]
    set stages {}
    for {set index 1} {$index < [llength $points]} {incr index} {
      set point [lindex $points $index]
      if {![dict exists $point capacitance] || ![dict exists $point instance]} continue
      set arrival [dict get $point arrival]
      set delay [expr {$arrival - [dict get [lindex $points [expr {$index - 1}]] arrival]}]
      if {$index + 1 < [llength $points]} {
        set delay [expr {[dict get [lindex $points [expr {$index + 1}]] arrival] - $arrival + $delay}]
      }
      lappend stages [list $delay [dict get $point instance] [dict get $point cell] [dict get $point net] \
        [dict get $point capacitance] [dict get $point slew]]
    }
    set taken 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      lassign $stage delay instance cell net capacitance slew
      if {$taken >= 2} break
      if {![regexp {^sg13g2_} $cell] || [regexp {IOPad|lgcp|dll|dlh|antenna} $cell]} continue
      if {$capacitance < 20e-15 || ($slew < 0.25e-9 && $delay < 0.3e-9)} continue
      if {![dict exists $fixes $instance]} {
        dict set fixes $instance [list $cell $net $capacitance]
      }
      incr taken
    }
  }
  return $paths
}
proc apply_setup_fixes {fixes} {
  global block
  set resized 0
  set repeaters 0
  dict for {name entry} $fixes {
    lassign $entry cell net capacitance
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "flow: setup fix on $name: no such instance"
    }
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $cell -> family size]} {
      error "flow: setup fix on $name: unexpected cell $cell"
    }
    set load [expr {$capacitance * 1e15}]
    set wanted [expr {max(2 * $size, $load / 15.0)}]
    set larger NULL
    foreach step {2 4 8 16} {
      if {$step <= $size} continue
      set master [[ord::get_db] findMaster ${family}_$step]
      if {$master eq "NULL"} continue
      set larger $master
      if {$step >= $wanted} break
    }
    if {$larger ne "NULL" && ($family in {sg13g2_buf sg13g2_inv} || $load <= 50.0)} {
      if {![$inst swapMaster $larger]} {
        error "flow: [$inst getName] could not take [$larger getName]"
      }
      puts [format "flow: %s from %s to %s at %.1f fF" $name $cell [$larger getName] $load]
      incr resized
      continue
    }
    lassign [$inst getLocation] x y
    set buffer [expr {$load > 60.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $net]] -buffer_cell $buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name setup_repeater -net_name setup_repeater
    puts [format "flow: %s after %s (%s) at %.1f fF" $buffer $name $cell $load]
    incr repeaters
  }
  return [list $resized $repeaters]
}

# The event port's data pads against the forwarded clock
# repair_timing left trig[2] at -0.215 ns fast on route_16 (RSZ-0064), behind the one delay
# cell that the tree stage gives each data pad. Each pad whose hold slack stays under 0.05 ns
# gets up to three more, where the ports have over 2.5 ns of setup slack at the slow corner.
# It runs with the fast corner alone: with both loaded the forwarded clock's latency mixes
# them, and trial eco_35 read these pads at -3.4 ns.
proc event_port_delays {} {
  foreach pin [get_pins {pad_evt_valid/c2p g_evt_data*.pad/c2p g_trig*.pad/c2p}] {
    set added 0
    while {$added < 3} {
      if {[catch {get_property $pin slack_min} slack]} {
        puts "flow: WARNING no hold slack at [get_full_name $pin]: $slack"
        break
      }
      if {$slack eq "" || $slack >= 0.05} break
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name event_delay -net_name event_delay
      incr added
    }
    if {$added} {
      puts [format "flow: %d delay cells ahead of %s, hold slack %s ns" $added [get_full_name $pin] $slack]
    }
  }
}

# Delay cells on the paths that stay under the setup margin
# The hold repairs before the detailed route size their delay cells on the clock arrivals of
# the global route. In run signoff_27 the last func path under the margin (-0.013 ns slow,
# u_history.write_macro[1] into g_mem[9].u_sram.a_din_q[12]) carried eight of them, 4.56 of
# its 7.68 ns, and the final session found no stage to mend. The final session lists each
# delay cell on such a path with the next smaller one of its family and the slow-corner gain
# that the swap gives the endpoint, timed by swapping the cell and back on the extracted
# wires. The hold session takes a swap only where the cell's own hold slack at the fast corner
# stays at 0.04 ns or more in every mode (probe swap_36: hold65116 from sd3 to sd2 gave func
# setup +0.156 ns slow and func hold +0.117 ns fast).
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc delay_cell_candidates {margin out} {
  global delay_steps
  # Paths and their cells are read first: a swapped cell invalidates the paths' points
  set listed {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq ""} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      set step [lsearch $delay_steps $cell]
      if {$step < 0 || $step + 1 >= [llength $delay_steps] || [string match event_delay* $name]
          || $name in $cells} continue
      lappend cells $name $cell
    }
    lappend listed [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  set count 0
  foreach entry $listed {
    lassign $entry endpoint slack cells
    set endpin [get_pins [escaped $endpoint]]
    foreach {name cell} $cells {
      set inst [get_cells [escaped $name]]
      set smaller [lindex $delay_steps [expr {[lsearch $delay_steps $cell] + 1}]]
      set before [get_property $endpin slack_max]
      replace_cell $inst [lindex [get_lib_cells $smaller] 0]
      set after [get_property $endpin slack_max]
      replace_cell $inst [lindex [get_lib_cells $cell] 0]
      if {abs([get_property $endpin slack_max] - $before) > 1e-4} {
        error "flow: $endpoint reads [get_property $endpin slack_max] ns once $name is back to $cell, $before ns before"
      }
      puts $out [format "%s\t%.4f\t%s\t%s\t%s\t%.4f" $endpoint [expr {$margin - $slack}] $name $cell $smaller \
        [expr {$after - $before}]]
      puts [format "flow: %s at %.3f ns: %s from %s to %s gains %.3f ns" $endpoint $slack $name $cell $smaller \
        [expr {$after - $before}]]
      incr count
    }
  }
  return $count
}
# Hold slack of the paths through a cell's output, at the loaded (fast) corner
proc output_hold {name} {
  set pins [get_pins -of_objects [get_cells [escaped $name]] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "flow: $name has [llength $pins] output pins"
  }
  set slack [get_property [lindex $pins 0] slack_min]
  if {![string is double -strict $slack]} {
    error "flow: no hold slack at the output of $name: '$slack'"
  }
  return $slack
}
# Swaps from the final session's list, in the hold session: each endpoint takes its largest
# gains first until they cover what it needs; a swap stays only if the cell's hold slack is
# 0.04 ns or more in func, capture and shift. At most three passes, since a swap that capture or
# shift turns down leaves its endpoint to the next candidate.
proc apply_delay_swaps {rows} {
  global block summary
  set floor 0.04
  set needed [dict create]
  set candidates [dict create]
  foreach row $rows {
    lassign $row endpoint need name from to gain
    dict set needed $endpoint $need
    dict lappend candidates $endpoint [list $gain $name $from $to]
  }
  set accepted [dict create]
  set rejected [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    enter_mode func
    set new {}
    dict for {endpoint list} $candidates {
      set gained 0.0
      foreach candidate $list {
        lassign $candidate gain name
        if {[dict exists $accepted $name]} {
          set gained [expr {$gained + $gain}]
        }
      }
      foreach candidate [lsort -real -decreasing -index 0 $list] {
        if {$gained >= [dict get $needed $endpoint]} break
        lassign $candidate gain name from to
        if {[dict exists $accepted $name] || [dict exists $rejected $name]} continue
        set inst [get_cells [escaped $name]]
        if {[get_property $inst ref_name] ne $from} {
          error "flow: $name is [get_property $inst ref_name], the list has $from"
        }
        replace_cell $inst [lindex [get_lib_cells $to] 0]
        set hold [output_hold $name]
        if {$hold < $floor} {
          replace_cell $inst [lindex [get_lib_cells $from] 0]
          dict set rejected $name func
          puts [format "flow: %s stays %s: func hold %.3f ns fast with %s" $name $from $hold $to]
          continue
        }
        dict set accepted $name [list $from $to]
        lappend new $name
        set gained [expr {$gained + $gain}]
        puts [format "flow: %s from %s to %s for %s (%.3f ns slow): func hold %.3f ns fast" \
          $name $from $to $endpoint $gain $hold]
      }
    }
    if {![llength $new]} break
    set reverted 0
    foreach mode {capture shift} {
      enter_mode $mode
      foreach name $new {
        if {![dict exists $accepted $name]} continue
        set hold [output_hold $name]
        if {$hold < $floor} {
          lassign [dict get $accepted $name] from to
          replace_cell [get_cells [escaped $name]] [lindex [get_lib_cells $from] 0]
          dict unset accepted $name
          dict set rejected $name $mode
          incr reverted
          puts [format "flow: %s back to %s: %s hold %.3f ns fast with %s" $name $from $mode $hold $to]
        } else {
          puts [format "flow: %s: %s hold %.3f ns fast" $name $mode $hold]
        }
      }
    }
    if {!$reverted} break
  }
  set short 0
  dict for {endpoint list} $candidates {
    set gained 0.0
    foreach candidate $list {
      lassign $candidate gain name
      if {[dict exists $accepted $name]} {
        set gained [expr {$gained + $gain}]
      }
    }
    if {$gained < [dict get $needed $endpoint]} {
      incr short
      puts [format "flow: %s: swaps give %.3f of the %.3f ns it needs" $endpoint $gained [dict get $needed $endpoint]]
    }
  }
  puts $summary "delay_swaps_applied [dict size $accepted]"
  puts $summary "delay_swaps_rejected [dict size $rejected]"
  puts $summary "delay_swap_endpoints_short $short"
  return [dict size $accepted]
}

if {$eco_pass eq "final"} {
  global_route -start_incremental -allow_congestion
  # Limits of every mode: test_mode free, as in repair.tcl
  enter_mode func
  unset_case_analysis [get_ports test_mode]
  # The pads' outside pins carry the board's load over their Liberty limits, which sign-off
  # judges against their tables ([[timing.macro_pin]]) and no repair can change; only the
  # other pins ask for a repair and the route after it. OpenSTA's fanout count crashed here
  # (signal 11 in CheckFanouts::check on trial eco_25); fanout is repaired by repair_design
  # with the rest and judged by sign-off.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  puts $text
  set violators {}
  set pads 0
  set parsed 0
  set section ""
  foreach line [split $text "\n"] {
    regexp {^max (slew|capacitance)} $line -> section
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin limit value]} {
      error "flow: unparsed line in the limit report: $line"
    }
    incr parsed
    set slash [string last / $pin]
    set inst NULL
    if {$slash > 0} {
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
    }
    if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
      incr pads
      continue
    }
    dict set violators $pin [list $inst [string range $pin [expr {$slash + 1}] end] $section $limit $value]
  }
  set counted 0
  foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    puts $summary "${kind}_violations_before $count"
    incr counted $count
  }
  if {$counted > 0 && $parsed == 0} {
    error "flow: $counted slew and capacitance violations counted, none found in the report"
  }
  puts $summary "violators_off_pads [dict size $violators]"
  puts "flow: [dict size $violators] pins over a slew or capacitance limit on the final route, and $pads pad pins at the board's load"

  # Each driver over a limit takes the least larger drive of its cell whose limit stands 25%
  # over what it sees, since a resized cell keeps its net's guides. On trial eco_25 the
  # repair's buffer left _161134_ at 340 fF after the route, against 300.
  set unsized 0
  dict for {pin entry} $violators {
    lassign $entry inst mterm section limit value
    set driver NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $mterm]
      if {$iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
      }
    }
    set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    set larger ""
    if {[regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size]} {
      foreach step {2 3 4 6 8 12 16} {
        if {$step > $size && $step >= $size * $value / $limit * 1.25} {
          set larger [[ord::get_db] findMaster ${family}_$step]
          if {$larger ne "NULL"} break
          set larger ""
        }
      }
    }
    if {$larger eq ""} {
      puts "flow: no larger drive for $pin ($section $value against $limit, driver $master)"
      incr unsized
      continue
    }
    if {![$driver swapMaster $larger]} {
      error "flow: [$driver getName] could not take [$larger getName]"
    }
    puts "flow: $pin $section $value against $limit: [$driver getName] from $master to [$larger getName]"
  }
  if {$unsized > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  route_changes electrical

  # Setup rounds on the final wires
  # Each round extracts, fixes the paths under the margin in func and capture, and routes the
  # changed nets. The rounds stop when both modes meet the margin, when a round gains under
  # 5 ps, or after four rounds. The margin covers the difference between this extraction and
  # sign-off's, 24 ps on route_7.
  set margin 0.05
  set previous ""
  for {set round 1} {$round <= 4} {incr round} {
    set worst {}
    set fixes [dict create]
    set paths 0
    foreach mode {func capture} {
      set slack [enter_mode $mode]
      lappend worst $slack
      puts $summary [format "setup_wns_slow_%s_round%d %.3f" $mode $round $slack]
      puts [format "flow: round %d: %s setup %.3f ns slow on the extracted wires" $round $mode $slack]
      if {$slack < $margin} {
        incr paths [setup_fixes $margin fixes]
      }
    }
    set slack [tcl::mathfunc::min {*}$worst]
    if {$slack >= $margin} {
      puts "flow: round $round: setup meets the margin of $margin ns on the extracted wires"
      break
    }
    if {$previous ne "" && $slack < $previous + 0.005} {
      puts [format "flow: round %d: setup %.3f ns after %.3f ns; no longer improving, stopping" $round $slack $previous]
      puts $summary "setup_rounds_stopped no_gain"
      break
    }
    if {$round == 4} {
      puts [format "flow: setup %.3f ns after four rounds, stopping" $slack]
      break
    }
    if {[dict size $fixes] == 0} {
      puts "flow: round $round: $paths paths under the margin and no stage to mend, stopping"
      puts $summary "setup_rounds_stopped no_fix"
      break
    }
    set previous $slack
    global_route -start_incremental -allow_congestion
    lassign [apply_setup_fixes $fixes] resized repeaters
    puts "flow: round $round: $paths paths under the margin, $resized cells resized, $repeaters repeaters"
    puts $summary "setup_round${round}_fixes $resized $repeaters"
    route_changes setup_round$round
  }
  # The list for the hold session, empty when setup meets the margin
  set out [open $build/$eco_output.delay_swaps.tsv w]
  puts $out "# endpoint, slack needed (ns), delay cell, its cell, the smaller cell, slow gain (ns); flow/eco.tcl, final session"
  set offered 0
  if {$slack < $margin} {
    foreach mode {func capture} {
      enter_mode $mode
      incr offered [delay_cell_candidates $margin $out]
    }
  }
  close $out
  puts $summary "delay_swaps_offered $offered"
  puts "flow: $offered delay-cell swaps offered to the hold session"
} elseif {$eco_pass eq "hold"} {
  # Delay-cell swaps that the final session offers
  set list_file $build/$eco_input.delay_swaps.tsv
  if {![file exists $list_file]} {
    error "flow: the final session's list $list_file is missing"
  }
  set rows {}
  set in [open $list_file]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set row [split $line "\t"]
    if {[llength $row] != 6 || ![string is double -strict [lindex $row 1]] || ![string is double -strict [lindex $row 5]]} {
      error "flow: unparsed line in $list_file: $line"
    }
    lappend rows $row
  }
  close $in
  puts $summary "delay_swaps_listed [llength $rows]"
  if {[llength $rows]} {
    global_route -start_incremental -allow_congestion
    apply_delay_swaps $rows
    route_changes delay_swaps
  }

  # Hold at the fast corner in every mode on the final wires
  # A mode under 10 ps gets a repair to 40 ps. Rounds repeat while a mode misses and the worst
  # slack improves, at most three times. In trial eco_30 the fast session's route took hold
  # from its 50 ps margin to 19 ps in func and capture.
  set floor 0.01
  set previous ""
  for {set round 1} {$round <= 3} {incr round} {
    set worst {}
    foreach mode {func capture shift} {
      enter_mode $mode
      set hold [sta::worst_slack -min]
      lappend worst $hold
      puts $summary [format "hold_wns_fast_%s_round%d %.3f" $mode $round $hold]
      puts [format "flow: round %d: %s hold %.3f ns fast on the extracted wires" $round $mode $hold]
    }
    set hold [tcl::mathfunc::min {*}$worst]
    if {$hold >= $floor} {
      puts "flow: round $round: hold meets $floor ns in every mode"
      break
    }
    if {($previous ne "" && $hold < $previous + 0.005) || $round == 3} {
      puts [format "flow: round %d: hold %.3f ns, no longer improving, stopping" $round $hold]
      puts $summary "hold_rounds_stopped"
      break
    }
    set previous $hold
    global_route -start_incremental -allow_congestion
    set index 0
    foreach mode {func capture shift} {
      if {[lindex $worst $index] < $floor} {
        enter_mode $mode
        repair_timing -hold -hold_margin 0.04
        if {$mode eq "func"} {
          event_port_delays
        }
      }
      incr index
    }
    route_changes hold_round$round
  }
} else {
  global_route -start_incremental -allow_congestion

  # Slew, capacitance, setup and hold at the slow corner, in func and then in capture
  # The flow constraints leave scan_en free; func holds it at 0 as sign-off does. Hold was
  # repaired at the fast corner before routing; at the slow corner, where the tree's skews are
  # larger, a few paths can still miss, and delay added there helps at the fast corner too.
  # Each mode's extraction takes minutes at this size, so each mode is entered once; shift,
  # with 40 ns shift clocks and 1.3 ns of setup slack at the tree, is left to sign-off.
  if {$eco_corner eq "slow"} {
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
      # The margin covers the estimates of the changed nets until they are routed; the final
      # session then closes setup on the extracted wires.
      if {[sta::worst_slack -max] < 0.1} {
        repair_timing -setup -setup_margin 0.1 -max_passes 10 -repair_tns 100
      }
      if {[sta::worst_slack -min] < 0.02} {
        repair_timing -hold -hold_margin 0.02
      }
      puts [format "flow: %s setup %.3f ns, hold %.3f ns slow after the repair (estimates for changed nets)" \
        $mode [sta::worst_slack -max] [sta::worst_slack -min]]
    }
  } else {
    # Hold at the fast corner in every mode
    # On route_14, extracted, the fast corner read func hold at -0.195 ns, capture at -1.326 ns
    # (ring_rst_n into the ring's reset pins, against a ring_clk latency of 2.1 ns where the
    # placement estimate had about 1.3 ns) and shift at -0.799 ns (status_core_q into
    # status_ring_q). Setup is not judged in this session; flow/mode_report.tcl and sign-off
    # read it at the slow corner afterwards.
    foreach mode {func capture shift} {
      enter_mode $mode
      # Inline: OpenSTA's set_false_path reads its caller's frame and cannot run in a procedure
      if {[llength [get_clocks -quiet clk_div2]] && [llength [get_clocks -quiet clk]]} {
        set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_div2]
        set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks clk]
      }
      set_false_path -hold -to [get_ports {evt_data[*] evt_valid trig[*]}]
      set hold [sta::worst_slack -corner fast -min]
      puts $summary [format "hold_wns_fast_%s_before %.3f" $mode $hold]
      # The margin covers the estimates of the new buffers' nets until they are routed. In eco_24,
      # whose route laid every net again, capture and shift hold read +0.050 ns here and
      # -0.013 ns at sign-off.
      if {$hold < 0.05} {
        repair_timing -hold -hold_margin 0.05
      }
      puts $summary [format "hold_wns_fast_%s_after %.3f" $mode [sta::worst_slack -corner fast -min]]
      puts [format "flow: %s hold %.3f ns fast before the ECO, %.3f ns after (estimates for changed nets; crossings aside)" \
        $mode $hold [sta::worst_slack -corner fast -min]]
    }
  }

  route_changes eco
  if {!$eco_route} {
    write_db $build/$eco_output.odb
    close $summary
    puts "flow: ECO edits written to $eco_output without detailed routing"
    exit
  }

  # Hold on the routed changes, extracted
  if {$eco_corner eq "fast"} {
    foreach mode {func capture shift} {
      enter_mode $mode
      if {[llength [get_clocks -quiet clk_div2]] && [llength [get_clocks -quiet clk]]} {
        set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_div2]
        set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks clk]
      }
      set_false_path -hold -to [get_ports {evt_data[*] evt_valid trig[*]}]
      set hold [sta::worst_slack -corner fast -min]
      puts $summary [format "hold_wns_fast_%s_routed %.3f" $mode $hold]
      puts [format "flow: %s hold %.3f ns fast once the changes are routed and extracted (crossings aside)" $mode $hold]
    }
  }
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/$eco_output.odb
close $summary
