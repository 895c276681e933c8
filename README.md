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

The picture is the detailed route of run route_32 (`runs/routing.rst`), the
layout chain of sign-off run signoff_33, with the template
macros on the north and south core edges and the two engine bands between
them. In the middle, H0/H2 stand on the west edge, COV/COEF on the east edge
and H1/H3 halfway between, which leaves two passages between the bands; each
north middle macro stands 3 um above the one below it. The picture shows cells
and macros; the flow's picture draws no wires at chip scale.

**Release 1.3 is the layout of run signoff_33.** `make THREADS=14 gds` built
every stage from an empty build folder at commit 47eea0b, and `make
THREADS=14 SIGNOFF_JOBS=4 RECORD=--record signoff` at commit 17927d5, which
rebuilt no stage (no input of a flow stage differs between the two commits),
ended in SIGNOFF PASS in func, capture and shift, with the shift and BIST
power variants passing and `signoff/pending` empty (`runs/signoff.rst`). Of
the own steps, every one passed but `drc-windows`, whose corner window
reached beyond the die; commit 82e40c3 mended the window, and `make
drc-windows` at 82e40c3 on the same GDS passed. The release run, `signoff run
signoff/cocoon.toml --release` on that build after the main run, also ended
in SIGNOFF PASS (31 checks passed, record 23 of 23 figures equal to
`runs/signoff.csv`; frozen, rebuilt and levels not applicable).
`make views` wrote and read back every hand-off view of that run, and `make
pinout` and `make handoff-tables` wrote `doc/pinout.rst` and
`doc/handoff_figures.rst` from it.

The RTL is release 1.2's. The layout differs from release 1.2 (run signoff_32
at commit d6aa060, the previous release) in two places, where release 1.2's
GDS breaks the kit's rules: the core ring's sides are 14 um wide and 5 um
apart (TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um; release 1.2
has 15 um sides 3 um apart), with a TopMetal2 obstruction that keeps routed
wires 5.2 um from the inner sides; and each Activ and GatPoly fill cell ends
its GatPoly bar 0.25 um beyond its Activ block (GFil.j asks 0.18 um; release
1.2 ends it flush). Sign-off's drc check leaves the kit's maximal deck, which
holds the fill rules, out on this die, so `make drc-windows` runs the kit's
main deck (recommended rules on) and maximal deck on seven windows of the GDS
and measures TM2.bR over the whole die (see Use).

## RTL freeze

The RTL was frozen at commit 81bc6dc, with a die of 3.918 x 2.424 mm and a
core of 3.198 x 1.705 mm at 52.1% utilization (`scripts/check_floorplan.py`,
run place_5). Changes followed, each with a reason. Before release 1.0, the
ring's shadow registers and its transfer flag stopped taking the ring reset
(commit a6b6e23), so a `ring_rst_n` during a configuration transfer leaves the
core with exactly the old or the new configuration. After release 1.0, five
faults that legal input reaches were mended, each with a bench run or check
that fails on release 1.0's RTL (`runs/rtl-changes.rst`, section Repairs after
release 1.0; RTL as of commit a189bbd):

- a ring reset just after an update no longer drops the transfer's MEM
  operation or `bist_start` (bench run ring_reset_command);
- a port close after a reported match no longer cuts its refinement, and a
  BIST run waits for idle engines (refine_close);
- the missing vector of a cut frame is not taken as noise (noise_cut);
- the core, its SRAM enables and the FIFO read side assert their resets at a
  clk edge, so no reset switches an SRAM request, grant or address within a
  cycle (`make check-sram-inputs`, with its new rule for the registers that
  sample them).

After release 1.1, the ring counts the request toggle that a ring reset
returns to 0 as a pending transfer until the core's acknowledgment of it has
passed the ring's synchronizer, so nothing that the core copies or reads at a
take changes while it takes that toggle (commit 55ab245; `runs/rtl-changes.rst`,
section Repair after release 1.1). The bench's transfer probe fails every run
in which such a register changes during an open take; on release 1.1's ring it
counted 76 changes in ring_reset_cfg (`make ring-take-fault`). The status
snapshot after a ring reset now arrives two ring_clk edges later (interface,
section Access protocol).

## Targets and results

Unless a row says otherwise, figures come from sign-off run signoff_33
(release 1.3), the sign-off steps of `make THREADS=14 SIGNOFF_JOBS=4
RECORD=--record signoff` at commit 17927d5 on the chain route_32 and eco_42,
built from an empty build folder at commit 47eea0b (`runs/signoff.rst`,
`runs/routing.rst`).

| Target (the specification's) | Result | Run |
|---|---|---|
| Trigger latency at most 48 core cycles, uncontended | 24 cycles on the RTL and 24 on the final netlist | signoff_33 (bench and `latency-final`) |
| No dropped sample in the sustained workload | 0 dropped, RTL and final netlist | signoff_33 (bench and `latency-final`) |
| Setup clean at the slow corner, 117.5 MHz | met: func +0.114 ns (`u_ingress.read_binary[1]` into `g_mem[13].u_sram.a_din_q[18]`); capture +1.352 ns, capture recovery +0.148 ns, shift +1.612 ns; func typ/fast +1.401/+2.090 ns | signoff_33 |
| Hold clean at both corners, every mode | met: worst +0.108 ns (fast, func and capture), +0.114 ns in shift, +0.121 ns on outputs | signoff_33 |
| Slew, capacitance and fanout within limits | met: 0 pins over in 28 of 28 items | signoff_33 |
| Port registers within 1.2 ns of the mean (3% of capture's 40 ns) | met: capture 0.940 ns at the slow corner (0 over), func clk 0.038 ns, ring_clk 0.165 ns, shift 0.861 ns | signoff_33 |
| No routing overflow or violation | 0 tracks of overflow; 0 detailed-route violations after the route and each ECO session; 0 antenna nets | route_32, eco_42, signoff_33 |
| The kit's rules, main and maximal decks | sign-off's drc 3 of 3 (main deck and density on the whole die); `make drc-windows`: 0 markers of the main deck with its recommended rules and of the maximal deck in 7 windows, 0 TM2.bR pairs over the whole die | signoff_33, `make drc-windows` at 82e40c3 on its GDS |
| Die and core | die 3.920 x 2.424 mm (9,502,080 um2, the goal); core 52.1% at the floorplan, 58.0% after the tree, repairs and ECO in signoff_25 (not measured again) | signoff_33 (goals), signoff_25, `make check-floorplan` |
| Static IR at most 2% per rail at 1.25 times the power | met: at most 0.451% (BIST, VDD), see "Status" (all five pads per rail as feed points) | signoff_33 and its shift and BIST variants |
| Hold buffers under 10% of cell area | 2,158 hold buffers, 2.6% of the standard-cell area | signoff_33 (`check-hold-area`) |
| Eight scan chains balanced within 5% | checked by `make check-chains` (1,029 to 1,078 flops, 4.5% apart); every chain flushes and captures with the staggered clocks on the final netlist | signoff_33 (`check-chains`, `sim-scan-final`, `sim-capture-final`) |
| Bench catches 85% of mutants, 70% in control logic | 100% (30 of 30), 100% (20 of 20), with the probe runs as an extra bench; 93.3% and 95.0% by the design's own bench alone | signoff_33 |
| Coverage 90% of lines and branches | 99.0% of lines, 98.2% of branches | signoff_33 |
| Size about 32,000 cells | 59,670 logic cells at `MATCH_LANES` = 64, buffers and ties aside; 64,000 is the locked ceiling, not the plan | signoff_33 (size check) |

The specification planned about 32,000 cells; the locked 64,000 is a ceiling
(twice the plan), and the design measures 59,670 logic cells at
`MATCH_LANES` = 64, the planned value. The difference
lies in the SRAM wrappers, which register every macro pin and the read data
(2,566 flip-flops), the match engines, the whitening multipliers, and the
ring's shift path, shadows and the core's copy of the configuration, as the
specification's size section sets out. `MATCH_LANES` = 32 is not built.

Figures from the RTL rest on the kit's behavioural SRAM models. Timing figures
before routing use estimated wires, so they are estimates; figures at
sign-off use the kit's extraction rules, whose maximum and minimum RC are the
nominal capacitance times 1.12 and 0.88.

## Status

Run signoff_33 signed release 1.3 off. The flow took 2 hours 27 minutes from
the empty build folder to the GDS (`runs/routing.rst`). The global route's
setup session read -3.201 ns after its repair with both corners loaded
(route_31: -0.624 ns), where one a221oi_1 on the host-access path into SRAM
10's address drove 0.380 pF of wire to a single buffer; the extracted route
read -1.197 ns before the ECO. The ECO's final session met the setup margin
in its second round (+0.114 ns), and the slew stage put three repeaters beside
drivers with no larger drive and left no pin over a limit.

The worst func path runs from the ingress FIFO's read pointer into SRAM 13's
write data register, +0.114 ns at the slow corner; the margin is thin. The
capture port skew (0.940 ns against 1.2) is an ingress FIFO entry, late
against the mean. Capture recovery (+0.148 ns, `rst_n` into the ingress
`accepting` flop) is met with less margin than in release 1.2 (+0.319 ns).

The closure work that release 1.0 brought in, and that this chain keeps:

- The ECO routes only the nets of cells that it added, resized or moved; every
  other net keeps its wires. Extraction runs on a copy in a session of its
  own, since it rewrites the wires it reads.
- Every repair stage times setup at the slow corner and hold at the fast
  corner, with the clk and clk_div2 crossings in; the hold repairs load the
  slow corner as a setup guard (commit a768982).
- Estimates take layer values fitted to route_25's extraction
  (`runs/rc_fit.rst`), in place of the platform's capacitance times 1.5.
- Two final ECO sessions time the final wires: slew, capacitance and func and
  capture setup at the slow corner in rounds of fixes, routes and extraction,
  then hold at the fast corner in every mode.
- The global route's last pass takes the clock nets first, so clock
  trunks no longer go round the middle macro rows (signoff_26 had missed
  capture port skew by 0.282 ns that way; probes grt_29 to grt_31).
- The final session lists the delay cells on a path still under its setup
  margin, and the hold session takes the next smaller delay cell where the
  cell's fast-corner hold stays at 0.04 ns or more in every mode (commit
  7c91f63). In eco_42 no delay cell was offered.
- The slew stage (`flow/eco_slew.tcl`, since release 1.2) puts a repeater
  beside each driver that stays over a slew or capacitance limit on the final
  wires without a larger drive in its family; in eco_42 three buf_8.

IR drop at the typical corner, static, with every core supply pad as a feed
point (signoff_33 and its variants):

| Workload | Power | Worst drop | At 1.25 times the power (limit 2%) |
|---|---|---|---|
| Functional burst | 87.6 mW | 0.331% (3.97 mV, VDD) | 0.413% |
| Random-fill shift | 44.3 mW | 0.142% (1.70 mV, VDD) | 0.178% |
| BIST, all four sessions | 97.5 mW | 0.361% (4.33 mV, VDD) | 0.451% |

The BIST row covers the run of all four sessions; the heaviest session alone
was not measured (the integration notes estimate it at most about 3 mW above
the mean). The figures of the runs before, with what each tried and missed,
are in `runs/signoff.rst`.

## Release 1.3

Release 1.3 is the layout of run signoff_33: the GDS, the database and the
netlists that `make` builds with `THREADS=14` from an empty build folder at
commit 47eea0b, or at any later commit up to this one, since no input of a
flow stage has changed since. The pinout (`doc/pinout.rst`) and the IR and
hold tables (`doc/handoff_figures.rst`) are generated from that run's final
database and sign-off output, and `doc/integration.rst` carries them. No ECO
script or metal patch outside the flow serves this release.

Release 1.2 (run signoff_32 at commit d6aa060) is the previous release; its
GDS breaks the kit's TM2.bR at the core ring and GFil.j in every fill cell.
Release 1.1 (run signoff_30 at commit ee8bc11), release 1.0 (run signoff_28 at
commit 7c91f63) and the layout of run signoff_25 at commit 34b844e are
superseded.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in SystemVerilog
reader, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3,
and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the shift-phase proof, the bench with coverage and mutants under `signoff`, the flow through global placement, the early sign-off of the placed database and the SRAM input check |
| `make bench` | all bench runs on the RTL with Verilator: the functional runs, the reset sweeps (every reset in every core cycle of each transfer between clocks, and ring resets after a command), the port closes across a refinement, the cut frames and the probe runs (a stuck SRAM bit for BIST, the shift group enables edge by edge) |
| `make bench-probes`, `make ring-reset-fault`, `make ring-command-fault`, `make ring-take-fault`, `make host-template-fault`, `make bench-stuck-fault`, `make bench-shift-fault` | the probe runs alone, and each new bench check run on a faulty RTL copy, where it must fail (`ring-take-fault`: the ring transfer probe on release 1.1's ring; `host-template-fault`: the host case on a copy whose template writes lose their engine bit) |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make hold`, `make route`, `make final`, `make gds` | the flow stages, each saving a database under `build/cocoon/`: `4_1_cts` repairs setup and hold with the slow corner alone and `4_2_hold` hold with the fast corner alone; the global route is `5_1_global_route_setup` (slow corner: route, slew, capacitance, setup and hold repair) `5_1_global_route_fill` (fast-corner hold, the route of every net, antennas and fill) and `5_1_global_route` (every net routed again with the clock nets first, in a session of its own), and `5_1_route` the detailed route. Estimates take the layer values of `flow/layer_rc.tcl` (`make layer-rc`, fitted to a route's extraction). `make eco` runs the scripted ECO on the routed database in four sessions, `5_2_eco_slow` (slow-corner slew, capacitance, setup and hold on extracted wires, in func and capture), `5_2_eco` (fast-corner hold in every mode, then the route of the changed nets), `5_3_eco_final` (slew, capacitance, then func and capture setup at the slow corner on the final wires, in rounds of fixes, routes and extraction; it lists each delay cell on a path still under the margin with the slow gain of the next smaller cell) and `5_4_eco_hold` (those swaps where the cell's hold slack at the fast corner stays at 0.04 ns or more in every mode, then hold at the fast corner in every mode on the final wires, in the same rounds). Then `5_5_eco_slew` puts a repeater beside each driver that is still over a slew or capacitance limit on the final wires and has no larger drive, routes those nets, and stops unless no pin is left over a limit and setup meets the margin in every mode. Each route lays only the changed nets again; every other net keeps its wires. `6_final` is written from `5_5_eco_slew` |
| `flow/mode_report.tcl` | one stage's timing in every mode with one corner loaded (`MODE_STAGE`, `MODE_CORNER`), as sign-off times it |
| `make supply-sources` | the feed points of the drop analysis, for `[power] sources` in `signoff/cocoon.toml` |
| `make signoff` | everything to GDS, then `signoff run signoff/cocoon.toml`, its shift and BIST power variants, and the own checks on the final netlist, side by side (`SIGNOFF_JOBS`), each with a log in `build/signoff/logs`; `RECORD=--record` renews `runs/signoff.csv` |
| `make check-chains`, `make sim-scan` | chain count, groups and balance; a flush of every chain with the staggered group clocks (Icarus), with every SRAM array enable low on each shift edge |
| `make sim-capture-final`, `make latency-final` | scan load, one capture and unload on the final netlist, each bit against the capture the netlist gives from a parallel load (Icarus, `sim-capture-fault` must fail); trigger latency and dropped samples on the final netlist beside the RTL |
| `make views`, `make pinout`, `make handoff-tables` | hand-off views under `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode), each read back by its consumer; the pinout and the IR and hold tables of `doc/integration.rst` from the final database and sign-off output |
| `make drc-windows`, `make drc-windows-fault` | the kit's `run_drc.py` (main deck with its recommended rules, and the maximal deck with the fill rules, which sign-off leaves out on this die) on seven windows of the final GDS, each cut with a 15 um margin: the seal-ring corner, the core ring's sides at the south and north edges, two places of the core margin's fill, the east straps to the pads and the core centre; a marker fails the check unless it lies in the margin, touches the cut line, or is an off-grid point inside one of the kit's SRAMs or pad cells (each kind counted and printed). TM2.bR is also measured over the whole die from the rule's text, since the deck's own TM2.bR finds no pair of two wide lines. A step of `make signoff`; the fault case checks a window of planted GFil.j and TM2.bR faults and must fail with both rules named. Density needs the whole die and is left to sign-off. The windows cover 1.7% of the die: the maximal deck does not run on the whole die here |
| `make check-hold-area`, `make xcheck`, `make bist-netlist` | hold-buffer area under 10%; no control output unknown after reset (Icarus, four-state); the BIST sessions on a netlist (Verilator) |
| `make formal` | the k-induction proof of the shift phase sequence |
| `make check-floorplan`, `make check-floorplan-pins-fault` | floorplan and scan targets on the placed database, every SRAM signal pin within 100 um of its cell; the fault case moves one driver away |
| `make check-sram-inputs` | no register with an asynchronous reset drives an SRAM input, and no register that samples an SRAM request, grant, address or data has one in its cone that another reset clears asynchronously |
| `make bench-cases` | the bench's expected results from the reference model |

A run of `.ci/run` on a clean checkout of commit 3484312 (signoff_33's
records), with an empty HOME, passed all six steps on 3 threads at the lowest
priority, beside signoff_33's release run and `make views`: lint 1 s,
shift-phase proof 0 s, function 1,610 s, flow through global placement 569 s,
early sign-off 120 s, SRAM input check 15 s. Later commits change only
documents, records, the generated tables and the run named in their captions
(`HANDOFF_RUN` in `flow/views.mk`).

`THREADS` (default 8) sets the thread count of every tool; results repeat
exactly only at a fixed count.

## Documents

- `doc/specification.rst`: function, formats, clocks, resets, memories, floorplan and power.
- `doc/interface.rst`: ports, the control ring and its register map, and the outcome wherever requests meet.
- `doc/integration.rst`: the pinout in bond order, supplies with IR and hold figures for both modes, clocks and resets, hand-off views, test-mode use and known limitations.
- `doc/design_review.rst`: the review's failing cases, their fixes and the tests that cover them.
- `doc/test_plan.rst`: the bench runs and what each checks.
