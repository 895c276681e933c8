First full sign-off: signoff_7
==============================

``make signoff THREADS=10 SIGNOFF_JOBS=5`` at commit f71f885, on the final
database of run route_7 written straight from the route
(``FINISH_INPUT=5_1_route``; the ECO stage was run beside it in a scratch build
and stopped on DRT-1010). GDS with seal ring and fill, 10 min. Results as far
as the run had reported when the session ended:

- Passed: lock, design, size, bench, placement, structure (7 items), coverage,
  equiv (6), grid (11, with the four feed points per supply), parasitics,
  corners, exceptions, constrained, sdc (31), macros, gatesim (16), mutants
  (28 of 30, 19 of 20). The routing check found no router violation; its one
  failed item was the stale pending row.
- Failed: slack (func setup -17.044 ns slow, -6.515 typical, -0.822 fast; hold
  -1.743 ns slow and -1.098 ns fast in func; capture input hold -1.886 ns),
  electrical (1,795 pins over the slew limit, 438 over capacitance, slow),
  clocks (port skew of SRAM capture registers; one clock pin at 157 ps),
  antenna (15 nets, ratio up to 303), crossings (617 unlisted crossings).
- Shift workload (``make signoff-shift``): power 43.9 mW, IR drop 0.146%
  (1.75 mV) on each supply, within the 1.6% limit.
- BIST workload: power failed because the bench's BIST run drives ring_clk at
  20 ns against the 100 ns that func signs off.
- Not reported: drc, lvs, rtl, power and ir of the functional workload, faults,
  goals, record.

The ECO on the same route read func setup +0.203 ns and hold -0.433 ns at the
slow corner with its own extraction, which disagrees with sign-off's -17 ns;
the cause is not yet found and the ECO figures are not used here.
