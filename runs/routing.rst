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
