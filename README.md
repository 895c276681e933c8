# Cocoon-SSP

Cocoon-SSP is a 256-channel spike-sorting processor in IHP SG13G2. It takes
12-bit samples from a neural headstage's converters on a forwarded-clock port,
whitens them in 64 groups of four electrodes, detects threshold crossings,
matches each 32-frame snippet against four templates of its group by sum of
absolute differences, refines the accepted template by sign-LMS, and reports an
8-bit event and four stimulation triggers. The core runs at 117.5 MHz with
fourteen single-port SRAMs, a pad ring of 71 pads and a daisy-chained control
ring. The design is built flat as one level, `cocoon`.

![Placed chip, 3.92 x 2.42 mm](doc/images/placement.png)

The picture is the detailed placement of run place_4 (`runs/place-bands.rst`),
with the template macros on the north and south core edges and the two engine
bands between them. The chip is not signed off: it has been taken through the
clock tree, and its first detailed route had not finished.

## RTL freeze

The RTL is frozen at commit 81bc6dc, with a die of 3.918 x 2.424 mm and a core
of 3.198 x 1.705 mm at 52.1% utilization (`scripts/check_floorplan.py`, run
place_5). Coverage is 98.9% of lines and 98.4% of branches and runs in CI.
A later RTL change needs a reason from a report, a review finding or a failing
test.

## Targets and results

| Target (the specification's) | Result | Run |
|---|---|---|
| Trigger latency at most 48 core cycles, uncontended | 25 cycles (RTL) | bench run `latency`, commit 4dbdacb |
| No dropped sample in the sustained workload | 0 dropped (RTL) | bench run `workload`, commit 4dbdacb |
| Setup clean at the slow corner, 117.5 MHz | -0.238 ns in func, -0.057 ns in capture, +1.499 ns in shift, after the clock tree with placement parasitics, one corner per mode (open) | run cts_5, `runs/clock-tree.rst` |
| Hold clean at both corners, every mode | +0.012 ns at worst over func, capture and shift, after the clock tree with placement parasitics | run cts_5 |
| No routing overflow or violation | 102 tracks of global-route overflow; detailed routing at 13 violations after 45 iterations, unfinished (open) | run route_5, `runs/routing.rst` |
| Core utilization 52% | 52.1% at the floorplan, core 3.198 x 1.705 mm | run place_5, `make check-floorplan` |
| Static IR at most 2% per rail at 1.25 times the power | not yet measured | |
| Hold buffers under 10% of cell area | 1,151 buffers, 1.5% of cell area | run cts_5 |
| Eight scan chains balanced within 5% | 1,027 to 1,065 flops (3.6%); groups 3.5% apart; every chain flushes with the staggered clocks (Icarus) on the stitched netlist | run place_5, `make check-chains`, `make sim-scan` |
| Bench catches 85% of mutants, 70% in control logic | 28 of 30, 19 of 20 | `signoff run ... --only mutants`, commit 4dbdacb |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | `signoff run ... --only coverage`, commit 4dbdacb |
| Size about 32,000 cells | 58,785 logic cells, 8,342 flip-flops before scan (MATCH_LANES = 64) | `make synth` |

Figures from the RTL rest on the kit's behavioural SRAM models. Timing figures
at placement use ideal clocks and estimated wires, so they are estimates.
`signoff/pending` lists every open item with its figure and cause, and
`runs/` records each run that decided something.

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
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make route`, `make final`, `make gds` | the flow stages, each saving a database under `build/cocoon/` (`5_2_eco` is the scripted timing ECO between routing and the final database) |
| `make signoff` | everything to GDS, then `signoff run signoff/cocoon.toml`, its shift and BIST power variants, and the own checks on the final netlist |
| `make check-chains`, `make sim-scan` | chain count, groups and balance; a flush of every chain with the staggered group clocks (Icarus) |
| `make check-hold-area`, `make xcheck`, `make bist-netlist` | hold-buffer area under 10%; no control output unknown after reset (Icarus, four-state); the BIST sessions on a netlist (Verilator) |
| `make formal` | the k-induction proof of the shift phase sequence |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-sram-inputs` | no register with an asynchronous reset drives an SRAM input |
| `make bench-cases` | the bench's expected results from the reference model |

A run of `.ci/run` on a clean checkout of commit d8444aa, with an empty HOME, passed all six steps in 17 minutes on
6 threads: function 478 s, flow through global placement 412 s, early sign-off 94 s.

`THREADS` (default 8) sets the thread count of every tool; results repeat
exactly only at a fixed count.

## Documents

- `doc/specification.rst`: function, formats, clocks, resets, memories, floorplan and power.
- `doc/interface.rst`: ports, the control ring and its register map, and the outcome wherever requests meet.
- `doc/integration.rst`: pinout, supplies, clocks and resets for chip integration.
- `doc/design_review.rst`: the review's failing cases, their fixes and the tests that cover them.
- `doc/test_plan.rst`: the bench runs and what each checks.
