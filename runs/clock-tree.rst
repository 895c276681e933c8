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
