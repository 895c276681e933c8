# Final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]

# The stage reads the routed database after the ECO's final sessions and its slew repeaters;
# FINISH_INPUT=5_1_route takes the route before the ECO, and 3_3_place tries the GDS steps on a
# placement
set finish_input 5_5_eco_slew
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
open_stage $finish_input
source [file join [file dirname [info script]] net_names.tcl]
rename_clashing_nets
set_propagated_clock [all_clocks]
global_connect

# Nets that share an instance's name
# insert_buffer numbers its buffer and its new net from one counter, and the tree stage names
# its own buffers and their nets alike, so a buffer and its net can share a name, which a
# Verilog module cannot hold (Yosys stopped on clock_balance40007). Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "flow: $renamed nets renamed apart from instances of the same name"

# Database and DEF before extraction, which drops the router's patches
# The DEF leaves out the routing obstructions of the seal ring band; the GDS is streamed from it.
write_db $build/6_final.odb
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

# Netlist without fill and pad spacers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics from the kit's extraction rules, and timing on them
if {[grt::have_detailed_route [ord::get_db_block]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  read_spef $build/6_final.spef
} else {
  puts "flow: $finish_input has no detailed route; timing from placement estimates"
  estimate_parasitics -placement
}
report_stage 6_final
