# Cocoon-SSP

Cocoon-SSP is a 256-channel spike-sorting processor in IHP SG13G2. It takes
12-bit samples from a neural headstage's converters on a forwarded-clock port,
whitens them in 64 groups of four electrodes, detects threshold crossings,
matches each 32-frame snippet against four templates of its group by sum of
absolute differences, refines the accepted template by sign-LMS, and reports an
8-bit event and four stimulation triggers. The core runs at 117.5 MHz with
fourteen single-port SRAMs, a pad ring of 71 pads and a daisy-chained control
ring. The design is built flat as one level, `cocoon`.

![Routed chip, 3.92 x 2.42 mm](doc/images/route.png)

The picture is the detailed route of run route_11 (`runs/routing.rst`), with
the template macros on the north and south core edges and the two engine bands
between them. In the middle, H0/H2 stand on the west edge, COV/COEF on the
east edge and H1/H3 halfway between, which leaves two passages between the
bands.
The chip is not signed off: `signoff/pending` lists what is open, and the
section "Status" below says which figures come from which run and commit.

## RTL freeze

The RTL is frozen at commit 81bc6dc, with a die of 3.918 x 2.424 mm and a core
of 3.198 x 1.705 mm at 52.1% utilization (`scripts/check_floorplan.py`, run
place_5). Coverage is 98.9% of lines and 98.4% of branches and runs in CI.
A later RTL change needs a reason from a report, a review finding or a failing
test.

## Targets and results

| Target (the specification's) | Result | Run |
|---|---|---|
| Trigger latency at most 48 core cycles, uncontended | 25 cycles (RTL) | `signoff run ... --only bench`, run signoff_fn_7, commit f71f885 |
| No dropped sample in the sustained workload | 0 dropped (RTL) | run signoff_fn_7 |
| Setup clean at the slow corner, 117.5 MHz | func -2.820 ns slow (958 endpoints) on the SRAM read capture enables and host-access write data, long nets that the global-route repair underestimates; capture and shift met (open) | run signoff_11, route of run route_11 at commit 532e212 (`runs/signoff.rst`) |
| Hold clean at both corners, every mode | func hold -1.752 ns slow and -1.297 ns fast on the ring's cfg_sr register, capture removal -3.617 ns slow on ring_rst_n and capture hold -2.177 ns slow, all on one ring_clk branch that crosses the middle macro row four times (open) | run signoff_11 |
| No routing overflow or violation | 186 tracks of global-route overflow after 30 rounds; 0 detailed-route violations by the router, 2 TopMetal1 spacing faults by sign-off; 13 antenna nets after one antenna round (open) | run route_11, commit 532e212, `runs/routing.rst`; run signoff_11 |
| Core utilization 52% | 52.1% at the floorplan, core 3.198 x 1.705 mm | `make check-floorplan` in run signoff_11 |
| Static IR at most 2% per rail at 1.25 times the power | shift workload: 0.134% (1.61 mV) at 43.8 mW; BIST workload: 0.353% (4.23 mV) at 98.8 mW; functional workload: passed (run signoff_11; 0.32% on VDD in run signoff_8) | run signoff_11 |
| Hold buffers under 10% of cell area | 1,009 hold buffers, 1.3% of the standard-cell area on the final netlist | run signoff_11, `make check-hold-area` |
| Eight scan chains balanced within 5% | 1,027 to 1,065 flops (3.6%); groups 3.5% apart; every chain flushes with the staggered clocks (Icarus), with every SRAM enable low, on the final netlist | run signoff_11, `make check-chains` and `make sim-scan` |
| Bench catches 85% of mutants, 70% in control logic | 93.3% (28 of 30), 95% (19 of 20); the survivors are the shift phase's scan_en input and two BIST compare and read-enable faults, which the pads cannot show | run signoff_11 |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | run signoff_fn_7 |
| Size about 32,000 cells | 58,785 logic cells, 8,342 flip-flops before scan (MATCH_LANES = 64); 67,240 cells in the synthesized netlist without synthesis buffers, within sign-off's 1.5 times the planned 64,000 | `make synth`; sign-off check size |

Figures from the RTL rest on the kit's behavioural SRAM models. Timing figures
before routing use estimated wires, so they are estimates; figures at
sign-off use the kit's extraction rules, whose maximum and minimum RC are the
nominal capacitance times 1.12 and 0.88. `signoff/pending` lists every open
item with its figure and cause, and `runs/` records each run that decided
something.

## Status

The sign-off of record is run signoff_11: `make signoff` at commit 532e212,
on the route of run route_11 (`runs/signoff.rst`). It had not ended when the
session's time ran out, so one DRC deck, faults, goals and record did not
report and `runs/signoff.csv` is not yet written. Passed: lock, design, size,
structure, placement, bench, coverage, equiv, parasitics, corners, grid,
constrained, exceptions, sdc, macros, gatesim, LVS, rtl, mutants, and the
functional workload's power and IR. The shift and BIST workloads' power and
IR passed (43.8 mW and 0.134%, 98.8 mW and 0.353%). Open, each in
`signoff/pending`: slack, electrical, clocks, antenna, routing (2 spacing
faults) and DRC. The DRC faults sit mostly in the seam of the flush middle
SRAM rows, so the floorplan has to open a gap there. The crossings check
failed on a register name in the configuration; with the netlist name it
passes (`--only crossings`). The own checks passed: floorplan, hold area,
chains, the chain flush with the SRAM enables watched, the four-state X-check
and every BIST session on the final netlist.

Since then the global-route repair is timed at 1.5 times the layer
capacitance, which extraction showed it was missing on long nets. Run
route_12 of that flow reached func setup -1.828 ns slow (extracted), against
-2.820 ns on route_11, but it has not been signed off, so the figures above
stay those of route_11.

The final database is written from the route. The ECO stage
(`flow/eco.tcl`, `make eco`) routes every net again from its guides. On
route_8 (run eco_8) it improved hold, slew and antennas but lost 0.5 ns of
setup, so it stays a trial.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in SystemVerilog
reader, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3,
and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the shift-phase proof, the bench with coverage and mutants under `signoff`, the flow through global placement, the early sign-off of the placed database and the SRAM input check |
| `make bench` | all bench runs on the RTL with Verilator |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make hold`, `make route`, `make final`, `make gds` | the flow stages, each saving a database under `build/cocoon/`: `4_2_hold` repairs hold with the fast corner alone, routing is `5_1_global_route` and `5_1_route`, and `6_final` is written from the route. `make eco` runs the scripted ECO on the routed database (slow-corner slew, capacitance, setup and hold on extracted wires) as a trial, and `make final FINISH_INPUT=5_2_eco` finishes from it |
| `flow/mode_report.tcl` | one stage's timing in every mode with one corner loaded (`MODE_STAGE`, `MODE_CORNER`), as sign-off times it |
| `make supply-sources` | the feed points of the drop analysis, for `[power] sources` in `signoff/cocoon.toml` |
| `make signoff` | everything to GDS, then `signoff run signoff/cocoon.toml`, its shift and BIST power variants, and the own checks on the final netlist, side by side (`SIGNOFF_JOBS`), each with a log in `build/signoff/logs`; `RECORD=--record` renews `runs/signoff.csv` |
| `make check-chains`, `make sim-scan` | chain count, groups and balance; a flush of every chain with the staggered group clocks (Icarus), with every SRAM array enable low on each shift edge |
| `make check-hold-area`, `make xcheck`, `make bist-netlist` | hold-buffer area under 10%; no control output unknown after reset (Icarus, four-state); the BIST sessions on a netlist (Verilator) |
| `make formal` | the k-induction proof of the shift phase sequence |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-sram-inputs` | no register with an asynchronous reset drives an SRAM input |
| `make bench-cases` | the bench's expected results from the reference model |

A run of `.ci/run` on a clean checkout of commit 532e212, with an empty HOME,
passed all six steps in 21.6 minutes on 4 threads at low priority, beside two
layout runs: function 789 s, flow through global placement 403 s, early
sign-off 88 s.

`THREADS` (default 8) sets the thread count of every tool; results repeat
exactly only at a fixed count.

## Documents

- `doc/specification.rst`: function, formats, clocks, resets, memories, floorplan and power.
- `doc/interface.rst`: ports, the control ring and its register map, and the outcome wherever requests meet.
- `doc/integration.rst`: pinout, supplies, clocks and resets for chip integration.
- `doc/design_review.rst`: the review's failing cases, their fixes and the tests that cover them.
- `doc/test_plan.rst`: the bench runs and what each checks.
