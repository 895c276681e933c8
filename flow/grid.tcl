# Power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_1_floorplan

# Core domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring fed by the core supply pads, Metal1 rails, TopMetal straps
define_pdn_grid -name core -voltage_domains CORE
# The ring's two sides are 14 um wide and 5 um apart: the kit's TM2.bR asks 5 um of space
# beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and the
# ring's TopMetal2 sides run the core's full width. The outer side keeps its place 37 um
# outside the core, clear of the pads' rails.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 14.0 -spacings 5.0 -core_offsets 4.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 straps of 4 um. TopMetal1 is the only vertical layer that crosses the middle
# macro rows freely, for signals and for the clock tree, which routes on Metal5 to TopMetal2.
# With 10 um straps a strap and its spacing took about 5.8 of the 2.28 um tracks, so
# each 50 um kept about 10 of 22 tracks. On route_11's hold database the global route took
# the two-pin ring_clk tree net clknet_1_0_1_u_core.clk_ring, 313 um between its pins across
# H1/H3, along 3,823 um of guides around the row, and the ring_clk registers arrived 0.98 to
# 2.54 ns apart once extracted. 4 um straps take about 3.2 tracks each and leave about 15.
# A strap carries about 1.3 mA of the core's current; its own drop is well under 0.1%.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
# TopMetal2 straps stay under 5 um wide. The kit's TM2.bR asks 5 um of space beside a
# TopMetal2 line wider than 5 um over a parallel run of 50 um, where TM2.b asks 2 um and the
# router keeps 2 um; with 10 um straps sign-off run signoff_11 found 53 TM2.bR faults
# between the straps and signal wires on the next track. Drop on the functional and BIST
# workloads was 0.35% or less against 1.6% with the wider straps.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins, landing on TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# TopMetal2 obstructions beside the ring's inner sides
# The router keeps the 2 um of TM2.b from the ring but knows nothing of TM2.bR; a 3.2 um
# strip on the core side of each TopMetal2 ring side keeps signal wires 5.2 um from it.
# Between the core edge and the inner side this blocks one TopMetal2 track at the top edge.
set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set core_box [$block getCoreArea]
set strip [ord::microns_to_dbu 3.2]
set below {}
set above {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$core_box dx]} continue
      if {[$box yMax] <= [$core_box yMin] && ($below eq "" || [$box yMax] > [$below yMax])} { set below $box }
      if {[$box yMin] >= [$core_box yMax] && ($above eq "" || [$box yMin] < [$above yMin])} { set above $box }
    }
  }
}
if {$below eq "" || $above eq ""} { utl::error FLW 46 "no TopMetal2 ring side below or above the core" }
odb::dbObstruction_create $block $tm2 [$below xMin] [$below yMax] [$below xMax] [expr {[$below yMax] + $strip}]
odb::dbObstruction_create $block $tm2 [$above xMin] [expr {[$above yMin] - $strip}] [$above xMax] [$above yMin]
puts "flow: TopMetal2 obstructed 3.2 um beside the ring's two inner sides"

# Straps from the core ring to the north supply pads
# pdngen joins the ring to the east and west pads only; on the north edge the ring's top side
# ends 3 um short of the pads' supply rails. Each north VDD pad gets two TopMetal2 stubs from
# the ring's outer (VDD) side to its TopMetal2 vdd rail, over its TopMetal1 vss rail. Each
# north VSS pad gets the VSS TopMetal1 straps under it carried on to its TopMetal1 vss rail,
# which lies nearer the core than its vdd rail.
set core_top [[$block getCoreArea] yMax]
proc rail_box {pad pin layer} {
  if {[$pad getOrient] ne "MX"} { utl::error FLW 45 "[$pad getName] is not mirrored as a north pad" }
  set pad_box [$pad getBBox]
  foreach mpin [[[$pad getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer || [$shape yMin] < 100000} continue
      return [list [expr {[$pad_box xMin] + [$shape xMin]}] [expr {[$pad_box yMax] - [$shape yMax]}] \
                   [expr {[$pad_box xMin] + [$shape xMax]}] [expr {[$pad_box yMax] - [$shape yMin]}]]
    }
  }
  utl::error FLW 42 "[$pad getName] has no $layer rail on $pin"
}
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || [[$pad getBBox] yMin] < $core_top} continue
  set pad_box [$pad getBBox]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set rail [rail_box $pad vdd TopMetal2]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set ring_bottom ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box yMin] > $core_top && [$box getDX] > 1000000} { set ring_bottom [$box yMin] }
      }
    }
    if {$ring_bottom eq ""} { utl::error FLW 43 "no VDD ring side on TopMetal2 above the core" }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach offset {10000 50000} {
      set left [expr {[$pad_box xMin] + $offset}]
      odb::dbSBox_create $swire $layer $left $ring_bottom [expr {$left + 20000}] [lindex $rail 3] STRIPE
    }
    puts "flow: [$pad getName] joins the VDD ring by two TopMetal2 stubs"
  } else {
    set net [$block findNet VSS]
    set rail [rail_box $pad vss TopMetal1]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMin] >= [$pad_box xMin] + 5000 && [$box xMax] <= [$pad_box xMax] - 5000 &&
            [$box yMax] > $core_top && [$box yMax] < [lindex $rail 1]} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $straps] == 0} { utl::error FLW 44 "no VSS TopMetal1 strap under [$pad getName]" }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
      lassign $strap left right end
      odb::dbSBox_create $swire $layer $left [expr {$end - 4000}] $right [lindex $rail 3] STRIPE
    }
    puts "flow: [$pad getName] joins [llength $straps] VSS TopMetal1 straps"
  }
}

# Every supply pin on its net, and each net in one piece
global_connect
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

report_stage 2_2_grid
write_db $build/2_2_grid.odb
