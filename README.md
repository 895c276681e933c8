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

The picture is the detailed route of run route_27 (`runs/routing.rst`), the
layout chain of sign-off run signoff_27, with the template
macros on the north and south core edges and the two engine bands between
them. In the middle, H0/H2 stand on the west edge, COV/COEF on the east edge
and H1/H3 halfway between, which leaves two passages between the bands; each
north middle macro stands 3 um above the one below it. The picture shows cells
and macros; the flow's picture draws no wires at chip scale.

**The chip is not signed off.** The latest clean run, signoff_27 (every
stage at commit 56f3f28, `runs/signoff.rst`), closed signoff_26's capture
port skew (the hold session's last route now takes the clock nets first, so
clock trunks no longer go round the middle macro rows) and its func setup
cause (hold repair with the slow corner as a setup guard). It missed func
setup by 0.013 ns on one endpoint of 19,030, through delay cells from the hold
repairs before the detailed route. Its sign-off was stopped by the machine
running out of memory, with the release run and the views beside it, before
rtl, mutants, power, lvs, ir, drc, goals and faults were judged; gatesim's
BIST netlist test gave no verdict in that load. `signoff/pending` gives the
open items and their next steps. No release has been made; the layout of
signoff_25 at commit 34b844e stays the release candidate with its views
(see "Release candidate" below), since signoff_27 has no complete sign-off.

## RTL freeze

The RTL was frozen at commit 81bc6dc, with a die of 3.918 x 2.424 mm and a
core of 3.198 x 1.705 mm at 52.1% utilization (`scripts/check_floorplan.py`,
run place_5). One change followed, with a reason: the ring's shadow registers
and its transfer flag no longer take the ring reset (commit a6b6e23), so a
`ring_rst_n` during a configuration transfer leaves the core with exactly the
old or the new configuration, as `doc/interface.rst` states; the reset sweeps
of the bench check it in every core cycle of the transfer.

## Targets and results

Unless a row says otherwise, figures come from sign-off run signoff_25:
`make THREADS=8 SIGNOFF_JOBS=4 RECORD=--record signoff` from an empty build
folder, with the sign-off steps at commit 34b844e (`runs/signoff.rst`).

| Target (the specification's) | Result | Run |
|---|---|---|
| Trigger latency at most 48 core cycles, uncontended | 25 cycles on the RTL and 25 on the final netlist | signoff_25 (bench and `latency-final`) |
| No dropped sample in the sustained workload | 0 dropped, RTL and final netlist | signoff_25 (bench and `latency-final`) |
| Setup clean at the slow corner, 117.5 MHz | **not met** on 1 endpoint: func -0.241 ns (host access `t_addr[3]` into `t_addr[1]`); capture +1.562 ns, capture recovery +0.562 ns, shift +1.539 ns; func typ/fast +1.645/+2.275 ns | signoff_25 |
| Hold clean at both corners, every mode | met: worst +0.070 ns (fast, func and capture), shift +0.105 ns | signoff_25 |
| Slew, capacitance and fanout within limits | met; no SRAM pin over (8 in signoff_18) | signoff_25 |
| Port registers within 1.2 ns of the mean (3% of capture's 40 ns) | met: capture 1.180 ns at the slow corner (0 of 2,198 over; 129 over in signoff_18), func clk 0.160 ns, shift 0.790 ns | signoff_25 |
| No routing overflow or violation | 0 tracks of overflow; 0 detailed-route violations after the route and each ECO session; 0 antenna nets | route_25, eco_26, signoff_25 |
| Die and core | die 3.920 x 2.424 mm (9,502,080 um2, the goal); core 52.1% at the floorplan, 58.0% after the tree, repairs and ECO | signoff_25, `make check-floorplan` |
| Static IR at most 2% per rail at 1.25 times the power | met, see "Status" (all five pads per rail as feed points) | signoff_25 and its shift and BIST variants |
| Hold buffers under 10% of cell area | 1,986 hold buffers, 2.4% of the standard-cell area | signoff_25 (`check-hold-area`) |
| Eight scan chains balanced within 5% | checked by `make check-chains`; every chain flushes and captures with the staggered clocks on the final netlist | signoff_25 (`check-chains`, `sim-scan-final`, `sim-capture-final`) |
| Bench catches 85% of mutants, 70% in control logic | 100% (30 of 30), 100% (20 of 20), with the probe runs as an extra bench | signoff_25 |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | signoff_25 |
| Size about 32,000 cells | 59,101 logic cells at `MATCH_LANES` = 64, buffers and ties aside; 64,000 is the locked ceiling, not the plan | signoff_25 (size check) |

The specification planned about 32,000 cells; the locked 64,000 is a ceiling
(twice the plan), and the design measures 59,101 logic cells (58,785 at the
first synthesis) at `MATCH_LANES` = 64, the planned value. The difference lies
in the SRAM wrappers, which register every macro pin and the read data (2,566
flip-flops), the match engines, the whitening multipliers, and the ring's
shift path, shadows and the core's copy of the configuration, as the
specification's size section sets out. `MATCH_LANES` = 32 is not built.

Figures from the RTL rest on the kit's behavioural SRAM models. Timing figures
before routing use estimated wires, so they are estimates; figures at
sign-off use the kit's extraction rules, whose maximum and minimum RC are the
nominal capacitance times 1.12 and 0.88.

## Status

Run signoff_26 (`make THREADS=10 SIGNOFF_JOBS=4 RECORD=--record signoff`
from an empty build folder, every stage at commit 6dfc47a, chain route_26 and
eco_34 in `runs/routing.rst`) is the first with these changes:

- The ECO routes only the nets of cells that it added, resized or moved; every
  other net keeps its wires (1,059 nets changed in the fast session, where
  earlier sessions laid all 8.9 m of wire again). Extraction runs on a copy in
  a session of its own, since it rewrites the wires it reads and the router
  then stopped on them (DRT-1010, the old reason for full routes).
- Two final sessions time the final wires: slew, capacitance and func and
  capture setup at the slow corner in rounds of fixes, routes and extraction,
  then hold at the fast corner in every mode.
- Setup is repaired with the slow corner alone at the tree and the global
  route, with the clk and clk_div2 crossings in.
- Estimates take layer values fitted to route_25's extraction
  (`runs/rc_fit.rst`), in place of the platform's capacitance times 1.5.

On signoff_25's own databases the final session took the failing path from
-0.315 ns to +0.109 ns on the ECO's extraction (trial eco_31). In signoff_26,
however, the ECO's fast session repaired hold with the fast corner alone and
put three delay cells (2.4 ns at the slow corner) on the whitening unit's
product_first to vec_data path. The final session read -1.512 ns there and
stopped at -1.286 ns, since it adds drive and cannot take delay out. The fast
session and the global route's hold session now also load the slow corner as
a setup guard (commit a768982); on signoff_26's slow-session database the
final session then read -0.545, +0.003 and +0.070 ns in rounds 1 to 3 (trial
eco_35), against -1.512, -1.354 and -1.286 ns, on an extraction that read
signoff_26's wires exactly as sign-off did. No clean run with that fix has been
made. The RTL was not changed: a copy of the host access address register for
each engine would only move where signoff_25's failing loop starts, and the
final session cleared that path by more than 0.1 ns on the final wires.

Sign-off of signoff_26 failed on slack (func setup -1.286 ns on 15 endpoints)
and on clocks: capture port skew 1.482 ns against 1.2 at the slow corner, 60
ring registers over. The tree was route_25's to the picosecond, so the ring
registers' lateness comes from the routes after it: the global route took a
clock trunk round the middle macro rows (0.504 pF against 0.120 pF in
signoff_25), as every global route did with some trunks while the clock nets
shared its pass with the other nets. The hold session's last route now routes
the clock nets first (`runs/routing.rst`, probes grt_29 to grt_31).
Every other check passed, as did the shift and BIST variants and every own
check. The figures are in `runs/signoff.rst`. Run signoff_27 then closed the
port skew and missed func setup by 0.013 ns (see the top of this page);
`signoff/pending` lists what is open.

The best layout is still signoff_25's, described below, and the targets table
above gives its figures. The sign-off of record for those figures is run
signoff_25. Its layout chain (route_25, eco_26)
was built from an empty build folder by the same command: synthesis to the
scan stage at commit 9017ae4, the tree and the routes at efbfd94, the ECO and
the final stages at 700a12b. Between them only the tree's divider step, the
ECO script, the net renaming before extraction (final stage and mode report),
the sign-off recipe and documents changed, each read first by a stage that
ran after the change. The command was stopped once the GDS was
written and started again at 34b844e, which builds the final netlist's bench
once before the sign-off steps; it rebuilt no stage. The verdict was SIGNOFF
FAIL on one item in the design:

- slack: func setup -0.241 ns at the slow corner on 1 of 19,028 endpoints,
  inside the host access (`t_addr[3]` into `t_addr[1]`), through an X1 xor2
  at 125 fF and an X1 nand4 on the final route. It is the third attempt on
  the ECO's func setup (signoff_23 -0.799 ns, signoff_24 -0.041 ns, the best
  figure). A trial of resizing alone on the final route (eco_27) gained
  0.016 ns on estimates and was not kept; the next step is in
  `signoff/pending`.

The checks clocks and electrical failed in that run only on their pending
rows, under which nothing failed any more; the rows are removed. Closed since
signoff_24: capture port skew (the divider's flop is held within 0.8 ns of its
group's mean; worst port register 1.180 ns against 1.2), capture setup (scan
inputs held low around the capture pulse; +1.562 ns), the last pin over its
limit (a third ECO session resizes such drivers on the final route), and hold
(+0.070 ns at the fast corner). Every other check passed, and so did the shift
and BIST variants and every own check, `bist-final` included (signoff_23 and
signoff_24 had built its bench twice at once; it is now built once before the
steps). The func setup margin of signoff_18 (+0.056 ns) is not kept; its
capture recovery margin (+0.022 ns) is (+0.562 ns). `signoff run ...
--release` was not run, since the run of record did not pass.

IR drop at the typical corner, static, with every core supply pad as a feed
point (signoff_25 and its variants):

| Workload | Power | Worst drop | At 1.25 times the power (limit 2%) |
|---|---|---|---|
| Functional burst | 85.6 mW | 0.332% (3.98 mV, VDD) | 0.415% |
| Random-fill shift | 44.1 mW | 0.147% (1.76 mV, VDD) | 0.183% |
| BIST, all four sessions | 95.5 mW | 0.362% (4.34 mV, VDD) | 0.452% |

signoff_18, with the north pads left out of the feed points, had read
0.472%, 0.201% and 0.517%. The BIST row covers the run of all four sessions;
the heaviest session alone was not measured.

## Release candidate

No release has been made. Release 1.0 needs a run of record that ends in
SIGNOFF PASS, followed by `signoff run ... --release`, and no run has passed
yet.

The layout of run signoff_25 at commit 34b844e is the current release
candidate. It is handed over for integration with its one open item, func
setup at -0.241 ns on one endpoint. On its final netlist the scan load,
capture and unload (`sim-capture-final`), the chain flush, the four-state
check, the netlist latency run (25 cycles, no dropped sample) and every BIST
session (`bist-final`) passed, all within that sign-off run. `make views` on
its database wrote and read back the GDS, the LEF abstract, the Liberty models
at three corners, the netlists, the SPEF at two corners and an SDC per mode.
`doc/integration.rst` carries the pinout and the IR and hold figures of that
run. The earlier candidate, signoff_24 at commit 97900ad, had three checks
open.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in SystemVerilog
reader, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3,
and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the shift-phase proof, the bench with coverage and mutants under `signoff`, the flow through global placement, the early sign-off of the placed database and the SRAM input check |
| `make bench` | all bench runs on the RTL with Verilator: the functional runs, the reset sweeps (every reset in every core cycle of each transfer between clocks) and the probe runs (a stuck SRAM bit for BIST, the shift group enables edge by edge) |
| `make bench-probes`, `make ring-reset-fault`, `make bench-stuck-fault`, `make bench-shift-fault` | the probe runs alone, and each new bench check run on a faulty RTL copy, where it must fail |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make hold`, `make route`, `make final`, `make gds` | the flow stages, each saving a database under `build/cocoon/`: `4_1_cts` repairs setup and hold with the slow corner alone and `4_2_hold` hold with the fast corner alone; the global route is `5_1_global_route_setup` (slow corner: route, slew, capacitance, setup and hold repair) and `5_1_global_route` (fast-corner hold, then every net routed again with the clock nets first, antennas and fill), and `5_1_route` the detailed route. Estimates take the layer values of `flow/layer_rc.tcl` (`make layer-rc`, fitted to a route's extraction). `make eco` runs the scripted ECO on the routed database in four sessions, `5_2_eco_slow` (slow-corner slew, capacitance, setup and hold on extracted wires, in func and capture), `5_2_eco` (fast-corner hold in every mode, then the route of the changed nets), `5_3_eco_final` (slew, capacitance, then func and capture setup at the slow corner on the final wires, in rounds of fixes, routes and extraction; it lists each delay cell on a path still under the margin with the slow gain of the next smaller cell) and `5_4_eco_hold` (those swaps where the cell's hold slack at the fast corner stays at 0.04 ns or more in every mode, then hold at the fast corner in every mode on the final wires, in the same rounds). Each route lays only the changed nets again; every other net keeps its wires. `6_final` is written from `5_4_eco_hold` |
| `flow/mode_report.tcl` | one stage's timing in every mode with one corner loaded (`MODE_STAGE`, `MODE_CORNER`), as sign-off times it |
| `make supply-sources` | the feed points of the drop analysis, for `[power] sources` in `signoff/cocoon.toml` |
| `make signoff` | everything to GDS, then `signoff run signoff/cocoon.toml`, its shift and BIST power variants, and the own checks on the final netlist, side by side (`SIGNOFF_JOBS`), each with a log in `build/signoff/logs`; `RECORD=--record` renews `runs/signoff.csv` |
| `make check-chains`, `make sim-scan` | chain count, groups and balance; a flush of every chain with the staggered group clocks (Icarus), with every SRAM array enable low on each shift edge |
| `make sim-capture-final`, `make latency-final` | scan load, one capture and unload on the final netlist, each bit against the capture the netlist gives from a parallel load (Icarus, `sim-capture-fault` must fail); trigger latency and dropped samples on the final netlist beside the RTL |
| `make views`, `make pinout`, `make handoff-tables` | hand-off views under `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode), each read back by its consumer; the pinout and the IR and hold tables of `doc/integration.rst` from the final database and sign-off output |
| `make check-hold-area`, `make xcheck`, `make bist-netlist` | hold-buffer area under 10%; no control output unknown after reset (Icarus, four-state); the BIST sessions on a netlist (Verilator) |
| `make formal` | the k-induction proof of the shift phase sequence |
| `make check-floorplan`, `make check-floorplan-pins-fault` | floorplan and scan targets on the placed database, every SRAM signal pin within 100 um of its cell; the fault case moves one driver away |
| `make check-sram-inputs` | no register with an asynchronous reset drives an SRAM input |
| `make bench-cases` | the bench's expected results from the reference model |

A run of `.ci/run` on a clean checkout of commit 34b844e, with an empty HOME,
passed all six steps on 4 threads at low priority beside a full build:
function 582 s, flow through global placement 552 s, early sign-off 80 s,
SRAM input check 19 s. Later commits change only records and documents.

`THREADS` (default 8) sets the thread count of every tool; results repeat
exactly only at a fixed count.

## Documents

- `doc/specification.rst`: function, formats, clocks, resets, memories, floorplan and power.
- `doc/interface.rst`: ports, the control ring and its register map, and the outcome wherever requests meet.
- `doc/integration.rst`: the pinout in bond order, supplies with IR and hold figures for both modes, clocks and resets, hand-off views, test-mode use and known limitations.
- `doc/design_review.rst`: the review's failing cases, their fixes and the tests that cover them.
- `doc/test_plan.rst`: the bench runs and what each checks.
