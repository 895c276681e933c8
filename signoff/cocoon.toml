include = "signoff/cocoon.limits.toml"
# Each power variant has a name of its own, so that an open item can be listed for it alone
name = "cocoon-$variant"
design = "design.json"
patience = 4

# Power workload: the functional burst by default; the shift and BIST variants set these
[vars]
variant = "main"
workload = "workload"
power_mode = "func"
power_from = "burst_start_ns"
power_to = "burst_end_ns"

[power]
mode = "$power_mode"
workload = "test=$workload"
from_ns = "$power_from"
to_ns = "$power_to"
# Feed points of the core supplies: where the grid's straps reach the pad ring nearest each
# core supply pad, all five per rail; the north pads have straps of their own from the core ring.
# Written by flow/supply_sources.tcl from the grid database (make supply-sources).
sources.VDD = [["TopMetal2", 3640.00, 459.33], ["TopMetal2", 3640.00, 871.33], ["TopMetal2", 2690.00, 2142.50], ["TopMetal2", 280.00, 485.33], ["TopMetal2", 280.00, 1065.33]]
sources.VSS = [["TopMetal2", 3620.00, 486.00], ["TopMetal2", 3620.00, 898.00], ["TopMetal1", 3137.00, 2124.00], ["TopMetal2", 300.00, 512.00], ["TopMetal2", 300.00, 1092.00]]

# The kit's extra rule decks are left out, as at a release of over 10,000 cells. In run
# signoff_11 the first of them (extra0) had not ended after 85 minutes on this die, and the
# run of record never finished. The main, well and density decks run.
[decks]
extra_rules = false

[files]
synth = "build/cocoon/2_0_synth.v"
odb = "build/cocoon/6_final.odb"
gds = "build/cocoon/6_final.gds"

# Timing views of the kit's pads, for the bench's cell models and for timing
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, main first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Probe runs: a stuck SRAM read data bit that only its own BIST controller may report, and
# the shift group clocks checked edge by edge. Their binds go into the kit's models only, so
# they stand apart from the main bench.
[[extra_bench]]
top = "cocoon_tb"
files = ["tb/cocoon_tb.sv", "tb/cocoon_probes.sv"]
plusargs = ["+test=shift +group_check", "+test=bist_stuck +fault_mem=3 +fault_bit=21 +fault_value=1", "+test=bist_stuck +fault_mem=13 +fault_bit=40 +fault_value=0"]

# The shift group check fails when the phase counter starts at group 1
[[fault]]
name = "shift_phase_starts_at_one"
patch = "tests/faults/shift_phase_starts_at_one.patch"
command = "make bench-probes"
says = "FAIL shift +group_check"

# The stuck-bit run fails when the BIST controllers compare nothing
[[fault]]
name = "bist_compare_off"
patch = "tests/faults/bist_compare_off.patch"
command = "make bench-probes"
says = "FAIL bist_stuck"

# The host case fails when the host's template write loses its engine bit: engine 1 writes its
# refined chunk over the host's word, and engine 0 drops its own chunk for a write into engine 1's macro
[[fault]]
name = "host_template_engine"
patch = "tests/faults/host_template_engine.patch"
fails = "bench"

# The shift phase proof fails on the counter that runs on in capture
[[fault]]
name = "phase_runs_in_capture"
patch = "tests/faults/phase_runs_in_capture.patch"
command = "make formal"
says = "DONE (FAIL"

# The SRAM input check fails when the enable registers reset asynchronously
[[fault]]
name = "sram_enables_async_reset"
patch = "tests/faults/sram_enables_async_reset.patch"
build = "make synth"
command = "make check-sram-inputs"
says = "FAIL"

# The SRAM input check fails when the core and the FIFO read side reset asynchronously
[[fault]]
name = "core_reset_async_assert"
patch = "tests/faults/core_reset_async_assert.patch"
build = "make synth"
command = "make check-sram-inputs"
says = "FAIL"

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a pF library, below any
# input pin; the layout flow holds these pins to the table's 0.064 pF instead
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the kit's SRAM views write A_DOUT's 0.064 pF max_capacitance in farads under a pF unit"

# Output pads drive the 5 pF board load, beyond their Liberty limit but within their tables
[[timing.macro_pin]]
name = ["pad_evt_clk/pad", "pad_evt_valid/pad", "pad_ring_do/pad", "g_evt_data*.pad/pad", "g_trig*.pad/pad", "g_scan*.pad_out/pad"]
reason = "the output pads' Liberty capacitance limit lies below the 5 pF board load that their tables cover"

# Scan and test controls
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after placement; the test controls are 0 in functional mode"

# Lockup latches where a chain passes between clock branches of its group
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one branch of its group's clock to another keeps the shifted bit for half a cycle in a lockup latch, so the branches' skew cannot cost shift hold"

# Shift phase counter on the raw core reset
# List the counter apart from the reset synchronizers. Outside shift scan_en holds it at its reset
# value of 0, so the release of rst_n never changes it.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_shift_phase.phase_q"]
modes = ["func"]
reason = "the shift phase counter is held at its reset value while scan_en is 0, so the release of rst_n is never a transition, and in shift the tester times rst_n"

# Resets release through the synchronizers of each domain; the core, its SRAM enables and the
# FIFO read side also assert at a clk edge, the other domains asynchronously
[[crossing]]
scheme = "reset"
from = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers so the tester drives every reset as a timed input"

# Sample FIFO between smp_clk and the core clock
# Name bit 3 of each pointer by the binary count, because synthesis merges the equal top bits
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress.write_gray", "u_core.u_ingress.read_gray", "u_core.u_ingress.write_binary[3]", "u_core.u_ingress.read_binary[3]", "u_core.u_ingress.overflow_toggle"]
reason = "Gray-coded FIFO pointers and a toggle, one bit changing per transfer (the top Gray bit is the binary count's top bit)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress.entry"]
reason = "FIFO words are read only after the write pointer that covers them has been synchronized"

# Sample port enable into the write side
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress.stream_q"]
to = ["u_core.u_ingress.u_sync_enable.stage1_q"]
reason = "the registered level that opens the sample port (stream_q: run, cfg_valid, sweep_done, no BIST run), taken into smp_clk through a two-flop synchronizer"

# Control ring handshakes between ring_clk and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request_q", "u_core.u_ring.ack_q", "u_core.u_ring.read_toggle_q", "u_core.u_ring.cfg_valid"]
reason = "request, acknowledge and read toggles of the configuration, status and memory handshakes, and the configuration-valid level"

# Configuration transfer, ring to core
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.cfg_shadow_q", "u_core.u_ring.bist_enable_q", "u_core.u_ring.xfer_cfg_q", "u_core.u_ring.xfer_cmd_q", "u_core.u_ring.xfer_cmd_toggle_q"]
reason = "shadows and transfer flags are written with the request toggle and held until the acknowledgment returns, also through a ring reset, which counts its return of the toggle to 0 as pending until the acknowledgment of it is back; the core copies them after the synchronized toggle"

# Host memory command, ring to core
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.host_cmd_op", "u_core.u_ring.host_cmd_mem", "u_core.u_ring.host_cmd_addr", "u_core.u_ring.host_cmd_data"]
reason = "MEM fields are written with the request toggle and held until the acknowledgment returns, and host_access takes them at host_cmd_valid, which follows the synchronized toggle"

# Status snapshot and read result, core to ring
[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.status_core_q", "u_core.u_host_access.rd_data"]
reason = "the snapshot and the read word are written before their acknowledge or read toggle and held until the next transfer or read, and the ring takes them after the synchronized toggle"

# Scan inputs in functional mode, where they reach only the chains' scan data pins
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.25]

# The shift phase counter runs on the free core clock ahead of the four group gates, which it
# enables; it is not scanned, and in capture it is reached from the test inputs only
[[timing.offset]]
name = ["u_core.u_clock_reset.u_shift_phase.phase_q*"]
reason = "the phase counter that enables the four group gates is clocked at the root of the tree, ahead of the gates, by design"
