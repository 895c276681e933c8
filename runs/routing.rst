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
