=====================
Cocoon-SSP test plan
=====================

The top-level testbench ``tb/cocoon_tb.sv`` drives the pads of ``cocoon`` as the
headstage and the host would and checks what leaves the event port and the
ring. It never looks inside the design, except through the probes described
under `Probe runs`_ and the configuration probe of the `Reset sweeps`_. A
Python reference model,
``model/cocoon_model.py``, computes the expected results from the
`specification <specification.rst>`_ and the `interface <interface.rst>`_, and
``model/make_cases.py`` writes one folder per run into ``tests/cases``. The
bench reads these files and needs nothing else, so you can run it on the RTL and
on every netlist.


Testbench
=========

The bench consists of four parts that run side by side.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Function
   * - Clocks and resets
     - clk at the period given by ``+period_ns`` (8.51 ns), smp_clk at 130.2 ns
       and ring_clk at 100 ns. All three resets fall 0.5 ns after the start,
       before the first clock edge, and are held low for 1 us. They start high
       because a flop with an asynchronous reset sees only the falling edge in
       simulation, and a flop whose clock stops in reset would otherwise keep
       its random start state. In the shift run clk runs at 10 ns, and for
       two short bursts of the resets_fifo run smp_clk runs at 4 ns. One core
       reset of resets_fifo is taken with clk held low from before its
       assertion until after its release, as at power-up.
   * - Sample stream
     - Sends frames of 256 words, each 20 ns after the rising smp_clk edge
       unless the case sets another offset. Every word is noise from a 32-bit
       xorshift generator, scaled per group, plus the spike waveform that the
       case places on that group's four channels.
   * - Host
     - Works through the case's operation list. Ring accesses follow the
       interface exactly: capture, ``L`` shift edges, update, with STATUS
       shifted out before ``op`` goes in. An operation is withdrawn and the
       access repeated when the STATUS of that access shows ``mem_busy``, and a
       read result is taken only from an access whose STATUS shows
       ``mem_busy`` = 0.
   * - Event monitor
     - Samples ``evt_valid``, ``evt_data`` and ``trig`` at each falling edge of
       ``evt_clk``, mid-way between the launching edges, because the RTL has no
       output delay. Every event must match the next expected code and trigger
       set, appear after the pad showed its snippet's last word and within a
       cycle limit of it, and ``trig`` must be 0 without an event.

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends it with
``BENCH FAIL`` when it takes more than twice the simulated time that the case
allows for.


Cases and the model
===================

The model follows the vectors of every group frame by frame: whitening with
rounding and saturation, crossings with the refractory rule and the 8-frame
pre-window, snippets, SAD against four templates with the lowest index winning
a tie, the accept threshold, sign-LMS refinement, noise selection of vector
``t-8``, covariance accumulation, the coefficient update with its clamps and
the trigger map. Memories are kept as images in the layouts of the
specification, so a read through the ring is checked word for word. The one
exception is a history word of which one half has not been written since
power-up. That half holds whatever the SRAM held, so only the written half is
compared.

The generator describes each run as host operations and as timed actions on
the model (a configuration transfer, a write, a reset, a port that opens). Each
action has a window of time, from the earliest to the latest moment at which the
chip may act on it. The generator runs the model with every action at the start
of its window, at its end and in its middle, and with every choice that the
interface leaves to the implementation:

* the number of vectors after an update before ``W'`` is used (1 to 3)
* whether a crossing that is not taken also keeps vectors out of the covariance
* whether the refractory count survives a restart
* whether a host write to a template chunk near its refinement lands before the
  refinement reads the chunk again (the write is refined by one step) or after
  it (the write-back is cancelled)

A check is written only when all these runs agree. Where the interface states
that an order is free, or a reset may meet an operation in flight, a read may
accept the two outcomes that the runs give, and an event may carry the trigger
set of the old or the new configuration. The requirements of a case (for
example, that a spike one below the threshold gives no event) are checked on the
model before the files are written.

You regenerate the cases with ``make bench-cases``. Every generated file says
that it is generated and by what.


Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - Plusargs
     - What it checks
   * - workload
     - ``+test=workload``
     - Every group crosses at frame 8 and at frame 48, the refractory limit
       of 40 frames, with refinement on. Counts are preloaded so that the
       update of each group runs in the gap between the two bursts. Each
       trigger compares four code bits in the first burst and the other four
       in the second, so events of both engines decide every bit of every
       unit, mask and code. The run then checks refractory values below and
       above 40, the exact threshold (70 gives an event, 69 does not), the
       accept threshold at the exact SAD of two snippets, a held group, a
       disabled trigger, and reads back refined templates of both engines
       (group 63 on T4 to T7 among them), updated coefficients, counts and
       history. It prints ``dropped_samples`` and the window of the burst for
       power.
   * - latency
     - ``+test=latency``
     - Two uncontended snippets whose last word is driven 0 ns and 55 ns after
       the rising smp_clk edge, and prints the larger count as
       ``trigger_latency_cycles``. Templates 1 and 2 are equal, so the second
       event checks that the lowest index wins a tie. The accept value is
       above every possible SAD, so a snippet scheduled for a group without a
       crossing would show as an extra event.
   * - host
     - ``+test=host``
     - Loads coefficients and templates through the ring and reads them back,
       reads back the configuration, loads a held group's template by single
       writes, and writes a template word 0 to 44 cycles after the last words
       of twelve snippets on engine 0 (into T0) and six on engine 1 (into
       T7), across the window of their refinements; two of engine 1's writes
       (chunk 0 of group 40, chunk 3 of group 57) land after its accept and
       before that chunk's write-back. One more write goes into engine 1's T4
       at the word of engine 0's refinement of group 27 (the same group index,
       template and chunk) while engine 0 refines it. The words read back must
       hold the host's data, refined by one step where the write landed before
       the refinement read the chunk again, and the other chunks must be
       refined; group 27's chunk 0 in engine 0's macros must be refined.
       ``refine_cancel`` must be 0 before these writes, 1 after them, and 0
       again after ``clear_flags``.
   * - update
     - ``+test=update``
     - Noise four times too large with k = 2 and k = 9, with counts preloaded
       so that each update runs within a few frames. At k = 2 every element of
       ``D`` clamps and ``W`` shrinks by one eighth twice in a row, a silent
       group with large coefficients of both signs saturates at 2047 and
       -2047, and ``clamp`` is set.
       At k = 9 nothing clamps. A held group keeps its coefficients and count.
       A spike with large onset frames shows that only vectors outside every
       window reach the covariance, and a group firing every 40 frames reaches
       its update from the eight noise vectors per period.
   * - resets_fifo
     - ``+test=resets_fifo``
     - rst_n and smp_rst_n alone, at their minimum lengths, asserted 0 to 5
       core cycles after the falling smp_clk edge that captures a word; rst_n 0
       to 5 core cycles after a configuration update; smp_rst_n released next
       to a frame start; a ring access in the first ring cycle after rst_n.
       After each, the history of the first frames after the restart is read
       and compared with the model, so a stale or shifted word would show.
       The first read meets a word whose upper half was never written, and
       only its lower half is compared.
       Four core resets during a template broadcast check that every word read
       back holds the old or the new value and that no other word changed.
       At the end, two frames at 4 ns per word must set ``overflow``, which
       must stay set until ``clear_flags``. Then a core reset with clk
       stopped, during twelve such frames and with updates enabled, meets
       noise vectors waiting for the covariance, and the count word of all 64
       groups must read 0 after the sweep.
   * - resets
     - ``+test=resets +seed=1``
     - A core reset with no access after it, where the threshold, accept
       value and trigger map must come back from the shadow. Ring resets 0 to 8
       core cycles and 1 to 3 ring cycles after a configuration update, during a
       stream of events. A ring access in the first ring cycle after the reset.
       A sample reset in the middle of a vector whose snippet holds an engine,
       after which the engine must serve new snippets. All three resets
       together at a seeded random point, after which the host writes the
       configuration again. Last, two updates arrive during a 15 us core
       reset, so ``update_lost`` must read 1 after the reset and 0 after
       ``clear_flags``.
   * - bist
     - ``+test=bist``
     - All fourteen controllers in one run, checking that controllers of one
       session only are busy at a time, that the port is closed while
       ``bist_busy`` is 1 and open after it, and every ``done`` and ``fail``
       bit. Then traffic, a run of S3 in mid-traffic with the contents
       reloaded, traffic again, and a shift burst with scan_en followed by a
       reset of every domain. After it no BIST status bit may be set, the
       coefficients are loaded again and read back with a covariance word
       that the reset's sweep must have cleared, and the host writes a word of
       its own into each of the fourteen SRAMs and reads all of them back in
       the opposite order, so an access that took a stale address would show.
       The arrays are not expected to survive the shift: on a netlist the
       burst scrambles the SRAM enable registers and BIST controllers, and
       the first edges after it can write any array.
   * - sessions
     - ``+test=sessions``
     - The first part of bist alone: all fourteen controllers in one run and
       the same checks, ending after ``bist_end``. It is the run that
       ``make bist-netlist`` uses on a netlist.
   * - shift
     - ``+test=shift``
     - 4,000 cycles of random scan_in with test_mode and scan_en at 1 and clk
       at 10 ns, for shift power. scan_out must not be unknown at the end.
       scan_en rises and falls 2 ns after a clk edge, as the tester drives
       it.
   * - noise_cut
     - ``+test=noise_cut``
     - Six frames cut short by a word with ``smp_frame`` = 1 in place of
       channel 4g+1, 4g+2 or 4g+3 of groups 3, 17, 38, 0 and 63, and of
       channel 4g of group 50. Every sample is 0 except one sample of 100 in
       frame f-32 of the group whose frame f is cut, and a threshold of 255
       leaves every vector noise. After ``run`` = 0, C[e][e] of each of these
       groups must read 10000, and its count N must leave out the vectors of
       frames f-8 and f of every cut that reached the group.
   * - refine_close
     - ``+test=refine_close``
     - Port closes swept across a match that refines its template (see
       Refinement across a port close).

Probe runs
----------

Two faults are invisible at the pads of the RTL: a group clock that runs in
the wrong shift cycle, and a BIST controller that misses a bad SRAM. The probe
runs see them through ``tb/cocoon_probes.sv``, which binds two modules into
the kit's models, never into the project's RTL:

* ``group_clock_probe`` into every ``sg13g2_lgcp_1`` clock gate cell. It takes
  its group from the instance name (``u_gate0`` to ``u_gate3``) and counts the
  pulses of ``GCLK``.
* ``sram_stuck_bit`` into every ``SRAM_1P_behavioral_bm_bist``. It takes the
  memory number from the instance name (``g_mem[n]``) and forces one bit of
  ``A_DOUT`` of the chosen memory to a fixed level.

Both bind to cells and models that keep their names in the synthesized and
final netlists, so the runs work there as well. Sign-off counts a bench that
reaches inside the design as a design fault, so the probe runs are an extra
bench of the sign-off configuration, with the same top and the probe file
added. The plusargs below are read by ``tb/cocoon_tb.sv``. A run that is
given ``+group_check`` or ``+fault_mem`` without the probes fails, because it
finds no gate or no model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+group_check``
     - Check the group clocks of every shift burst. The probes of all four
       gates must be present.
   * - ``+fault_mem=N``
     - Memory number (0 to 13) of the SRAM model whose read data bit is
       stuck. Without it no bit is stuck.
   * - ``+fault_bit=B``
     - ``A_DOUT`` bit that is stuck, default 0. It must lie within the
       memory's width (64, or 48 for COEF).
   * - ``+fault_value=V``
     - Level of the stuck bit, 0 (default) or 1.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Plusargs
     - What it checks
   * - shift
     - ``+test=shift +group_check``
     - The shift run, with the group clocks checked at every clk edge while
       scan_en is 1. The ``k``-th edge after scan_en rises (counting from 0)
       must clock group ``k mod 4`` and no other, so the first edge clocks
       group 0. Every edge of the burst must be checked.
   * - bist_stuck
     - ``+test=bist_stuck +fault_mem=3 +fault_bit=21 +fault_value=1``
     - All fourteen controllers in one run, as sessions, with bit 21 of T3
       stuck at 1. Read through the ring, every controller must be ``done``
       and not ``busy``, T3's controller must report ``fail`` and the other
       thirteen must pass, and STATUS must show ``bist_fail``.
   * - bist_stuck
     - ``+test=bist_stuck +fault_mem=13 +fault_bit=40 +fault_value=0``
     - The same with bit 40 of COEF stuck at 0, so only the controller of
       memory 13 may fail.

The bulk loads of coefficients, templates and counts, the read-backs that are
not timed against the stream, and the last section of resets_fifo drive the
ring at 50 MHz to save simulation time. The power workloads (workload, bist and
sessions) never do, because sign-off accepts no clock faster than its
constraint's period, and drive the ring at 10 MHz throughout. Every other protocol check and every
access that is timed against the stream runs at 10 MHz. The ``refine_cancel``
bit is part of every status check, with the value that the model gives.

The model does not follow the 4 ns bursts, because the words that the FIFO
drops are not known in advance. A case may therefore use them only at its end,
with expected values that do not depend on the samples.

Reset sweeps
------------

The reset sweeps assert one reset, or all three together, in each core cycle of
a transfer between clock domains and check what the interface promises after
it. Every reset is held low for its minimum time (400, 261 and 200 ns). A trial
places the reset ``n`` core cycles plus 0, 1/4, 1/2 or 3/4 of a core cycle after
the anchor edge of its transfer, for every ``n`` of the window in the table
below, so each position gets one trial. In the configuration and host sweeps
each position is taken twice, once with the ring's request toggle rising at the
tested update and once with it falling, because a ring reset returns the toggle
to 0 and so takes back only a rising one. These trials start from a ring reset,
which sets the toggle to a known level.

Every sweep run has its own seed and a random start, given as
``+seed=N +verilator+rand+reset+2 +verilator+seed+N``. Every flop without a
reset and every SRAM word then starts from random contents, and before each
tested ring access the bench stretches one low phase of ring_clk by a random
part of a core cycle, so that each seed meets the transfers at other phases of
clk. The bench prints both seeds.

The core's configuration register is not visible at the pads.
``tb/core_probe.sv`` binds two probes into the ``ring`` module. ``core_cfg_probe``
copies ``cfg_q`` into the bench through a hierarchical reference.
``ring_take_probe`` watches the registers that the core copies or reads at a
take (``cfg_shadow_q``, ``bist_enable_q``, the MEM shadows, ``xfer_cfg_q``,
``xfer_cmd_q`` and ``xfer_cmd_toggle_q``) and counts every change made at a
ring_clk edge while the core's take of the current level of ``request_q`` is
open: the core is out of reset and its acknowledgment differs from
``request_q``, or the level is still in the request synchronizer or the two
take delay stages. Any change fails the run with ``changes of the ring's
copied registers while the core's take was open``. The probe judges the change
itself, so it does not depend on the zero-delay copy showing a mix. They are
the only probes into the project's RTL. ``make bench`` builds them in, in every
run, while sign-off and the netlist benches do not. A sweep run without them
fails with ``the core configuration probe is not built in``, and any run with
the first and without the second with ``the transfer probe is not built in``.

The old and new configurations of the configuration sweeps differ in every
field, each bit of one being the complement of the other, and every field wider
than one bit differs from its reset value in both. The BIST enables belong to
the configuration, so every ``SIB_Bn`` is open during these sweeps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Transfer
     - Anchor and window
     - Checks after the reset
   * - Configuration, ring_clk to core
     - The update edge, cycles 0 to 47. The transfer is pending for at most
       four ring cycles (47 core cycles).
     - 3 us after the release the probe must show exactly the old or the new
       configuration after ring_rst_n alone, the new one after rst_n or
       smp_rst_n alone, and the reset configuration after all three. After a
       ring reset the first access must read the reset CFG, and its STATUS
       must show ``cfg_valid``, ``update_lost`` = 0 and ``port_open`` equal to
       the ``run`` bit that the probe found. After the other resets CFG must
       read back as written and STATUS must show the port open or closed as
       ``run`` says.
   * - Host write, ring_clk to core and back
     - The update edge that carries ``op`` = 2, cycles 0 to 47
     - The word must hold its old or its new data, the new data after
       smp_rst_n alone. The words on either side must be unchanged, and
       ``mem_busy`` and ``update_lost`` must be 0.
   * - Host read
     - The update edge that carries ``op`` = 1, cycles 0 to 47
     - After smp_rst_n alone the read must complete with the right word. After
       the other resets it may be lost, and a new read must return the right
       word.
   * - Sample FIFO, smp_clk to core
     - The falling smp_clk edge that captures word 36, the first of group 9,
       cycles 0 to 31. By then the read pointer that frees its entry is back
       in the write domain.
     - After ring_rst_n alone the port must stay open, and the history of
       group 9 in that frame and of group 0 in the next must match the model.
       After the other resets the first frame of groups 0 and 9 after the
       restart must match. The port must be open again and ``overflow`` 0.
   * - Event port, core to evt_clk
     - The capture of a snippet's last word, cycles 13 to 20. The event enters
       the queue in cycle 15 or 16, and the receiver has sampled it by cycle 19.
     - Every word on the port must be a whole expected event with its trigger
       set. The event must leave after ring_rst_n alone and after smp_rst_n
       from cycle 17 on, when it is in the queue. After rst_n, or smp_rst_n
       before cycle 17, it must leave whole or not at all, and after rst_n
       ``event_count`` must read 0.
   * - Commands, ring_clk to core
     - The update edge of an access with ``run`` = 1 and a COEF write
       (``op`` = 2, ``mem`` = 13) or ``bist_start`` = 1, placed 0.4, 2.5, 4.7
       and 6.8 ns after a rising clk edge. ring_rst_n falls 0 to 30 ns after
       it in 1 ns steps, and for the BIST start also 46 us after it, when the
       run has ended.
     - The first access after the reset must show ``port_open`` = 0 with the
       old word and no BIST run, or ``port_open`` = 1 with the new word or
       ``bist_done`` = 1. ``bist_busy`` must then be 0, so ``bist_start`` never
       acts twice. A core reset before each BIST trial clears ``bist_done``.

``model/reset_sweeps.py`` writes these seven cases and refine_close with the
model of ``make_cases.py``, and ``make bench-cases`` runs both. The seven run in
``make bench``, with the seeds that ``tb/bench.mk`` gives. The results below
are from ``make bench`` (8 jobs) at commit 55ab245, the first with the
transfer probe, and equal those at commit a189bbd. No trial failed, so there
is no miss to list.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 44

   * - Run
     - Resets
     - Trials
     - Outcome
   * - ring_reset_cfg
     - ring_rst_n
     - 384
     - old configuration 3, new 381
   * - reset_sweep_cfg
     - rst_n, smp_rst_n, all three
     - 1,152
     - new 384 and 384, reset configuration 384
   * - reset_sweep_write
     - each alone and all three
     - 1,536
     - the write was lost 22 times after rst_n, 2 after ring_rst_n and 23
       after all three, never after smp_rst_n
   * - reset_sweep_read
     - each alone and all three
     - 1,536
     - every read completed or was read again correctly
   * - reset_sweep_fifo
     - each alone and all three
     - 512
     - every history word as the model gives it
   * - reset_sweep_event
     - each alone and all three
     - 128
     - 36 of 96 events lost by their resets, no broken word
   * - ring_reset_command
     - ring_rst_n
     - 504
     - nothing arrived 21 and 21, everything 227 and 235 (host write, BIST
       start), never one without the other

``make ring-reset-fault`` shows that the configuration check fails on a bad
ring. It builds the bench on a copy of the RTL patched with
``tests/faults/ring_shadow_ring_reset.patch``, in which ring_rst_n clears
``cfg_shadow_q`` again while ``xfer_cfg_q`` keeps its value, and runs
ring_reset_cfg. The target passes only when the run fails with a core
configuration that is neither the old nor the new one. On this change 199 of
the 384 trials failed, the core holding the reset value in every CFG field
together with the new BIST enables.

``make ring-command-fault`` builds the bench on a copy of the RTL patched with
``tests/faults/ring_commands_every_take.patch``, in which the core fires the
commands at every take, and runs ring_reset_command. The target passes only
when the run fails with a BIST start that acted twice. On this change the four
late BIST trials with a rising request toggle failed. On the RTL of release
1.0 the run itself failed 318 of its 504 trials, with the port open and the
write or the BIST run missing.

``make ring-take-fault`` builds the bench on a copy of the RTL patched with
``tests/faults/ring_issue_in_reset.patch``, which restores the ring of release
1.1: it counts no transfer pending while it is held in reset, so the first
ring_clk edge of a ring reset reloads the shadows and the transfer flags while
the core may still take the toggle that the reset returned to 0. The target
runs ring_reset_cfg with seed 1 and passes only when the run fails with a
change during an open take of request level 0. On that ring 76 changes were
counted in the 384 trials, while the configuration checks of the same run
passed; on the mended RTL the run passes with none.

``make host-template-fault`` builds the bench on a copy of the RTL patched with
``tests/faults/host_template_engine.patch``, in which the host's template write
names its macro by the two low bits of the memory number, so that every
template write looks like one into T0 to T3, and runs host. The target passes
only when the run fails on two words read back: group 40's chunk 0 in T7, which
engine 1 overwrites with its refined chunk, and group 27's chunk 0 in T0, which
engine 0 leaves unrefined for the write into T4. Sign-off's faults check plants
the same patch and requires its bench check to fail.

The RTL has no delays, so the simulator orders a reset and a clock edge of the
same time step, and all bits of a register see the reset at the same moment.
The sweeps therefore show a register that takes a wrong source, as the fault
patch does, but not one whose bits are split by skew. The old configuration
comes back only when the reset falls before the first clk edge that samples a
rising request, in 2 to 4 trials of each seed. For the same reason the sweeps
cannot show a request that a reset switches within a clock cycle, and the
structural check of ``make check-sram-inputs`` covers that case (see Review
findings, C2).

Refinement across a port close
------------------------------

The refine_close run closes the sample port around the decision of a match
that refines its template, in three sweeps: smp_rst_n at its minimum length,
``run`` = 0, and ``bist_start`` with only the S2 controllers enabled.
Coefficients are 256 on the diagonal, ``refine_en`` is 1, no hold bit is set
and ``accept`` is 6000. Each trial places one spike on its own group and
template of engine 0, closes the port a swept time after the snippet's last
word, sets ``run`` = 0 and reads back the 16 words of that template. A trial
passes when its event left and all 16 words hold their refined values, or when
no event left and all 16 words hold their loaded values. Anything else fails
with the trial's name, its event count and the number of refined, old and
other words.

The trials step by 1.25 core cycles, so they meet four phases of clk. The
sample reset is timed from the falling smp_clk edge that captures the last
word, and a ring command by its update edge from the drive of that word. To
place an update edge, the bench starts the access in the ring cycle that puts
the edge less than one period early and stretches every low phase of ring_clk
up to it by an equal share of the rest, which stays below 0.5% of the period.
A trial whose update edge misses its time by more than 10 ps fails. The
figures of the mended RTL are from ``make bench`` at commit a189bbd, and those
of release 1.0 from the same bench built on the RTL of commit 7c91f63.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 30 26

   * - Close
     - Window
     - Trials
     - Release 1.0
     - Now
   * - smp_rst_n
     - 100 to 334 ns
     - 23
     - 17 fail (121 to 291 ns), the event with 0, 4, 8 or 12 words refined
     - 22 refined with the event, 1 kept without it
   * - ``run`` = 0
     - 100 to 387 ns
     - 28
     - 17 fail (132 to 302 ns)
     - 25 refined, 3 kept
   * - ``bist_start`` (S2)
     - 0 to 383 ns
     - 37
     - 13 fail (138 to 266 ns)
     - 24 refined, 13 kept


Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Figure
     - Run
     - Meaning
   * - ``dropped_samples``
     - workload
     - Words sent while the port was open and not accepted. It is 0 when
       ``overflow`` stays 0 and every expected event arrives. Otherwise it is
       the number of missing events, at least 1, and the run fails.
   * - ``trigger_latency_cycles``
     - latency
     - Core cycles from the pad showing the last word to the rising trigger,
       the larger of the two snippets.
   * - ``burst_start_ns``, ``burst_end_ns``
     - workload
     - Window of the functional burst for power.
   * - ``bist_start_ns``, ``bist_end_ns``
     - bist
     - Window of the run of all sessions.
   * - ``shift_start_ns``, ``shift_end_ns``
     - shift
     - Window of the shift burst.


Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Finding or case
     - RTL run
     - Left for netlist or layout
   * - R1 trigger latency from the earliest arrival
     - latency
     - ``make latency-final``, latency on the final netlist without delays
   * - R2 sample FIFO under either reset
     - resets_fifo, resets
     - 
   * - R3 BIST port, shift gating and arbiters
     - bist, bist_stuck
     - Shift simulation of every chain on the final netlist, no SRAM access
       during shift, no functional read next to an ``A_BIST_EN`` change
   * - R4 load path and pending refinement
     - host
     - 
   * - R5 bounded update
     - update
     - 
   * - R6 configuration after a core reset
     - resets
     - 
   * - R7 onset frames kept out of the covariance
     - update
     - 
   * - R8 SRAM input hold
     - 
     - Hold-buffer area and macro clock arrival from the clock tree stage on
   * - R9 channel widths
     - 
     - Congestion and global route of the first placement
   * - R10 strap directions
     - 
     - Grid and IR checks of the first full run
   * - C1 refractory of 40 leaves noise vectors and updates run
     - update, workload
     - 
   * - C2 no asynchronous reset on registers that drive SRAM inputs, and no
       register cleared by another reset in the cone of a register that
       samples an SRAM request, grant, address or data
     - resets_fifo
     - ``make check-sram-inputs`` (both rules) on the synthesized netlist,
       gate-level runs from random starts
   * - C3 sample reset mid-vector realigns whitening and releases engines
     - resets, resets_fifo
     - 
   * - C4 capture pulse does not rotate the shift phases
     - 
     - ``make formal`` on the RTL, ``make sim-capture-final`` (scan load,
       capture and unload) on the final netlist, which fails with
       ``make sim-capture-fault``
   * - C5 BIST power
     - bist (one session at a time)
     - IR drop of the heaviest session from the first routed run
   * - Ring reset during a configuration transfer, and every reset in each
       cycle of a transfer between clocks
     - ring_reset_cfg and the other reset sweeps
     - 


Coverage
========

``signoff run signoff/cocoon.toml --only coverage`` counts the lines and
branches of the RTL that the nine runs of ``design.json`` reach together,
against 90% of each. In the function step of the CI run at commit 5e6bfac they
reached 99.0% of the lines (1,243 of 1,256) and 98.2% of the branches (556 of
566). The items that no run reaches are listed below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Place
     - Item
     - Reason
   * - ``coef_update.sv:158``
     - ``default`` of the state case
     - The state register holds six codes in three bits and leaves reset in
       ``IDLE``, so the two other codes never occur.
   * - ``sram_wrap.sv:87``
     - ``default`` of the owner case
     - The owner register holds six codes in three bits and is reset
       synchronously to ``OWN_FUNC``, so the two other codes never occur.
   * - ``bist_session.sv:76``
     - A BIST run that waits for a busy engine
     - Only refine_close starts a BIST run while an engine writes back a
       refinement, and it runs 110 s, beyond the 40 s that sign-off's runs
       may take together, so it is not one of them. ``make bench`` runs it.
   * - ``detect.sv:189``, ``197``, ``243``, ``246``, ``247``
     - A reservation that waits for its engine, and the late start of a
       waiting snippet
     - At the specified sample rate an engine has finished a group's snippet
       before the next group of the same engine starts its vector, four words
       (61 core cycles) later. Even the workload run, in which every group of
       an engine completes a snippet in the same frame, never makes a
       reservation wait. The interface allows for it as contention.
   * - ``match_engine.sv:202``
     - A vector of the watched group in another slot, outside an
       acknowledgment
     - It follows only from the late start of a waiting snippet.
   * - ``event_out.sv:71``
     - Both engines accept an event in the same core cycle
     - The engines serve groups half a frame apart, and without contention
       each accepts a fixed number of cycles after its group's last word, so
       two acceptances never fall in one cycle. The order of such events
       (engine 0 first) is therefore not checked by the bench.

The negative saturation of ``W`` (update run) and an update that arrives
during a core reset (resets run) were added to reach ``coef_update.sv:311``
and ``ring.sv:246``.


What the RTL runs do not cover
==============================

No fault can be injected into an SRAM from the pads, so only the probe runs
show a BIST controller that misses a fault. They check one stuck read data bit
in two of the fourteen memories. Faults inside the array (coupling, address
decoder) are left to the March test on silicon.

The scan chains exist only in the netlist, so on the RTL the shift run checks
the group clocks (with the probes) and unknown values, but no chain data. The
formal proof of the phase sequence also covers the group order.

Timing of the ports is left to static timing, because the RTL and the
gate-level runs have no delays.


Running the bench
=================

``make bench`` builds the bench with Verilator, the probes and the kit's cell,
pad and SRAM models, and runs every run and every probe run on two cores. It
ends with a line such as ``17 passed, 0 failed``, and the logs are in
``build/bench``, named after the run and its plusargs. ``make bench-probes``
runs the probe runs alone. To run one case by hand, pass ``+test=NAME``.
``+verbose`` prints every ring access with its STATUS and captured data.

Two targets show that the probe checks fail on a bad input. Each builds the
bench again where it needs a patch of ``tests/faults`` on a copy of the RTL,
and passes only when the runs fail with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``make bench-stuck-fault``
     - Runs sessions, which expects every controller to pass, with bit 21 of
       T3 stuck at 1. It must fail on controller 3 alone. Then runs
       bist_stuck with the same bit on RTL patched by
       ``bist_compare_off.patch``, in which no controller compares its read
       data. It must fail because controller 3 passes.
   * - ``make bench-shift-fault``
     - Runs the shift run with ``+group_check`` on RTL patched by
       ``shift_phase_starts_at_one.patch``, in which the phase counter waits
       at 1 outside shift. It must fail at the first edge, which clocks group
       1 instead of group 0.


Netlist simulations
===================

The netlist runs use the kit's cell, pad and SRAM models, compiled with
``-DFUNCTIONAL``. You give the netlist as ``NETLIST=PATH``, which defaults to
``build/cocoon/1_synth.v``, to the targets in ``tb/netlist.mk``, and as
``SCAN_NETLIST=PATH`` with the chain file as ``SCAN_CHAINS=PATH`` to the scan
runs in ``flow/scan.mk``. Each ``-final`` target runs its check on
``build/cocoon/6_final.v``. The SRAM models are the kit's behavioural ones and
no run has gate or wire delays, so the netlist runs say nothing about SRAM or
port timing.

The kit's flop and latch models have no delay, so a flop behind more clock
buffers than its neighbour takes the neighbour's new value, and shift
registers lose bits. The Icarus runs therefore use a copy of the cell models,
written into the build folder, in which every flop and latch output has a
delay of 0.1 ns. Under Verilator that copy runs at about 0.3 us of simulated
time a second, so the bench on a netlist is built with another copy, written
by ``scripts/netlist_cells.py``. In it the table of every flop and latch is an
always block with the same two-state behaviour, and the flops update by
nonblocking assignment, which takes effect only after the clock tree has
settled. It needs no delay and runs about 100 times faster. Verilator skips
the timing checks that drive the models' ``delayed_*`` copies of the inputs,
so this copy also drives those nets from the inputs. On the final netlist of
run signoff_18 the sessions run printed the same lines with either copy.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it does
   * - ``make xcheck``
     - ``scripts/xcheck`` simulates the netlist in Icarus with
       ``tb/xcheck_tb.sv``, four-state, with every flop and SRAM word unknown
       at the start. All three resets are low from the start and are released
       after their minimum low times (400, 261 and 200 ns), with every clock
       at its functional period, ``test_mode`` and ``scan_en`` at 0 and every
       data input at 0. From the release of rst_n on, for 3 us, it samples
       ``evt_valid``, ``evt_clk``, ``trig[3:0]``, ``ring_do``,
       ``scan_out[7:0]`` and ``A_MEN``, ``A_WEN``, ``A_REN`` and
       ``A_BIST_EN`` of every SRAM that it finds in the netlist, 2 ns after
       every rising clk edge. Any unknown value fails the check, and so does
       a missing tool or model, a compile error, a time-out or a wrong number
       of probes. It ends with ``XCHECK PASS`` or ``XCHECK FAIL``.
   * - ``make xcheck-fault``
     - Runs the same check on a copy of the netlist in which the reset pin of
       one control flop is tied high, as named in
       ``tests/cases/xcheck/reset_tied.txt`` (the event clock divider). The
       target passes only when the check fails and reports ``evt_clk``
       unknown.
   * - ``make bist-netlist``
     - Builds the bench with Verilator on the netlist and runs
       ``+test=sessions`` on it, with the same case files and checks as on
       the RTL. ``scripts/bist_report.py`` then prints a table per session and
       per controller and writes it to ``build/netlist/bench/bist_report.txt``.
       A busy span in the table runs from the first to the last status poll
       that saw the controller busy, and the polls are 28.1 us apart. The
       ``done`` and ``fail`` bits are the ones that the bench checked at the
       end of the run. The target fails when the run fails, when a session is
       never seen busy or runs beside a controller of another session, or when
       a controller ends without ``done`` or with ``fail``.
   * - ``make bist-netlist-report-fault``
     - Gives the table the log of a failed run, in which controller 3 ends
       with ``fail``, and a log without busy lines. Both must fail.
   * - ``make latency-netlist``
     - Runs latency and workload on the RTL bench and on the netlist bench,
       two at a time, and prints ``trigger_latency_cycles`` and
       ``dropped_samples`` of both beside their limits in
       ``signoff/cocoon.limits.toml``, with the wall time of every run. The
       table is written to ``build/netlist/figures/figures.txt``. The target
       fails when a run fails, a figure is missing or a netlist figure is over
       its limit.
   * - ``make latency-netlist-fault``
     - Gives the same check logs with a latency of 49 cycles, with one dropped
       sample and without the latency figure. Each must fail.
   * - ``make sim-capture``
     - Loads every chain of ``SCAN_NETLIST``, pulses capture once and unloads,
       for two patterns, and compares every unloaded bit with the capture
       that the same netlist gives from a parallel load (see below).
   * - ``make sim-capture-fault``
     - Runs the same simulation on a copy of the netlist in which the shift
       phase counter counts on every clk edge, as
       ``tests/faults/phase_runs_in_capture.patch`` makes it do on the RTL.
       The capture pulse leaves the counter at 1, so the unload starts with
       group 1 and groups 1 to 3 shift one pad cycle early. The target passes
       only when the simulation fails with mismatches in the first unload on
       every chain of groups 1 to 3.

On the synthesized netlist (119,304 cells, 14 SRAMs) the three targets gave
the results below, on one core each, the bench still with the delayed cell
models.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Result
     - Time
   * - ``xcheck``
     - ``XCHECK PASS``, 71 probes, 352 samples, none unknown
     - 7 s to compile, 10 s to simulate 3.4 us
   * - ``xcheck-fault``
     - ``XCHECK FAIL`` with ``evt_clk`` unknown from 6 ns after the release,
       so the target passes
     - 18 s
   * - ``bist-netlist``
     - ``BENCH PASS``, every session with the same ``done``, ``fail`` and
       ``busy`` bits and the same window (51.7 to 417.0 us) as on the RTL,
       9 events, 279 ring accesses
     - 19 min to build with two jobs, 40 min to simulate 5 ms


Scan capture
------------

``scripts/capture_sim.py`` builds two benches on the same netlist in Icarus.
``tb/capture_tb.sv`` loads every chain through scan_in, pulses capture once
and unloads the chains while the next pattern goes in. It makes every clk edge
itself. In shift, pad edge ``n`` clocks group ``n mod 4``. A group's scan_in
changes 7 ns after its edge, after the falling edge that shifts the FIFO's
write side, and its scan_out is taken 4 ns before its edge. Both lie within
the tester's 16 ns budgets, and a group edge in any other pad cycle shifts in
the next bit or shows the shifted bit early. Capture is one pulse, 20 ns high,
with scan_en low from 25 ns before it to 10 ns after it and no other clk edge
while scan_en is low. No clk edge comes between the reset and the first load
either, so the first load starts with group 0 on any netlist.

``tb/capture_ref_tb.sv`` gives the expected capture. It forces the loaded value
onto the scan multiplexer's output inside every scan flop, gives one clk pulse
in capture mode, checks that every flop took its value, releases the flops and
gives the capture pulse. Two kinds of source cannot be set by the tester, and
are unknown in this run: the read data of the 14 SRAMs and the 20
synchronizer first stages, which no chain reaches. A flop whose expected
value is unknown is masked. Two more reference runs, each with one kind
unknown and the other held low, tell which kind a masked bit depends on. The
shift phase counter is outside the chains too, but reset and scan_en set it,
so it stays known.

The first pattern is random and the second its complement, so every scan flop
is loaded with 0 and with 1. Each unloaded bit is compared with the expected
capture of its flop, inverted once for every ``Q_N`` link between the flop and
scan_out. The masked flops of each capture are listed in
``build/capture_sim/masked.txt``.


Results on the final netlist
----------------------------

The targets below ran on the final netlist of run signoff_18 (commit 6c6d994,
``6_final.v`` and the chain file of its scan stage), one or two at a time on
two cores, in a build folder of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Target
     - Result
     - Time
   * - ``sim-capture-final``
     - PASS. Two captures, 14,925 bits compared, 1,737 masked, no mismatch.
       1,696 masked bits are read data registers of the SRAM wrappers (64 a
       macro, 48 for COEF) of the macros whose read the pattern enables, 13
       in the first capture and 14 in the second. The other 41 are the 20
       synchronizer second stages in each capture and, in the first,
       ``u_ingress.accepting``, a falling-edge flop that takes a synchronizer
       output in the same pulse. 836 flops are masked in both captures.
     - 4 min in all, of which 13 s to compile both benches and 7 s for the
       reference
   * - ``sim-capture`` on the scan-stage netlist
     - The same figures
     - 3 min
   * - ``sim-capture-fault``
     - FAIL with 401 to 518 mismatches on each of chains 2 to 7 in the first
       unload and on six chains in the second, so the target passes
     - 4 min
   * - ``latency-final``
     - PASS. ``trigger_latency_cycles`` 25 on the netlist and on the RTL,
       ``dropped_samples`` 0 on both, every run ``BENCH PASS``
     - 4.5 min to build, 62 s for latency (2 ms), 6.5 min for workload
       (14 ms)
   * - ``bist-final``
     - ``BENCH PASS``. S0 (T0 to T3) busy at the polls from 136.0 to
       192.2 us, S1 (T4 to T7) from 220.3 to 276.5 us, S2 (H0 to H3) at
       304.6 us, S3 (COV, COEF) from 332.7 to 388.9 us. Every controller
       ended with ``done`` 1 and ``fail`` 0, and no session ran beside
       another.
     - 15 s to simulate 0.42 ms
   * - ``bist-netlist-report-fault``, ``latency-netlist-fault``
     - Every bad log failed, so both targets pass
     - 1 s

The RTL runs of ``latency-final`` use the RTL of the checkout, which differs
from commit 6c6d994 only in the ring's reset. The latency on the netlist
equals the RTL figure because neither run has delays. It shows that the
netlist keeps the RTL's cycles from the sample pads to the trigger pads, and
the timing of the pads themselves is left to static timing.
