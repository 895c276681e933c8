Trial sign-off on the first routed database
===========================================

Run trial_6 takes the global route of run route_5 (``5_1_global_route.odb``,
commit 08879f6) through a detailed route capped at 24 iterations (6 threads,
45 violations and 144 antenna nets left), ``flow/finish.tcl`` and the GDS
steps, and runs ``signoff run`` on it with every check (5 cores) under a
scratch configuration that names those files. It was run to find what the
sign-off command needs from the flow before the first full run, not as a
sign-off of this database. Its findings and the fixes they led to:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - What the command reported
     - Cause and fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - ``yosys exited with 1: ... ERROR: Cannot add cell
       `\clock_balance40007' because a signal with the same name was
       already created``
     - ``insert_buffer`` numbers its buffer and its net from one counter,
       and the tree stage names its own buffers and their nets alike. The
       final stage now renames each net that shares an instance's name (45
       nets on this database); sign-off's netlist is written from the
       database, so the rename comes before ``6_final.odb``.
   * - parasitics
     - 44 of 82,719 loaded nets have no or partial parasitics:
       ``event_delay41082``, ``sram_clock_11`` and 39 more
     - The same name clash: these are the nets named like their buffers.
   * - grid
     - ``fed/VDD: has no block pin (define_pdn_grid -pins) and no
       power.sources`` (and VSS)
     - The pad rings were nets of their own
       (``IO_CORNER_NORTH_WEST_INST.vdd_RING``): the floorplan set the
       global connection rules after ``connect_by_abutment``, so the
       supply pads were not on VDD and VSS and the grid's ring reached
       none of them. The rules now come first, the grid joins the pad
       rings by straps on TopMetal2 at the east and west rows, and
       ``flow/supply_sources.tcl`` gives sign-off the strap nearest each
       core supply pad as its feed point.
   * - sdc
     - ``input_delay/capture: ring_clk, ring_cs, ring_di and 26 more:
       [3.982, 19.98] ns against the pin edge``
     - Sign-off judges pad ports against the clock's edge at its pad. The
       budgets counted from the mean arrival at the registers
       (``at_mean_arrival``); they now count from the clock pad, and the
       tree stage and the fast-corner hold stage repair the input hold
       that this exposes (capture hold -0.592 ns fast before repair).
   * - slack, electrical
     - func setup -13.097 ns at the slow corner, 1,710 pins over the slew
       limit; a ``buf_2`` driving 1.9 pF
     - The routes of nets between the host access unit and the SRAMs, and
       of SRAM outputs into the engines, run around the macro rows, far
       beyond the Steiner estimate at placement. With global-route
       parasitics the same database read -7.557 ns. The global route stage
       now repairs slew, capacitance and timing on its own parasitics, and
       the ECO repairs slew and capacitance on the extracted wires.
   * - clocks
     - ``port_skew/capture/slow/clk: 2.8335 ns (at most 1.2),
       u_core.u_clock_reset.u_shift_phase.phase_q[1]$_DFF_PN0_/CLK at
       1.149, mean 3.982``
     - The shift phase counter is clocked at the root on purpose, ahead of
       the group gates that it enables; it is listed under
       ``[[timing.offset]]`` with that reason. The other port registers
       over the bar belong to this database's tree.
   * - antenna
     - 144 nets break an antenna rule, on Metal5 at ratios up to 1,200
     - The trial route stopped before the antenna round of the route stage.
       The route stage now saves the detailed route before that round.

Passed on this database: lock, design, size, placement, bench (13 runs),
coverage, corners, macros, exceptions and constrained. The DRC and LVS decks,
mutants and faults had not reported when the findings above were acted on.
The full run on the routed database of this flow is in
``runs/routing.rst``.
