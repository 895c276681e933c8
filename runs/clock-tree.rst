Clock tree
==========

Run cts_5 builds the tree on the stitched scan database of place_5 (commit
9bd1a4f, ``flow/cts.tcl``, 8 threads, 470 s). The tree builder balances each
group gate's branch alone, so the stage adds buffers ahead of the early gates
until the four branches' mean arrivals at the slow corner lie within 0.06 ns.
Each SRAM then gets its own buffer on the branch net whose arrival is closest
to 0.5 ns ahead of its group's registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Slow mean / skew (ns)
     - Fast mean / skew (ns)
     - SRAM lead, slow (ns)
   * - 0
     - 2,129
     - 3.686 / 0.420
     - 1.657 / 0.244
     - 0.42 to 0.52
   * - 1
     - 2,069
     - 3.728 / 0.374
     - 1.682 / 0.232
     - 0.35 to 0.67
   * - 2
     - 2,086
     - 3.624 / 0.267
     - 1.682 / 0.145
     - 0.43
   * - 3
     - 1,142 on the root branch
     - 3.665 / 0.287
     - 1.596 / 0.198
     - 0.31 to 0.61

The flow session loads both corners, and its report (setup -2.664 ns, hold
-4.863 ns) mixes the slow and fast latencies of the divided and forwarded
clocks. Each mode was therefore timed again with one corner loaded, as
sign-off does, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - -0.238
     - +0.143
     - +0.023
     - +0.012
   * - capture
     - -0.057
     - +1.559
     - +0.023
     - +0.012
   * - shift
     - +5.387
     - +5.389
     - +0.323
     - +0.035

The func miss is the path from the event FIFO's pointers (clk) into the event
data registers on clk_div2, which the flow session sees 2.5 ns worse and so
cannot repair. Outside it the worst func path has +0.01 ns. The capture miss is
the sample inputs into the FIFO's falling-edge flops, which have 4 ns from the
tester's 16 ns input delay to the falling edge at 20 ns. Both are left to the
ECO on the routed database.

The first one-corner run failed in func by 2.66 ns on scan_in[6], whose chain
starts on the FIFO's falling-edge flops on smp_clk; that input now follows the
falling edge of smp_clk. In shift the D pins of the scan flops are cut, because
scan_en selects SCD, which removed a 4.2 ns miss from the FIFO into group 0.

Hold buffers: 1,151 (18,795 um², 1.5% of 1,254,563 um² of cells), of which the
shift and capture repairs added about 250.

Run cts_6: the divider, the pad receivers and a fast-corner hold stage
----------------------------------------------------------------------

Run cts_6 (commit 310e1de, 8 threads, 474 s for the tree and 80 s for the hold
stage) builds the tree on place_6, the floorplan with the SRAM pins on the
Metal3 tracks (``runs/routing.rst``). Timed one corner at a time with
``flow/mode_report.tcl`` on the tree as cts_5 built it, func setup was
-1.690 ns and capture setup -0.863 ns:

- func, slow: ``read_ptr_q[1]`` (clk_div2) to ``event_count[15]`` (clk).
  The clock report shows the divider's flop on a leaf of group 3 at 3.932 ns;
  its clock-to-output (0.403 ns), the divider buffer (0.245 ns), the event mux
  (0.514 ns) and the event tree (0.568 ns) put the clk_div2 registers at
  5.662 ns, 1.7 ns after the core registers (3.580 ns at the endpoint). Every
  crossing between the two clocks lost that skew: setup one way, and hold the
  other, where the fast-corner repair found -0.456 ns.
- capture, slow: ``smp_valid`` to the FIFO's falling-edge flops. The pad's
  receiver drove 0.456 pF to a single inverter 2.8 mm away, with a 0.8 ns
  slew into it (1.613 ns in the pad and 1.338 ns in the inverter), against
  4 ns from the tester's 16 ns input delay to the falling edge at 20 ns.

Fixes in ``flow/cts.tcl``:

- The divider's clock pin gets its own buffer, fed from the group 3 net whose
  arrival brings the clk_div2 registers nearest the group mean. The stage
  measures 1.733 ns from the divider's clock pin to the 19 clk_div2 registers
  and clocks the divider at 2.963 ns: the registers now sit at 4.694 ns against
  the group mean of 3.960 ns (0.73 ns late instead of 1.70 ns). Group 3's
  reported skew (1.058 ns) now includes the divider itself.
- Each input pad whose loads stand more than 400 um away gets a buf_16 at the
  core edge in front of it: 21 pads.
- The clk and clk_div2 crossings stay out of the two-corner repair, and the new
  stage ``flow/hold.tcl`` (4_2_hold) repairs hold in the flow, shift and
  capture constraints with the fast corner alone: 791 hold buffers after the
  tree, 844 after the stage (1.0% of cell area).

Timed again one corner at a time on 4_2_hold, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Hold fast (ns)
   * - func
     - -0.029 (was -1.690)
     - +0.051
   * - capture
     - -0.005 (was -0.863)
     - +0.051
   * - shift
     - +1.461
     - +0.051
