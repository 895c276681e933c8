# Power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_1_floorplan

# Core domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring fed by the core supply pads, Metal1 rails, TopMetal straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 3.0 -core_offsets 4.0 \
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

# Every supply pin on its net, and each net in one piece
global_connect
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

report_stage 2_2_grid
write_db $build/2_2_grid.odb
