First route
===========

Run route_5 routes the clock tree database of cts_5 (``make route``, commit
08879f6, 8 threads). Routing runs on Metal2 to TopMetal2 with the global-route
adjustments of ``set_routing``, and the router is kept off the band between
the die edge and the pad row.

Global route
------------

A diode stands beside each SRAM input and beside each gate that an SRAM
drives (3,236), because the SRAM abstracts state no antenna values. FastRoute
took 10 min 47 s for 30 rounds and left 102 tracks of overflow::

   Metal2          243791        120860           49.58%             0 /  2 /  8
   Metal3          632591        370940           58.64%             1 /  1 /  5
   Metal4          603023        220284           36.53%             1 /  3 / 45
   Metal5         1179217        455003           38.59%             2 /  1 / 25
   TopMetal1         123732         10555            8.53%             1 /  2 / 14
   TopMetal2          68964          6870            9.96%             1 /  1 /  5
   Total          2851318       1184512           41.54%             6 / 10 / 102

Antenna repair took the global route from 537 violations to one, with 744
jumpers and 535 further diodes. Fill cells (no decap) follow before detailed
routing, and the filled global route is saved as ``5_1_global_route.odb`` so
that detailed routing can be rerun alone.

Detailed route
--------------

Violations by iteration::

   48010 14905 14232 1435 466 331 291 274 263 247 113 100 91 91 46 45 45 116
   113 85 49 45 45 45 45 155 82 82 53 49 54 41 41 15 15 15 14 14 18 18 14 14
   13 13 13

The first five iterations took about 20 minutes and the later ones one to two
minutes each. The violations left are shorts and spacing faults on Metal2 and
Metal3 within 2 um of the pin edges of T4 to T7 (at their address pins, near
the middle of each macro) and of the MX history row (H0, H1, COEF), many of
them against the VDD rail of the first cell row. The router also warns
(DRT-0418) that 433 pins of the MX history row lie off the routing grid: their
edge sits at 0.34 um above a 0.42 um track, where the template rows' edges sit
at 0.24 um.

The run had not finished when the session's time ran out, so no routed
database, extracted timing, GDS or sign-off run exists yet. The next run should
place the MX history row 0.1 um higher so that its pins land on the grid, keep
a few microns of cell-free space in front of the dense address pins, and then
route; the timing ECO (``flow/eco.tcl``) follows it.

Pins on the tracks: route_6
---------------------------

Run route_6 (commit 310e1de, 8 threads) routes the tree of cts_6 on the
floorplan of place_6, which answers the two causes above:

- Each macro rises from its row boundary by the least amount that puts a
  Metal3 track through the middle of its pins (0.13 um inside the pin edge):
  T0 to T3 by 0.29 um, H0, H1 and COEF by 0.21 um, H2, H3 and COV by 0.29 um,
  T4 to T7 by 0.31 um. ``flow/floorplan.tcl`` stops on a macro off that grid
  (FLW-5), and ``scripts/check_floorplan.py`` checks it again.
- ``cut_rows -halo_width_y 4`` removes the cell row in front of each pin edge,
  and with it the rail and its via stacks up to the TopMetal1 straps. The pin
  fields keep at least 4 um free.

The router no longer warns of off-grid pins (no DRT-0418). The global route
left 86 tracks of overflow after 30 rounds (12 min 7 s). Violations by
iteration, capped at 40::

   45654 14650 13968 1289 348 204 173 145 139 133 29 25 24 24 12 10 10 5 5 5
   5 4 4 4 4 6 6 2 2 2 2 2 2 2 2 2 2 2 2 2 2

The first detailed route took about 45 minutes, against more than two hours
for route_5 without converging. The two violations left were one Metal4
spacing fault between a signal and the VDD pin of H1's back edge, in the 2 um
gap between the back-to-back middle rows. The antenna round that followed
(158 nets) then stopped the stage: ``[ERROR DRT-0352] Input route guides are
congested.``, and the stage had not yet saved the detailed route. The route
stage is now two stages (``global_route.tcl`` and ``detail_route.tcl``), the
detailed route is saved before the antenna round, and guides marked congested
are made again unmarked before each detailed route.

The trial sign-off on the earlier route (``runs/trial-signoff.rst``) then
showed that the pad rings were not on VDD and VSS, that pad ports were timed
from the wrong edge and that the routes around the macro rows carried far more
wire than placement had assumed. route_6 was stopped there.

Pad ring on the supplies: route_7
---------------------------------

Run route_7 (commits d1a8a5a to f71f885) starts again at the floorplan, with
the pad rings on VDD, VSS, IOVDD and IOVSS and the grid's straps from the core
ring to the pad ring, the pad-pin port budgets and the tree of cts_7.

The congestion estimate after detailed placement (clock nets still unbuilt,
up to 2,140 pins) stopped in FastRoute's rip-up rounds, on every try and with
three other seeds::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (273, 181) usage=65535 limit=3500
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (213, 233) usage=65535 limit=3100

It is only an estimate, so the stage now records the stop and goes on. The
global route after the tree, with every clock net built, ran its 30 rounds
without it: 124 tracks of overflow (13 min 25 s), antenna repair from 543
violations to none (799 jumpers, 594 diodes), then fill.

With global-route parasitics and both corners loaded, slow setup read
-14.131 ns. A repair on those parasitics (``GRT_REPAIR=1``) was tried:
``repair_design`` took 20 minutes (727 buffers in 454 nets, to -3.050 ns) and
setup repair 7 more (to -0.996 ns, 27 endpoints), since each change is routed
again incrementally; its hold repair then chased the event port's mixed
forwarded-clock latency (-4.300 ns on ``evt_data[1]``, 828 endpoints) and had
not ended after 15 minutes, so the run was stopped. The repair stays in the
script, off by default, with the event outputs kept out of its hold repair;
the route of record skips it and leaves slew, capacitance and setup to the
ECO on extracted parasitics.

Two passages through the middle rows: route_8
---------------------------------------------

Sign-off on route_7 (run signoff_7) read func setup at -17.044 ns at the slow
corner. The worst path ran through a NAND-type gate that drove 987 fF over
5.5 mm of wire to a single load 360 um away, on the other side of H1 and H3.
Its guides from the global route were already 5.5 mm long. Every net between
the two engine bands west of x = 1,950 um had to reach the single passage east
of H1/H3, and FastRoute took many of them around through whatever capacity was
left, down to the strip below the south macro row. Placement and its repair
saw only the 360 um Steiner estimate, so the nets were left on one- and
two-drive cells. Global-route parasitics did show the detours (-14.131 ns).

The fix is in the floorplan. H0/H2 stand on the west edge, COV/COEF on the
east edge, and H1/H3 halfway between them, which leaves two passages of
422 um (382 um between the halos) instead of one of 800 um. The north middle
macros now sit directly on the south ones. H0 on H2 is flush, because their
pin edges lie exactly 565 tracks apart, and COEF stands 0.1 um above COV. This
removes the 2 um gap where route_7 had its eight detailed-route violations.
`scripts/check_floorplan.py` now requires two passages of at least 350 um. A
copy of the facts with H1/H3 moved next to H0/H2 fails it
(`passage 1 between the bands -20.0 um wide`).

The repair on global-route parasitics is now on by default, without its hold
repair (see route_7).

============================  ==============  ==============
Figure                        route_7         route_8
============================  ==============  ==============
Global-route overflow         124             102
Total wire length             10.52 m         10.07 m
Slow setup, GR parasitics     -14.131 ns      -3.637 ns
after ``repair_design``       -3.050 ns       -1.408 ns (468 buffers in 314 nets)
after setup repair            -0.996 ns       -0.428 ns
Detailed-route violations     8 (40 iter.)    0
Antenna nets after the round  15              14
Extracted func setup, slow    -17.020 ns      -2.522 ns
============================  ==============  ==============

route_8 was run with 8 threads and took 37 minutes for the global route
with its repair and 62 minutes for the detailed route with one antenna round.
The extracted figures are the ECO stage's own reading, taken before its
repairs. It extracts with the kit's rules, scales capacitance by 1.12 as
sign-off does at the slow corner, and reads the SPEF back.

ECO stage fixes
---------------

The first ECO read func setup at +0.203 ns on route_7, where sign-off read
-17.044 ns on the same route. `extract_parasitics` only annotates the
database. Without `write_spef` and `read_spef` the timer saw no wire at all,
so `repair_design` found no slew or capacitance miss. The stage now reads
the SPEF back and reports -17.020 ns on route_7, within 24 ps of sign-off.

Its detailed route then stopped on `DRT-1010` (non-orthogonal wire) on nets
at SRAM and pad pins. In route_7's database these wires are orthogonal, as a
dump of net37288 shows: the pin-middle jog is two segments. The router merged
them into one segment when it read them back. Six rounds of removing the
named nets each found 250 to 300 new ones, so the stage now removes every
signal wire and routes again from the guides, followed by one antenna round.

The ECO on route_8: eco_8
-------------------------

The ECO stage ran on route_8 with 8 threads, in a scratch build. Its own
extraction read func setup at -2.522 ns and hold at -1.845 ns, and capture hold
at -5.061 ns, at the slow corner. `repair_design` found 149 slew, 200
capacitance and 41 fanout misses. It resized 65 cells and inserted 136 buffers
in 344 nets. Setup repair then reached -0.836 ns (estimated for the changed
nets), and hold repair inserted 75 buffers in func and 227 in capture. The
changed nets were rerouted globally (2,563 nets), and all 81,270 wires were
routed again from their guides. After 40 iterations one spacing fault was left
on TopMetal1 (nets _032384_ and _032407_ at 2,847 um, 1,870 um). The antenna
round took the antenna nets from 98 to 6. The stage took 75 minutes, most of
it in the detailed route.
