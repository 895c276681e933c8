Two engine bands
================

The trial placement (run place_3) missed setup by 1.078 ns and left 29,329
tracks of global-route overflow on the plan's five rows of three macros. Two
kinds of cause were read from that run. The worst paths were long logic inside
one cycle (the covariance count compare through a 32-bit sum, eight-lane sums
in the engines, and the SRAM grant that followed the BIST select
combinationally). The overflow sat in the 150 um engine channels, each of which
carried an engine and the capture logic of six macros.

Fixes
-----

* The covariance unit compares the count read from COV against 1023 directly.
* Each engine adds four lanes per quarter sum and registers it, then two
  quarters per partial sum. The extra stage adds one cycle to the trigger
  latency (25 cycles in the latency run).
* ``sram_wrap`` grants the functional port from its owner state alone.
* The template rows stand on the north and south core edges, facing two
  engine bands of about 540 um. H0, H1 and COEF (pins north) stand back to back
  with H2, H3 and COV (pins south) in the middle, which leaves a passage of
  about 800 um between the bands. The core is four macros wide and sized for
  52% from the measured cell area.
* The global router is kept off the pad ring and the strip outside it.

Results
-------

Run place_4 (commit 135efcd, ``make place``, 8 threads, slow corner, ideal
clocks, 5% derates, 0.25 ns setup uncertainty):

.. list-table::
   :header-rows: 1

   * - Figure
     - place_3 (rows of three)
     - place_4 (two bands)
   * - Setup WNS after global placement (ns)
     - -2.848
     - -0.131
   * - Setup WNS after repair (ns)
     - -1.088
     - -0.024
   * - Setup WNS / TNS after detailed placement (ns)
     - -1.078 / -7.048
     - +0.007 / 0.000
   * - Global-route overflow, ten rounds
     - 29,329
     - 500
   * - Utilization at the floorplan
     - 61.0%
     - 52.1%

The overflow left after ten rounds::

   Metal2          250186        113860           45.51%             0 /  3 / 34
   Metal3          647256        349083           53.93%             1 /  1 /  4
   Metal4          619242        192194           31.04%             1 /  6 / 407
   Metal5         1204574        402051           33.38%             2 /  1 / 22
   TopMetal1         126577         13795           10.90%             1 /  1 / 33
   Total          2918762       1075120           36.83%             5 / 12 / 500

It lies at the west and east ends of the middle rows, where vertical wires
between the bands pass beside the macros, and at the corner where COEF meets
the passage. The worst remaining path runs inside the coefficient update::

   Startpoint: u_core.u_coef_update.mu[0]$_DFFE_PN0P_
   Endpoint: u_core.u_coef_update.operand_d[3]$_DFF_P_
                                        0.007   slack (MET)

Not checked here: the clock tree, detailed routing and extracted timing.
