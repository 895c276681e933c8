# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_place
set block [ord::get_db_block]
set chain_count 8
set group_count 4

# Driving pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Shift group, edge and branch of a flop's clock pin
# The trace runs back to a group clock gate through buffers and inverters, takes the test input
# of each test mux (test_mode = 1) and names the first mux passed as the flop's branch.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  set branch root
  set divided 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set name [$source getName]
    set master [[$source getMaster] getName]
    if {[regexp {u_clock_reset\.u_gate(\d+)\.u_cell$} $name -> group]} {
      set edge [expr {$inversions % 2 ? "fall" : "rise"}]
      return [list $group $edge $branch $divided]
    }
    if {[regexp {\.(u_mux_[a-z]+)\.u_cell$} $name -> mux]} {
      if {$branch eq "root"} { set branch $mux }
      set pin A1
    } elseif {[string match sg13g2_inv* $master]} {
      incr inversions
      set pin A
    } elseif {[string match sg13g2_buf* $master]} {
      set pin A
    } elseif {[string match sg13g2_*df* $master]} {
      set divided 1
      set pin CLK
    } else {
      break
    }
    set net [[$source findITerm $pin] getNet]
  }
  utl::error FLW 40 "no group clock gate found behind the clock pin of [$inst getName]"
}

# Register name of a flop: its own name, or its output net's when synthesis left it unnamed
proc register_name {inst} {
  set name [$inst getName]
  set q [$inst findITerm Q]
  if {[string match _* $name] && $q ne "NULL" && [$q getNet] ne "NULL"} {
    return [[$q getNet] getName]
  }
  return $name
}

# Flop centers, kept for the ordering
proc center {inst} {
  if {![info exists ::position($inst)]} {
    set box [$inst getBBox]
    set ::position($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::position($inst)
}

# Classify every flop
set flops {}
set unscanned {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lassign [clock_group $inst] group edge branch divided
    if {$divided} {
      utl::error FLW 41 "[$inst getName] shifts on a divided clock in test mode"
    }
    dict set flops $inst [list group $group edge $edge branch $branch]
  } elseif {[string match sg13g2_*df* $master]} {
    lappend unscanned $inst
    if {[string match *stage1_q* [register_name $inst]]} {
      lappend first_stages $inst
    }
  }
}
puts "flow: [dict size $flops] scan flops, [llength $unscanned] flops left unscanned"

# Flops whose output already drives the fanout limit shift from Q_N instead
# The extra scan load would break the limit of 8, and repair_design would then move the
# functional loads behind a small buffer. The twin with Q_N is rebuilt under the same name,
# and the chain inverts at that flop.
set fanout_limit 8
set inverting 0
foreach inst [dict keys $flops] {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [$q getITerms]] - 1 < $fanout_limit} {
    dict set flops $inst output Q
    continue
  }
  set master [string map {sdfrbpq sdfrbp} [[$inst getMaster] getName]]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set facts [dict get $flops $inst]
  dict unset flops $inst
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  dict set flops $inst [dict replace $facts output Q_N]
  incr inverting
}
puts "flow: $inverting flops at the fanout limit shift from Q_N"

# Find synchronizer second stages: flops whose data pin a first stage drives through buffers
set second_stages {}
foreach first $first_stages {
  set front [list [[$first findITerm Q] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf* $master] && $pin eq "A"} {
        lappend front [[$load findITerm X] getNet]
      } elseif {[dict exists $flops $load] && $pin eq "D"} {
        dict set second_stages $load 1
      }
    }
  }
}
foreach inst [dict keys $flops] {
  if {[string match *stage2_q* [register_name $inst]]} {
    dict set second_stages $inst 1
  }
}
puts "flow: [llength $first_stages] synchronizer first stages unscanned, [dict size $second_stages] second stages scanned"

# Count the groups
for {set group 0} {$group < $group_count} {incr group} {
  set members($group) {}
}
dict for {inst facts} $flops {
  lappend members([dict get $facts group]) $inst
}
set counts {}
for {set group 0} {$group < $group_count} {incr group} {
  set branches {}
  foreach inst $members($group) {
    dict incr branches "[dict get $flops $inst branch] [dict get $flops $inst edge]"
  }
  lappend counts [llength $members($group)]
  puts "flow: group $group holds [llength $members($group)] flops ([join [lmap {key count} $branches {string cat "$key $count"}] {, }])"
}
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]) / [tcl::mathfunc::max {*}$counts]}]
puts [format "flow: group sizes differ by %.1f%% of the largest" $spread]

# Hilbert curve index of a point, on a grid of 4096 steps across the die
set die [$block getDieArea]
set die_size [expr {max([$die xMax], [$die yMax])}]
proc hilbert_index {x y} {
  global die_size
  set steps 4096
  set x [expr {min($steps - 1, $x * $steps / $die_size)}]
  set y [expr {min($steps - 1, $y * $steps / $die_size)}]
  set index 0
  for {set s [expr {$steps / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$steps - 1 - $x}]
        set y [expr {$steps - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Flops in Hilbert order
proc curve_order {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [hilbert_index {*}[center $inst]] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc distance {a b} {
  lassign $::position($a) ax ay
  lassign $::position($b) bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc chain_wire {chain} {
  set total 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr total [distance [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]
  }
  return $total
}

# Shorten a run of flops by reversing segments of up to 40 flops (windowed 2-opt)
# The run's first and last flops stay in place, so the joins to its neighbours keep.
proc untangle {run} {
  set count [llength $run]
  for {set pass 0} {$pass < 6} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set before [lindex $run [expr {$i - 1}]]
      for {set j [expr {$i + 1}]} {$j < min($count - 1, $i + 40)} {incr j} {
        set after [lindex $run [expr {$j + 1}]]
        set first [lindex $run $i]
        set last [lindex $run $j]
        set gain [expr {[distance $before $first] + [distance $last $after] \
                        - [distance $before $last] - [distance $first $after]}]
        if {$gain > 0} {
          set run [lreplace $run $i $j {*}[lreverse [lrange $run $i $j]]]
          incr improved
        }
      }
    }
    if {!$improved} break
  }
  return $run
}

# Order each group and cut it into its two chains
# Falling-edge flops lead, because a rising-edge flop ahead of them would be passed in the same
# clock cycle. The rising flops of their branch follow, then the other test-mux branches and the
# group's root branch last. Each change of branch then falls between functional clocks whose
# crossings the flow constraints already bound (sample, event, ring, core), and never between
# the asynchronous sample and ring clocks, which they leave unrelated.
for {set group 0} {$group < $group_count} {incr group} {
  set falling_branches {}
  foreach inst $members($group) {
    if {[dict get $flops $inst edge] eq "fall"} {
      dict set falling_branches [dict get $flops $inst branch] 1
    }
  }
  set keys {}
  foreach inst $members($group) {
    set edge [dict get $flops $inst edge]
    set branch [dict get $flops $inst branch]
    set rank [expr {$edge eq "fall" ? 0 : [dict exists $falling_branches $branch] ? 1 : $branch ne "root" ? 2 : 3}]
    dict lappend keys "$rank $branch" $inst
  }
  set order {}
  foreach key [lsort [dict keys $keys]] {
    lappend order {*}[curve_order [dict get $keys $key]]
  }
  set half [expr {([llength $order] + 1) / 2}]
  set chains([expr {2 * $group}]) [lrange $order 0 [expr {$half - 1}]]
  set chains([expr {2 * $group + 1}]) [lrange $order $half end]
}

# Untangle each branch run and keep a chain from ending on a synchronizer
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set runs {}
  set run {}
  set previous ""
  foreach inst $chains($chain) {
    set key "[dict get $flops $inst branch] [dict get $flops $inst edge]"
    if {$key ne $previous && [llength $run]} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set previous $key
  }
  lappend runs $run
  set before [chain_wire $chains($chain)]
  set chains($chain) [concat {*}[lmap run $runs {untangle $run}]]

  # Start at the west end, near the scan inputs, unless falling-edge flops must lead
  set first [lindex $chains($chain) 0]
  set last [lindex $chains($chain) end]
  if {[llength $runs] == 1 && [lindex [center $first] 0] > [lindex [center $last] 0]} {
    set chains($chain) [lreverse $chains($chain)]
  }

  # Swap a synchronizer stage at the end with the nearest earlier flop of the same branch
  set end [expr {[llength $chains($chain)] - 1}]
  set last [lindex $chains($chain) end]
  if {[dict exists $second_stages $last] || [lsearch -exact $first_stages $last] >= 0} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $chains($chain) $i]
      if {![dict exists $second_stages $other] && [dict get $flops $other branch] eq [dict get $flops $last branch]} {
        set chains($chain) [lreplace $chains($chain) $i $i $last]
        set chains($chain) [lreplace $chains($chain) end end $other]
        puts "flow: chain $chain ended on synchronizer [register_name $last], swapped with [register_name $other]"
        break
      }
    }
  }
  puts [format "flow: chain %d ordered, %.0f um of scan wire (%.0f um in curve order)" $chain \
    [ord::dbu_to_microns [chain_wire $chains($chain)]] [ord::dbu_to_microns $before]]
}

# Core side net of a pad, by the pad's port
proc pad_net {port pin} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 42 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set core [$pad findITerm $pin]
      if {[$core getNet] eq "NULL"} {
        odb::dbITerm_connect $core [odb::dbNet_create $block "${port}_core"]
      }
      return [list $pad [$core getNet]]
    }
  }
  utl::error FLW 43 "port $port has no pad"
}

# Scan output net of a flop, created when the pin drives nothing yet
proc output_net {inst} {
  global block flops
  set pin [$inst findITerm [dict get $flops $inst output]]
  if {[$pin getNet] eq "NULL"} {
    odb::dbITerm_connect $pin [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$pin getNet]
}

# New cell at a location, legalized later
proc add_cell {master name location} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc beside {inst} {
  return [list [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
}

# Core edge in front of a pad
proc at_pad {pad} {
  global block
  set core [$block getCoreArea]
  set box [$pad getBBox]
  set margin [ord::microns_to_dbu 10.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Buffer driving a new net from a net, at a location
proc add_buffer {master name location net} {
  global block
  set buffer [add_cell $master $name $location]
  connect_pin $buffer A $net
  set output [odb::dbNet_create $block "${name}_x"]
  connect_pin $buffer X $output
  return $output
}

# Stitch the chains
# repair_design leaves nets alone that a pad drives or loads, so each chain starts at a buffer
# and ends at its output gate, both at the core edge in front of their pads.
set hop_limit [ord::microns_to_dbu 50.0]
set lockup_count 0
set buffer_count 0
set removed_ties 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [expr {$chain / 2}]
  lassign [pad_net "scan_in\[$chain\]" p2c] in_pad net
  set net [add_buffer sg13g2_buf_2 scan_in_buffer_$chain [at_pad $in_pad] $net]
  set lockups($chain) {}
  set previous ""
  foreach inst $chains($chain) {
    set edge [dict get $flops $inst edge]
    set branch [dict get $flops $inst branch]

    # Hold the bit for half a cycle where the chain changes branch, unless it leaves falling-edge
    # flops, whose rising-edge successors sample a full half cycle later anyway
    if {$previous ne ""} {
      set previous_edge [dict get $flops $previous edge]
      set previous_branch [dict get $flops $previous branch]
      if {$previous_edge eq "rise" && ($previous_branch ne $branch || $edge eq "fall")} {
        set latch [add_cell sg13g2_dllrq_1 scan_lockup_${chain}_[llength $lockups($chain)] [beside $previous]]
        set tie [add_cell sg13g2_tiehi scan_lockup_${chain}_[llength $lockups($chain)]_tie [beside $latch]]
        set tie_net [odb::dbNet_create $block "[$latch getName]_reset_n"]
        connect_pin $tie L_HI $tie_net
        connect_pin $latch RESET_B $tie_net
        connect_pin $latch D $net
        connect_pin $latch GATE_N [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "[$latch getName]_q"]
        connect_pin $latch Q $net
        lappend lockups($chain) [list $latch $previous]
        incr lockup_count
      } elseif {[distance $previous $inst] > $hop_limit} {

        # Keep a long hop off the functional output net: a buffer beside the flop drives it
        set net [add_buffer sg13g2_buf_1 scan_hop_$buffer_count [beside $previous] $net]
        incr buffer_count
      }
    }
    connect_pin $inst SCD $net
    set net [output_net $inst]
    set previous $inst
  }

  # Scan output through an AND with test_mode at the pad, in place of the tie cell that held it low
  lassign [pad_net "scan_out\[$chain\]" c2p] out_pad out_net
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        utl::error FLW 44 "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
      incr removed_ties
    }
  }
  set net [add_buffer sg13g2_buf_1 scan_hop_$buffer_count [beside $previous] $net]
  incr buffer_count
  set gate [add_cell sg13g2_and2_1 scan_out_gate_$chain [at_pad $out_pad]]
  connect_pin $gate A $net
  connect_pin $gate X $out_net
  set gates($chain) $gate

  set falling 0
  foreach inst $chains($chain) {
    if {[dict get $flops $inst edge] eq "fall"} { incr falling }
  }
  puts "flow: chain $chain in group $group: [llength $chains($chain)] flops ($falling on the falling edge), [llength $lockups($chain)] lockup latches, scan_in\[$chain\] to scan_out\[$chain\]"
}
puts "flow: $lockup_count lockup latches and $buffer_count hop buffers added, $removed_ties scan output tie cells removed"

# Repeat test_mode from its pad to the output gates
# repair_design skips nets under case analysis, so this wire gets its buffers here, one every
# 400 um on the straight line.
lassign [pad_net test_mode p2c] test_pad net
lassign [at_pad $test_pad] x0 y0
set x1 0
set y1 0
foreach chain [array names gates] {
  lassign [beside $gates($chain)] x y
  incr x1 [expr {$x / $chain_count}]
  incr y1 [expr {$y / $chain_count}]
}
set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double([ord::microns_to_dbu 400.0])))}]
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$x0 + ($x1 - $x0) * $step / max($steps, 1)}]
  set y [expr {$y0 + ($y1 - $y0) * $step / max($steps, 1)}]
  set net [add_buffer sg13g2_buf_4 scan_test_mode_$step [list $x $y] $net]
}
foreach chain [array names gates] {
  connect_pin $gates($chain) B $net
}
puts "flow: test_mode reaches the scan output gates through [expr {$steps + 1}] buffers"

# Balance of the chains
set lengths [lmap chain [lsort -integer [array names chains]] {llength $chains($chain)}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "flow: chain lengths %s, %d to %d, %.1f%% of the longest apart" [join $lengths " "] \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

# Buffer the long scan wires
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legal rows for the new cells, then their supplies
detailed_placement
check_placement -verbose
global_connect
array unset ::position

# Chain file for the chain check and the shift simulation
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
file mkdir $build/reports
set json [open $build/reports/3_4_scan.chains.json w]
puts $json "\{"
puts $json "  \"stage\": \"3_4_scan\","
puts $json "  \"groups\": \[[join $counts {, }]\],"
puts $json "  \"unscanned\": \[[join [lmap inst $unscanned {json_string [$inst getName]}] {, }]\],"
puts $json "  \"first_stages\": \[[join [lmap inst $first_stages {json_string [$inst getName]}] {, }]\],"
puts $json "  \"second_stages\": \[[join [lmap inst [dict keys $second_stages] {json_string [$inst getName]}] {, }]\],"
puts $json "  \"chains\": \["
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries {}
  foreach inst $chains($chain) {
    lassign [center $inst] x y
    lappend entries [format {{"name": %s, "register": %s, "group": %d, "edge": "%s", "branch": "%s", "output": "%s", "x": %.2f, "y": %.2f}} \
      [json_string [$inst getName]] [json_string [register_name $inst]] [dict get $flops $inst group] \
      [dict get $flops $inst edge] [dict get $flops $inst branch] [dict get $flops $inst output] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set latches [lmap item $lockups($chain) {
    format {{"name": %s, "after": %s}} [json_string [[lindex $item 0] getName]] [json_string [[lindex $item 1] getName]]
  }]
  puts $json "    \{\"chain\": $chain, \"group\": [expr {$chain / 2}], \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
  puts $json "     \"length\": [llength $chains($chain)], \"wire_um\": [format %.0f [ord::dbu_to_microns [chain_wire $chains($chain)]]],"
  puts $json "     \"output_gate\": [json_string [$gates($chain) getName]], \"lockups\": \[[join $latches {, }]\],"
  puts $json "     \"flops\": \[\n      [join $entries ",\n      "]\n     \]\}[expr {$chain < $chain_count - 1 ? "," : ""}]"
}
puts $json "  \]"
puts $json "\}"
close $json
puts "flow: chain file $build/reports/3_4_scan.chains.json"

write_db $build/3_4_scan.odb
write_verilog $build/3_4_scan.v

# Timing with the chains in place
estimate_parasitics -placement
report_stage 3_4_scan
