=============================
Cocoon-SSP integration notes
=============================

Cocoon-SSP is a 3.918 x 2.424 mm die in IHP SG13G2 with 71 pads, a seal ring and
fill. The core runs from a 1.2 V supply and the pads from 3.3 V. It takes
samples from the headstage's converters on the south edge and drives the event
port and the stimulation triggers on the same edge, in the previous part's
order, so the board keeps its pinout. Port timing and the register map are in
the `interface <interface.rst>`_, and the function in the
`specification <specification.rst>`_.

Release 1.3 is the layout of run signoff_33, built from an empty build folder
at commit 47eea0b and signed off at commit 17927d5, which ended in SIGNOFF
PASS in every mode. The figures in these notes come from that run unless a
sentence names another, and the outcomes that the interface and the
specification describe are those of release 1.3.


Hand-off views
==============

``make views`` writes the views below into ``build/views`` from the final
database, and reads each one back with the tool that will consume it. The
target fails if a view cannot be written or read. ``VIEWS_FROM`` names the
folder of another build's final database, so that you can make views of it
without rebuilding it. On the database of run signoff_33 the target wrote and
read back every view in 7 min 26 s with three threads, beside that run's
release run.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - File
     - Contents
     - Read back by
   * - ``cocoon.gds``
     - The final layout with seal ring and fill, copied from the flow's GDS
     - byte comparison with its source
   * - ``cocoon.lef``
     - Abstract: the die outline, every pin on its bond pad (TopMetal2,
       70 x 70 um) and every routing layer blocked over the die
     - OpenROAD, with the kit's technology LEF
   * - ``cocoon_slow.lib``, ``cocoon_typ.lib``, ``cocoon_fast.lib``
     - Timing models of the ports in func mode, each written by its own
       OpenROAD session on its own extracted wires
     - OpenROAD, pins matched to the abstract, clock insertion delays
       falling from slow to fast
   * - ``cocoon.v``
     - Netlist without fill, pad spacers and bond pads
     - Icarus, elaborated with the kit's cell, pad and SRAM models
   * - ``cocoon.pg.v``
     - The same netlist with the supply pins of every cell
     - Yosys, with the same cell count as ``cocoon.v`` (90,515 in run signoff_33)
   * - ``cocoon_slow.spef``, ``cocoon_fast.spef``
     - Parasitics extracted from the final routing
     - OpenSTA on ``cocoon.v``, every net with a routed wire annotated
   * - ``cocoon_func.sdc``, ``cocoon_capture.sdc``, ``cocoon_shift.sdc``
     - The constraints of each mode with every object resolved and the clocks
       propagated, so that they need no other file
     - OpenSTA at the slow corner, with the same worst slack in every path
       group as the source constraints

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Corner
     - Cells and pads
     - Wires
   * - slow
     - 1.08 V, 125 C, pads at 3.0 V
     - capacitance of the kit's extraction rules times 1.12
   * - typ
     - 1.20 V, 25 C, pads at 3.3 V
     - nominal capacitance
   * - fast
     - 1.32 V, -40 C, pads at 3.6 V (SRAMs at -55 C)
     - capacitance times 0.88

The models, the parasitics and the constraints give the timing that sign-off
reads. On the views of run signoff_33 the read-back timed func at the slow
corner with a worst setup slack of +0.114 ns (``g_mem[13].u_sram.a_din_q[18]``),
capture +0.148 ns (recovery, ``u_ingress.accepting``) and shift +1.612 ns, on
the endpoints and with the slacks that its sign-off reports. The models show each clocked input's setup
and hold and each clock's insertion delay. Time the
outputs from the netlist, the parasitics and the constraints, as described
under Known limitations. ``make views-fault`` cuts a copy of the abstract and
one of the fast parasitics to half their length and checks that the read-back
rejects both.


Pinout
======

The table below lists every pad in bond order. Pad 1 is at the west end of the
south edge, and the numbers run counterclockwise as seen from above: the south
edge from west to east, the east edge from south to north, the north edge from
east to west and the west edge from north to south. Coordinates are in um from
the lower left corner of the die. The order of the signal pads on the south
edge is the previous part's and is fixed. ``make pinout`` writes the table from
the final database with ``scripts/pinout.py``.

.. include:: pinout.rst

That is 55 signal pads and 16 supply pads (five VDD, five VSS, three IOVDD and
three IOVSS). Every output pad is a 16 mA cell.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Rail
     - Nominal
     - Notes
   * - VDD, VSS
     - 1.2 V
     - Core and SRAMs. Timing is signed off from 1.08 V to 1.32 V.
   * - IOVDD, IOVSS
     - 3.3 V
     - Pad ring. Every signal pad switches at IOVDD levels.

The core supply enters on the north, east and west edges. The south edge
carries only the IO supply pairs next to the fast ports. The core supply pads
on the east and west edges stand toward the south corners, because the sample
and event logic lies farthest from the supply. The north pads join the
grid's ring by straps of their own, so the drop analysis feeds each core rail
at all five of its pads, and the per-pad currents under Power, IR drop and
hold share the current among them. The drop analysis covers the core rails
only, and the pad cells' own power is reported without a split
between the rails.


Clocks
======

The board provides three clocks in the application. All three must run before
any reset is released, because every reset is released through a synchronizer
clocked in its own domain. Every clock was timed with a 50% duty cycle and an
edge of 1.0 ns at the pad.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Frequency
     - Duty cycle
     - Requirement
   * - clk
     - 117.5 MHz
     - 50%
     - Core clock. The event port runs at half this rate.
   * - smp_clk
     - 7.68 MHz
     - 50%
     - Forwarded with the samples, one word per cycle. The chip captures on
       the falling edge, 65.1 ns after the rising edge, and the data may
       change until 55 ns after the rising edge, so the duty cycle sets the
       margin of the capture. It may pause between words, and it may stop
       while smp_rst_n is low.
   * - ring_clk
     - 10 MHz
     - 50%
     - Must run continuously, also between accesses. The configuration
       transfer and the status snapshot complete on it after ``ring_cs`` has
       fallen.

``evt_clk`` is an output. The chip divides clk by two and forwards the divided
clock as ``evt_clk`` through an output pad of the same kind as the data, and
``evt_valid``, ``evt_data`` and ``trig`` change on the same divided clock. At the
pads the data therefore changes shortly after a rising edge of ``evt_clk``, and
you sample it on the next rising edge, 17.02 ns later. The chip leaves 7.5 ns of
setup and 0 ns of hold at the board, driving a load of up to 5 pF. The worst
output slack against that budget is given under Power, IR drop and hold.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 38 34

   * - Reset
     - Minimum low
     - Clears
     - Keeps
   * - rst_n
     - 400 ns
     - Core, event port and both sides of the sample FIFO. After release the
       covariance array and counts are cleared by the 512-cycle sweep, and the
       configuration is transferred again from the ring.
     - Ring and its configuration, coefficients, templates and history. A
       ring access during the reset is dropped and sets ``update_lost``.
   * - smp_rst_n
     - 261 ns
     - Sample capture and both sides of the sample FIFO. A partial vector is
       discarded. Use it when the converter side restarts.
     - Configuration, status, covariance, coefficients and templates. Events
       already queued still leave.
   * - ring_rst_n
     - 200 ns
     - Ring shadow, segment insertion bits and segments. The path is 218
       bits long again.
     - The core's configuration, so the core keeps running.

All three resets are asynchronous inputs and may overlap. The core acts on
rst_n at the second clk edge after it falls, or once clk runs if it is stopped.
The minimum lengths
and the full effect of each reset are derived in the specification, section
Resets. At power-up hold all three low for their minimum lengths with the
clocks running. Tie ``test_mode`` and ``scan_en`` low in the application.
``scan_in`` may be tied low, and ``scan_out`` is driven low outside test mode.


Board loads
===========

Every output was timed into 5 pF at the pad (``set_load 5.0``), and every input
with a 1.0 ns transition (``set_input_transition 1.0``). A board load above 5 pF
or slower input edges are outside what was signed off. The output pads drive
the 5 pF within their Liberty tables, although the kit's capacitance limit
for these pads lies below 5 pF.


Memory contents
===============

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - SRAM
     - At power-up
     - After a core reset
     - After BIST of the macro
   * - T0 to T7
     - undefined
     - kept
     - lost
   * - H0 to H3
     - undefined
     - kept, never read
     - lost, never read
   * - COV
     - cleared by the sweep
     - cleared by the sweep
     - lost
   * - COEF
     - undefined
     - kept
     - lost

The history needs no loading. After every restart of the sample port the chip
reads only frames written since the restart. The covariance is cleared only by
the sweep after a core reset. After BIST of COV you must clear it yourself, with
eight broadcast writes of 0 (one for each covariance word of every group), or
by a core reset.


Before you set run
==================

The chip detects nothing until the host has loaded it. After power-up, and
after every BIST run, load the following before you write ``run`` = 1:

#. The coefficients of all 64 groups in COEF. Four broadcast writes load one
   starting matrix into every group, for example 256 on the diagonal, which
   gives ``y = x`` for a sample noise of 8 LSB.
#. The four templates of every group that you use, in T0 to T7. One template
   set for all groups takes 128 broadcast writes (16 words in each of eight
   macros).
#. The configuration: ``thr``, ``refractory``, a non-zero ``accept``, ``mu_k``,
   ``update_en``, ``refine_en`` and the trigger map.

Run BIST before loading, because it destroys the contents of every macro it
tests. An access with MEM open lasts 303 ring_clk cycles (30.3 us) with its
idle edges, and every write takes two accesses because the access after it must
wait for ``mem_busy`` to clear. A full individual load of COEF therefore takes
about 16 ms and of all eight template macros about 248 ms. With broadcast
writes, one starting matrix and one template set take about 8 ms.

When you set ``run`` = 1, the sample port opens once ``cfg_valid`` and
``sweep_done`` are 1 and no BIST run is busy, and STATUS then shows
``port_open``. The first frame starts at the next ``smp_frame``.


Scan test
=========

The chip has eight scan chains in four shift groups, two chains to a group
(chains 2k and 2k+1 in group k). The groups, their units and the chain lengths
are given in the specification, section Clocks, and the modes in section Modes
and case analysis. The longest chain holds 1,065 flops, so a full load or
unload takes 1,065 cycles of the group clocks, 42.6 us.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 16 48

   * - Mode
     - test_mode
     - scan_en
     - clk
     - Tester timing
   * - capture
     - 1
     - 0
     - 25 MHz (40 ns)
     - Every input other than clk changes 0 to 16 ns after the rising edge of
       clk at its pad, and every output is sampled 16 ns before the next one.
       The resets are timed inputs, because test mode bypasses their
       synchronizers.
   * - shift
     - 1
     - 1
     - 100 MHz (10 ns)
     - Group k shifts on the rising clk edge of pad cycle k mod 4, so each
       group runs at 25 MHz and the groups are 10 ns apart. ``scan_in[2k]``
       and ``scan_in[2k+1]`` change 0 to 16 ns after group k's edge at the clk
       pad, and ``scan_out[2k]`` and ``scan_out[2k+1]`` are sampled 16 ns
       before group k's next edge.

Chain 6 begins with the sample FIFO's falling-edge flops, so ``scan_in[6]`` is
timed from the falling edge of group 3's clock. While it shifts, the tester
holds the three resets high and ``smp_frame``, ``smp_valid``, ``smp_data``,
``ring_cs`` and ``ring_di`` at 0. The phase counter stays at 0 while scan_en is
0, so every shift burst starts with group 0. Around the capture pulse the
tester holds every ``scan_in`` low with scan_en, as the netlist capture
simulation does; the capture constraints state this, since no flop takes its
scan input then. In capture, the sample, ring and
event-port domains run on a group clock through the test muxes, and
``evt_clk`` forwards group 3's clock. Shift neither writes the SRAMs nor draws
SRAM power, but the arrays do not survive a scan session. Reset the chip and
load every array again after one.


Memory self-test
================

Each SRAM has a March controller, and the controllers run in four fixed
sessions. You choose the controllers through the ring, and a session with no
enabled controller is skipped. The controller of memory number n sits in
segment ``Bn``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 24 38

   * - Session
     - SRAMs
     - Segments
     - Length at 117.5 MHz
   * - S0
     - T0 to T3
     - B0 to B3
     - 10,240 cycles (87 us)
   * - S1
     - T4 to T7
     - B4 to B7
     - 10,240 cycles (87 us)
   * - S2
     - H0 to H3
     - B8 to B11
     - 5,120 cycles (44 us)
   * - S3
     - COV, COEF
     - B12, B13
     - 10,240 cycles (87 us)

To run one session, for example S0 alone, proceed as follows. Every access
carries the whole configuration, and the protocol is given in the interface,
sections Control ring and BIST control.

#. In one access write ``SIB_B0`` to ``SIB_B3`` = 1. The segments enter the
   path from the next access, which is then 16 bits longer.
#. In the next access write ``enable`` = 1 in B0 to B3.
#. In the next access write ``bist_start`` = 1 and ``run`` = 0, and in the
   access after it ``bist_start`` = 0.
#. Poll STATUS until ``bist_done`` is 1. ``bist_fail`` is 1 if any controller
   failed, and the ``done`` and ``fail`` bits of each ``Bn`` name the macro.
   They hold the result of that controller's own last run, so a controller
   that this run did not enable still shows its earlier result, and an
   enabled one shows its earlier result until its session starts.

The sample port closes for the run. It would open again after the run if
``run`` were 1, so keep ``run`` at 0 until you have loaded the tested macros
again as described under Before you set run, and clear COV if it was tested.
All fourteen controllers take 35,873 core cycles (305 us) with the idle cycles
around each session.


Power, IR drop and hold
=======================

The tables below are generated by ``scripts/handoff_tables.py`` (``make
handoff-tables``) from the sign-off output of run signoff_33 at commit 17927d5,
and are renewed from the output of each later run of record. Power is read at
the typical corner from the activity of three workloads. The functional burst
runs every group at its minimum refractory period with updates running. The
shift workload shifts random data through every chain with the staggered group
clocks. The BIST workload covers the run of all four sessions. Static drop is
linear in current, so the drop at 1.25 times the power is the measured drop
times 1.25, and the limit is 2% per rail there.

.. include:: handoff_figures.rst

In run signoff_33 every workload stays below a quarter of the drop limit at
1.25 times its power. Hold is met in every mode and at every corner: the worst
register hold slack is +0.108 ns at the fast corner in func and capture
(+0.114 ns in shift), and the worst output hold slack +0.121 ns
(``evt_data[0]`` at the fast corner in func). The hold buffers take 2.6% of
the standard-cell area against a limit of 10%.


Known limitations
=================

- Func setup at the slow corner is met with +0.114 ns, a thin margin, from
  the ingress FIFO's read pointer into SRAM 13's write data register
  (``u_ingress.read_binary[1]`` into ``g_mem[13].u_sram.a_din_q[18]``); the
  typical and fast corners have +1.401 and +2.090 ns. Capture recovery is met
  with +0.148 ns (``rst_n`` into ``u_ingress.accepting``). Every pin meets its
  slew and capacitance limits, and in capture the port registers stand within
  0.940 ns of their mean against 1.2 ns.
- The BIST workload's power is the mean over the run of all four sessions,
  and the heaviest session was not measured alone. S0 and S1 run four macros
  at once against a mean of 2.9 over the run, so scaling the SRAMs' 7.6 mW
  share of the run by 4 / 2.9 puts the heaviest session at most about 3 mW
  above the table (an estimate), far from the drop limit.
- Power comes from activity without cell delays, so glitch power is left out.
  The drop analysis covers the core rails and leaves out the pads' own current.
- The trigger latency is 24 cycles against 48 on the RTL and on the final
  netlist (``make latency-final``), which runs without gate or wire delays.
- The timing models carry no clock-to-output arc. The installed OpenROAD writes
  none for a registered output, and the event port is launched by the divided
  clock inside the chip, which a model of the ports cannot name. ``ring_do``,
  ``evt_clk``, ``evt_valid``, ``evt_data``, ``trig`` and ``scan_out`` are
  therefore timed from ``cocoon.v`` with the parasitics and the constraints,
  as sign-off times them.
- The 55 nets between a port and its pad cell have no parasitics, because the
  bond pad joins the two without a routed wire, and the 529 dummy loads of the
  clock tree (run signoff_33) have open outputs. The parasitics read-back
  accepts these two kinds and no other unannotated net.
