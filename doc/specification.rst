========================
Cocoon-SSP specification
========================

Cocoon-SSP sorts spikes for a 256-channel neural headstage. It sits between the
headstage's converters and its stimulator. Samples arrive on a forwarded-clock
port as 12-bit words, 256 channels per frame at 30 kS/s. The chip whitens them in
groups of four neighboring electrodes, detects threshold crossings, matches each
detected snippet against four templates of its group and reports every accepted
match as an 8-bit event. Four stimulation triggers are derived from the events.
You configure the chip, load its memories and start its self-test through a
register ring on its own clock.

The chip is built flat, as one level, in IHP SG13G2 with the kit's pads, a seal
ring and fill. The core runs at 117.5 MHz and holds about 59,000 logic cells
(see Size) and fourteen single-port SRAMs. The top
module ``cocoon`` contains the pad ring, the supply pads and the core instance
``u_core`` of module ``cocoon_core``. A flat chip of this size runs to GDS in one
to two hours, and a hardened core would add abstracts, per-corner views and a
split IR budget without saving run time.

The ports, the control ring and the register map are specified in the
`interface <interface.rst>`_. Board-level requirements are in the
`integration notes <integration.rst>`_.


Function and data flow
======================

The 256 channels form 64 groups. Channel ``ch`` is element ``e = ch % 4`` of group
``g = ch / 4``. A frame is 256 words in channel order, and every group contributes
one four-element vector per frame. Each vector passes the units below in order.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress
     - ``ingress``
     - smp_clk, clk
     - Captures each word on the falling edge of smp_clk into an 8-entry
       asynchronous FIFO (Gray pointers, two-flop synchronizers).
   * - Whitening
     - ``whiten``
     - clk
     - Fetches each channel's coefficient column ahead of its word and, as the
       word leaves the FIFO, accumulates four products into the group's four
       row sums. After the fourth word it rounds and saturates to four 8-bit
       outputs.
   * - Detection
     - ``detect``
     - clk
     - Compares every whitened vector with the threshold, keeps each group's
       refractory count and pending snippet, and reserves a match engine.
   * - History
     - ``history``
     - clk
     - Writes every whitened vector into the group's history, serves snippet
       reads to the engines and noise reads to the covariance unit.
   * - Covariance
     - ``covariance``
     - clk
     - Accumulates the outer product of every noise vector into the group's
       covariance and counts the vectors.
   * - Update
     - ``coef_update``
     - clk
     - Computes new coefficients from the covariance after 1,024 noise vectors
       and writes them back.
   * - Match engine (two)
     - ``match_engine``
     - clk
     - Scores a snippet against its group's four templates with 32 lanes of
       absolute difference, accepts the best, and refines the accepted template.
   * - Event output
     - ``event_out``
     - clk, clk_div2
     - Queues events, applies the trigger map and drives the event port.
   * - Control ring
     - ``ring``
     - ring_clk, clk
     - Holds the configuration and status, and carries host memory accesses
       and BIST control.
   * - BIST
     - ``bist_ctrl`` (14), ``bist_session``
     - clk
     - One March controller per SRAM, run in fixed sessions.
   * - Clocks, resets, test
     - ``clock_reset`` and wrappers
     - all
     - Reset synchronizers, shift-group clock gates, shift phase counter and
       test clock muxes.

SRAMs, clock gates, clock muxes and synchronizers are used only through their
wrappers (``sram_wrap``, ``clock_gate``, ``clock_mux``, ``sync_*``). The sizing
parameter ``MATCH_LANES`` in the RTL package is 64, which gives two engines of 32
lanes. A value of 32 gives one engine serving both halves of the groups and is
accepted by the specification, but it is not the planned build.

The load is light. One word arrives every 15.3 core cycles (130.2 ns), so a group
vector arrives every 61 cycles and a frame lasts 3,917 cycles (33.3 us).
Whitening needs four cycles per vector and is busy 7% of the time. The covariance
read-modify-write takes 16 accesses per noise vector, which is 26% of the cycles
when every vector of every group is noise. Even if all 64 groups complete a
snippet in one frame, each engine scores 32 snippets in under 1,000 of the
frame's 3,917 cycles.


Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Quantity
     - Format
   * - Sample ``x``
     - 12-bit two's complement, -2048 to 2047.
   * - Coefficient ``W[i][j]``
     - 12-bit two's complement with 11 fraction bits (value / 2048), kept
       within -2047 to 2047.
   * - Whitening sum ``acc_i``
     - ``sum_j W[i][j] * x[j]``, 25-bit two's complement.
   * - Whitened output ``y_i``
     - ``clamp((acc_i + 128) >>> 8, -127, 127)``, 8-bit two's complement with 3
       fraction bits, so whitened noise of unit variance has a sigma of 8 LSB.
   * - Threshold ``thr``
     - 8-bit unsigned. A vector is a crossing when any ``abs(y_i) >= thr``.
   * - Template element
     - 8-bit two's complement.
   * - SAD
     - Sum over the 128 snippet elements of ``abs(s - t)``, 15-bit unsigned.
   * - Accept threshold ``accept``
     - 16-bit unsigned. A match is accepted when the best SAD is below it.
   * - Covariance ``C[i][j]``
     - 32-bit two's complement, the sum of ``y_i * y_j`` over the noise vectors.
   * - Noise-vector count ``N``
     - 32-bit unsigned, stored in place of ``C[1][0]``.
   * - Event code
     - 8 bits, ``{group[5:0], template[1:0]}``.

``>>>`` is an arithmetic shift, which rounds toward minus infinity. The
whitening sum fits 25 bits because four products of at most 2047 x 2048 stay
below 2^24. The SAD fits 15 bits because 128 differences of at most 254 add to
32,512.

As an example of the scaling, a coefficient matrix with 256 (one eighth) on the
diagonal and zeros elsewhere gives ``y = x``. This is the right start when the
sample noise has a sigma of 8 LSB.


Detection
=========

A vector of group ``g`` in frame ``c`` is a crossing when any of its four
whitened elements reaches the threshold in magnitude. The crossing is taken,
and starts a snippet, when both of these hold:

* ``c >= 8`` counted from the restart of the sample port, so that the eight
  frames before the crossing are in the history
* ``c`` minus the frame of the group's last taken crossing is at least the
  refractory period

The refractory period is the CFG field ``refractory`` in frames. Values below 40
act as 40, so the effective range is 40 to 127 frames (1.33 to 4.23 ms). Whether
the refractory period of a crossing taken before a restart of the sample port
still applies after the restart is free.

The minimum of 40 keeps the coefficient update running. A snippet window is 32
frames long, and a vector inside any window is never used as noise. With a
crossing every ``R`` frames, ``R - 32`` vectors per period lie outside every
window. Below 32 frames no vector of a busy group is noise, so its update stops.
At 40 frames eight vectors per period remain, and a group firing at its limit
still collects 1,024 noise vectors every 5,120 frames (171 ms). A minimum above
32 also means that a group never has more than one pending snippet.


Snippets and matching
=====================

The snippet of a crossing in frame ``c`` covers frames ``c-8`` to ``c+23``.
Snippet element ``(n, e)`` is frame ``c-8+n`` (``n`` = 0 to 31) of channel
``e``, and chunk ``k`` holds ``n = 8k`` to ``8k+7``. The history keeps exactly
32 frames per group in slot ``frame % 32``. The snippet therefore fills all 32
slots, and the group's next vector (frame ``c+24``) overwrites the snippet's
oldest frame. The engine must have read the snippet by then, one frame (3,917
cycles) after the last frame.

Engine ``e`` serves groups ``32e`` to ``32e+31`` and owns their templates in
``T4e`` to ``T4e+3`` and their history in ``H2e`` and ``H2e+1``. It reads one
32-byte chunk of one template per cycle across its four template macros and 16
bytes of snippet per cycle across its two history macros, 384 bits a cycle in
all.

The engine is reserved when the first word of frame ``c+23`` of the group
(channel ``4g``) leaves the FIFO. The snippet's last word (channel ``4g+3``)
arrives about 46 cycles later. In that time the engine scores chunks 0 to 2
against the four templates (12 cycles) and fetches the first seven frames of
chunk 3 from the history. When whitening finishes the last vector, the vector
is passed to the engine directly (bypass) and chunk 3 is scored against the
four templates in four cycles. A snippet thus takes 16 scoring cycles. After the
adder tree drains, the engine compares the four SADs, and if the best is below
``accept`` it issues the event ``{g, m}`` for template ``m``. On equal SADs the
lower template number wins. The engine is released when its result is known.

A second snippet that needs a busy engine waits, and snippets are served in the
order in which their engines were requested. Its trigger latency is then not
bound by the 48-cycle target, which holds without contention.


Refinement
==========

When ``refine_en`` is 1 and the group's hold bit is 0, an accepted match refines
its template by sign-LMS. Every element of the accepted template steps one LSB
toward the corresponding snippet element. It stays unchanged when the two are
equal and saturates at -128 and 127. The engine writes the refined template back
before the next match of the same group reads it. A host write to a template
chunk during its refinement is either refined with the template or cancels the
write-back of that chunk, depending on when it lands (see the
`interface <interface.rst>`__).

A port close does not cut a refinement whose event has been issued. After a
sample reset, ``run`` = 0 or a BIST run that closes the port after the
decision, the engine writes back the whole template, so all 16 words hold their
refined values once the event has left. A close before the decision drops the
match, and then no event leaves and the template is unchanged.


Noise selection
===============

Only vectors outside every snippet window feed the covariance. When vector
``t`` of group ``g`` is written to the history, vector ``t-8`` of the same group
is read back and accumulated if all of these hold:

* no taken crossing of group ``g`` lies in frames ``t-31`` to ``t``
* ``t-8 >= 0`` counted from the restart
* group ``g`` got its vector in frame ``t-8``
* ``update_en`` is 1
* the group's hold bit is 0
* the group has no update pending

A window ``c-8`` to ``c+23`` contains frame ``t-8`` exactly when ``c`` lies in
``t-31`` to ``t``. By the time vector ``t`` is written, every crossing up to
frame ``t`` is known, so the eight-frame delay is what lets the unit decide.
Accumulating each vector as it leaves whitening would add the onset of every
spike to the covariance.

A word with ``smp_frame`` = 1 in the middle of frame ``f`` leaves the group that
was cut short, and every group after it, without a vector in that frame. Their
history slots of frame ``f`` still hold frame ``f-32``, so the write of vector
``f+8`` of these groups accumulates nothing. Vector ``f-8`` is not accumulated
either, because its read-back would have come with vector ``f``.

Whether a crossing that was not taken (inside the refractory period, or before
frame 8) also keeps vectors out of the covariance is free.

Accumulation adds ``y_i * y_j`` to all 16 entries of the group's covariance and
increments its count ``N``.


Coefficient update
==================

A group's update becomes pending when an accumulation brings its count to
1,024 or more. A count that the host has preloaded at 1,024 or more therefore
starts the update at the group's next noise vector. The update starts when
``update_en`` is 1 and the group's hold bit is 0, and until then the group
stays pending. ``mu_k`` is taken when the update starts, and the update unit
computes, for that group::

   D_ij  = clamp((C_ij - (i==j) * 65536) >>> k, -8192, 8192)
   P_ij  = sum_l D_il * W_lj
   W'_ij = clamp(W_ij - ((P_ij + 32768) >>> 16), -2047, 2047)

with ``k = 2 + mu_k``, so ``k`` ranges from 2 to 9 and ``mu = 2^-k`` from 1/4 to
1/512. A clamp of any ``D`` or ``W'`` element sets the sticky status bit
``clamp``. An element that lies outside its range before the clamp sets the
flag, and an element exactly at the limit sets nothing. The group's covariance and count are cleared, and its next noise
vector is the first of a new block. The new matrix is used from the group's
first, second or third vector after the one whose write completed the block.
Which of the three is free.

This is ``W - mu (C/N - I) W`` in fixed point. ``C`` carries six fraction bits
(the square of ``y``), so for ``N`` = 1,024 the term ``C/N - I`` equals
``(C - 65536 I) / 65536``. The shift by ``k`` applies ``mu``, and the clamp at
8,192 limits each element of ``mu (C/N - I)`` to 1/8. The product ``P`` is in
units of 2^-16 coefficient LSB and is rounded before it is subtracted. The
divisor is fixed at 1,024, so an update that follows a count preloaded by the
host uses fewer vectors than it assumes.

The clamps keep the update bounded. Along an eigenvector of ``C/N`` with
eigenvalue ``lambda`` the update multiplies ``W`` by ``1 - mu (lambda - 1)``.
Without limits, ``mu`` = 1/4 and ``lambda`` = 16 give a factor of -2.75, and
the coefficients swing to full scale with alternating sign.

The update reads ``C`` once for every column of ``W`` (32 reads of COV) and
takes about 110 cycles when no other client of COV or COEF waits. The new
columns are written between two vectors of the group, never during one, so
every vector is whitened entirely with the old or entirely with the new matrix.


Event port and trigger map
==========================

Accepted matches from both engines enter an eight-entry event queue in
``event_out`` and leave on the event port at most one per clk_div2 cycle, with
``evt_valid`` high and the event code on ``evt_data``. Two matches accepted in
the same core cycle enter the queue with engine 0's first. The engines produce
at most one event per 16 cycles each, so the queue never fills. The event port
runs on clk_div2 (58.75 MHz), and ``evt_clk`` is clk_div2 forwarded.

Trigger ``t`` (0 to 3) fires for event ``v`` when ``trig_en[t]`` is 1 and
``(v & trig_mask[t]) == (trig_unit[t] & trig_mask[t])``. A trigger that fires is
high for exactly one evt_clk cycle, together with the event that fired it. For
example, ``trig_unit`` 8'h29 with ``trig_mask`` 8'hFF fires only for template 1
of group 10, and ``trig_unit`` 8'h28 with ``trig_mask`` 8'hFC fires for every
template of group 10. Several triggers can fire for one event.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 48

   * - SDC name
     - Mode
     - Period (ns)
     - Defined on
   * - clk
     - func
     - 8.51 (117.5 MHz)
     - port ``clk``
   * - clk_div2
     - func
     - 17.02
     - a buffer after the event divider flop, never on the flop's own output
   * - evt_clk
     - func
     - 17.02
     - port ``evt_clk``, generated from clk_div2
   * - smp_clk
     - func
     - 130.2 (7.68 MHz)
     - port ``smp_clk``
   * - ring_clk
     - func
     - 100
     - port ``ring_clk``
   * - clk
     - capture
     - 40
     - port ``clk``, reaching every flop through the group gates and test muxes
   * - clk
     - shift
     - 10
     - port ``clk``
   * - shift_clk0 to shift_clk3
     - shift
     - 40
     - outputs of the four group clock gates, rising at 0, 10, 20 and 30 ns

Every clock in every mode has 250 ps setup and 50 ps hold uncertainty. Timing
is signed off at the slow corner (1.08 V, 125 C) with OCV, and hold also at the
fast corner. The SRAMs' fast view is characterized at -55 C and is used in the
fast corner.

The clk pad feeds one tree. Four clock gates at its root give the four shift
groups ``clk_g[0]`` to ``clk_g[3]``. Units are assigned to the groups in the
RTL so that the four groups' flop counts lie within 5% of each other. The flow
stitches two chains in each group by placement, chains 2k and 2k+1 in group k.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Group
     - Units
     - Scan flops
     - Chains
   * - 0
     - engine 0, T0 to T3 and H0 with their BIST controllers, history
     - 2,129
     - 1,065 and 1,064
   * - 1
     - engine 1, T4 to T7 and COV with their BIST controllers
     - 2,069
     - 1,035 and 1,034
   * - 2
     - whitening, detection, covariance, coefficient update, COEF and its
       BIST controller, the FIFO's read side
     - 2,078
     - 1,039 and 1,039
   * - 3
     - ring (core side and, through the test mux, the ring_clk side), host
       access, BIST sessions, event output, H1 to H3 with their BIST
       controllers, and through the test muxes the FIFO's write side and the
       event port
     - 2,055
     - 1,028 and 1,027

The counts come from the scan stage of run place_5. They lie within 3.5% of
each other, and the chains within 3.6%. The FIFO's 113 write-side flops capture
on the falling edge, so they lead chain 6, and three lockup latches join the
ring and event-port branches of group 3 to its root branch. The phase counter
and the 20 synchronizer first stages keep plain flops.


Modes and case analysis
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - test_mode
     - scan_en
     - Behavior
   * - func
     - 0
     - 0
     - All four group gates are enabled. The sample, ring and event domains run
       on their own clocks.
   * - capture
     - 1
     - 0
     - All four group gates are enabled at 25 MHz. Test muxes put the sample,
       ring and event-port domains onto a group clock, and the reset
       synchronizers are bypassed so the tester drives the raw reset pins.
   * - shift
     - 1
     - 1
     - The pad clock runs at 100 MHz. A 2-bit phase counter on the ungated clk
       enables group ``k`` in pad cycle ``k mod 4``, so each group shifts at
       25 MHz and the groups are 10 ns apart.

The phase counter is held at 0 while scan_en is 0. Every shift burst therefore
starts with group 0, however many capture pulses came before it. The counter is
not scanned. Capture runs at the shift rate of 25 MHz so that the tester's
16 ns I/O budget fits, and clk_div2 does not exist in capture or shift because
the test mux replaces it with a group clock.

Eight scan chains are stitched by placement, two per group, balanced within
5%. No chain crosses a group or ends on the first stage of a synchronizer.
While scan_en is 1 every SRAM wrapper holds ``A_MEN``, ``A_BIST_EN`` and
``A_BIST_MEN`` low. The macro selects its BIST port whenever ``A_BIST_EN`` is 1,
whatever ``A_MEN`` is, so without this hold the chains would write the arrays
during shift. Shift therefore neither writes the arrays nor adds SRAM power.
The arrays are not kept across a scan session, though. Shift leaves the SRAM
enable registers and the BIST controllers in whatever state the chains gave
them, so the capture cycles after it and the first edges of the following reset
can write any array. After a scan session you must reset the chip and load every
array again, as after a BIST run.
``scan_out`` is driven low outside test mode.


Resets
======

Each domain has its own reset, released through a synchronizer in its domain.
The sample, ring and event-port domains and the write side of the sample FIFO
take their resets asynchronously. The core, its SRAM enable registers and the
read side of the sample FIFO take theirs into a first stage with asynchronous
clear and pass it through two more stages, so the reset asserts just after the
second clk edge and releases after the third. A reset applied while clk is
stopped acts once clk runs. In test mode the raw pin is used. All three resets
may overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Pin
     - Resets
     - Minimum low time
     - Reason for the length
   * - rst_n
     - core, event port, both sides of the sample FIFO
     - 400 ns
     - Three smp_clk cycles (391 ns) flush the FIFO write side's synchronizer
       and pointers, plus margin.
   * - smp_rst_n
     - sample capture, both sides of the sample FIFO
     - 261 ns
     - Two smp_clk cycles (260.4 ns) pass the release synchronizer.
   * - ring_rst_n
     - control ring
     - 200 ns
     - Two ring_clk cycles pass the release synchronizer.

Each reset is also synchronized into the other side of the sample FIFO, so
either one flushes both pointers. Every register that can change an SRAM
request, grant or address is cleared just after the clk edge at which the SRAM
enable registers see the reset, and the enable registers take it synchronously
at the next edge. An SRAM access in flight therefore completes whole, and no
macro input or wrapper input register changes within a clock cycle. The read
side of the sample FIFO gates its stream level, its word valid and its overflow
event with its own reset, which leaves the chain just after a clk edge, so what
the core sees of the FIFO also changes only through timed paths.

Restart of the sample port
--------------------------

The sample port is open when ``run``, ``cfg_valid`` and ``sweep_done`` are 1,
no BIST run is busy and both FIFO sides are out of reset. Whenever the port
closes (core reset, sample reset, ``run`` = 0 or a BIST run), the core clears
the whitening sums and the channel and group counters, drops every pending
snippet and every match not yet decided, and releases both engines. An engine
whose event has been issued finishes the write-back of its refinement first.
When the port is open again, the write side
starts at the first ``smp_frame`` it sees, and that frame is frame 0. No crossing
before frame 8 is taken and no vector before frame 0 is used as noise, so the
history left from before the restart is never read. Whether a port close drops
a noise vector that is queued for accumulation is free.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - rst_n alone
     - The core, the event port and both FIFO sides are reset. ``evt_valid`` and
       ``trig`` go low, the core's status bits and the event count clear, and the
       sample port restarts. Two cycles after release the core starts the
       512-cycle sweep that clears the covariance array and counts, and it
       requests a transfer of the full configuration from the ring's shadow.
       The sample port stays closed until the transfer and the sweep are done
       (``cfg_valid`` and ``sweep_done``). Coefficients, templates and history
       keep their contents. The ring and its shadow keep their values, and an
       update during the reset is dropped and sets ``update_lost``.
   * - smp_rst_n alone
     - Sample capture and both FIFO sides are reset and the sample port
       restarts. A partial vector is discarded and a reserved engine is
       released, after the write-back of a refinement whose event was already
       issued. Configuration, status, covariance, coefficients and templates
       are kept, and events already in the event queue still leave.
   * - ring_rst_n alone
     - The ring's shadow, its SIBs and its segments return to their reset
       values, so the path is 218 bits long again, and ``update_lost`` clears.
       The ring then requests a status snapshot without configuration, so the
       core keeps its copy of the configuration and keeps running. The first
       access after the reset carries the whole CFG to the core, so you must
       write the complete configuration in it. The shadow and the transfer
       flags keep their values through the reset, because the core may be
       copying them. The ring counts the request toggle that the reset returns
       to 0 as a transfer and makes the snapshot request only once the core's
       acknowledgment of it has passed the ring's synchronizer after the
       release. The shadow and the flags take their reset values at that
       request, and the CFG segment reads its reset value until then. A ring
       reset during a transfer therefore leaves the core
       with exactly the old configuration or the new one, and the new one
       always comes with the MEM operation, ``clear_flags`` and ``bist_start``
       that it carries. Commands act only at the request toggle that issued
       them, so the second take that follows when ring_rst_n returns the
       toggle to 0 copies the configuration without them.

No port accepts a transfer while the logic behind it is in reset. Sample words
are ignored while the port is closed. The ring ignores ``ring_cs`` while
ring_rst_n is low and at the first two or three rising edges of ring_clk after
it rises, while the release passes the ring's synchronizer (interface, section
Access protocol).


Memories
========

Every SRAM is a single-port macro of the kit with a BIST port. Every SRAM has
``A_DLY`` tied high.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Name
     - Macro
     - Address
     - Word
   * - T0 to T7 (templates)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``{group[4:0], template[1:0], chunk[1:0]}``, group within the engine
     - ``T[4e+m]`` holds frames ``8*chunk+2m`` (bytes 0 to 3, channels 0 to 3)
       and ``8*chunk+2m+1`` (bytes 4 to 7)
   * - H0 to H3 (history)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``{group[4:0], q[2:0]}``, group within the engine
     - ``H[2e+p]`` holds slot ``4q+p`` in bits 31:0 and slot ``4q+2+p`` in
       bits 63:32
   * - COV
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``{group[5:0], r[2:0]}``
     - entry ``2r`` in bits 31:0 and entry ``2r+1`` in bits 63:32, entry
       ``4i+j`` holding ``C[i][j]``, and entry 4 holding ``N``
   * - COEF
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``{group[5:0], j[1:0]}``
     - column ``j``, ``W[i][j]`` in bits ``12i+11:12i``

Byte ``b`` of a template word is at bits ``8b+7:8b``. A history slot holds the
four bytes ``y_0`` to ``y_3`` of one frame, byte ``e`` at bits ``8e+7:8e``, and
is written with a bit mask. Entry 4 of the covariance would hold ``C[1][0]``,
which equals ``C[0][1]``, so it holds the count instead. The template macros of
engine ``e`` are ``T4e`` to ``T4e+3`` and its history macros are ``H2e`` and
``H2e+1``.

A request granted in cycle ``t`` returns its data in cycle ``t+3``. The request
is registered at the macro pins and ``A_DOUT`` is registered before any logic,
the BIST compare included, because ``A_CLK`` to ``A_DOUT`` takes 6.47 ns at the
slow corner. ``A_DIN`` and ``A_BM`` need about 1.0 ns of hold at the slow
corner, so each macro's clock pin is taken about 0.5 ns ahead of its registers,
from a higher level of the tree. ``A_BM`` and ``A_BIST_BM`` are tied high
wherever whole words are written, and ``A_BIST_DIN`` is driven from one
background bit per macro.

The SRAMs have no reset. After a core reset the covariance array and counts
are cleared by the sweep. Coefficients and templates come only from the host.


BIST
====

Each SRAM has its own March controller on the macro's ``A_BIST_*`` port. Its
requests pass the macro's arbiter, with one idle cycle on each side of a change
of ``A_BIST_EN``. Each controller sits behind its own segment insertion bit in
the ring (as described in "Test Scheduling with Power and Resource Constraints
for IEEE P1687", section 1.4), so you enable controllers one by one and read back
their done and fail bits.

A run starts at a configuration transfer with ``bist_start`` = 1. The sample port
closes, and ``bist_session`` runs the enabled controllers in the fixed sessions
below, skipping sessions with no enabled controller. The first session starts
only when both engines are idle, so a refinement whose event was issued before
the port closed finishes its history reads and template writes first. A session
ends when all its controllers are done. This is the session-based scheme of the same thesis,
sections 2.2 and 3.2.1, with sessions fixed in hardware. The controllers run on
the core clock and the ring only starts and observes them, so the ring path
length does not affect the test time, and you may keep the segments open
(section 2.2) or close finished ones (section 2.3).

Every controller runs March C- with background 0 and then background 1:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``. That is 10
accesses per word and background, 20 per word in all, one access per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 24 16 18 32

   * - Session
     - Macros
     - Cycles
     - Time at 117.5 MHz
     - SRAM power (estimate)
   * - S0
     - T0 to T3
     - 10,240
     - 87 us
     - 4 x 8.2 = 33 mW
   * - S1
     - T4 to T7
     - 10,240
     - 87 us
     - 4 x 8.2 = 33 mW
   * - S2
     - H0 to H3
     - 5,120
     - 44 us
     - 4 x 8.2 = 33 mW
   * - S3
     - COV, COEF
     - 10,240
     - 87 us
     - 2 x 8.2 = 16 mW

A full run of all fourteen controllers in the four sessions takes 35,873 core
cycles (about 305 us), the idle cycles around every session included.
The sessions follow the resources. S0 and S1 each take one engine's templates
out of service, S2 the history and S3 the covariance and coefficients.

A March controller draws about 70 pJ x 117.5 MHz = 8.2 mW in its SRAM (70 pJ a
read and 80 pJ a write in the typical view), so all fourteen at once would draw
about 115 mW. The functional burst draws about 1.5 mW in all its SRAMs. That
figure comes from the access counts per frame at a refractory of 40 frames: 256
coefficient reads, 64 history writes, 12.8 noise vectors of 16 covariance
accesses each and 1.6 matches of 80 reads and 16 refinement writes, about 50 nJ
per 33.3 us frame. A single controller already exceeds it, so no BIST session
can stay below the burst's power. The heaviest BIST session is therefore signed
off as a third IR workload, with the same limit as the other two. S0 and S1 are
expected to be the heaviest. The power run takes its activity from the run of
all four sessions, so its figure is their mean; the heaviest session was not
measured alone (see the integration notes, Known limitations).

After the last session ``bist_busy`` falls, ``bist_done`` rises, ``bist_fail``
shows whether any controller failed, and the sample port may reopen. The
``done`` and ``fail`` bits of each controller are in its ``Bn`` segment. The
contents of every tested macro are lost. A session that takes COV while a noise
vector is being accumulated loses the rest of that vector, which does not matter
because the covariance must be cleared after the run anyway.


RTL freeze
==========

The RTL is frozen at commit 81bc6dc. The outline that follows from it is fixed:
a die of 3.918 x 2.424 mm and a core of 3.198 x 1.705 mm (origin 360, 359.10
um), at 52.1% utilization measured on the scan netlist at the floorplan by
``scripts/check_floorplan.py`` (run place_5). Coverage of the RTL by the
testbench is 98.9% of lines and 98.4% of branches, and coverage runs in CI
from the freeze on. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with that reason in ``runs/``.


Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - Macro area
     - 1.794 mm² (9 x 150,102 + 4 x 93,181 + 70,850 um²)
   * - Standard cells
     - 1.044 mm² after scan replacement, at the floorplan
   * - Core at 52% utilization
     - 3.198 x 1.705 mm (5.452 mm²)
   * - Die
     - 3.918 x 2.424 mm
   * - South pad row
     - 3.28 mm, 41 slots of 80 um, 33 used

Utilization is (standard-cell area + macro area) / core area, measured on the
scan netlist at the floorplan by ``scripts/check_floorplan.py``. The first
synthesis gave 58,785 logic cells against the 32,000 of the first estimate, so
the core was sized from the measured 1.044 + 1.794 = 2.838 mm², which at 52%
needs 5.46 mm². The core is four template macros wide (4 x 784.48 um and three
20 um halos, 3,198 um) and 451 rows of 3.78 um high, which gives 52.1%. The die
adds 360 um per side to the core (70 um seal-ring offset, 70 um bond pad,
180 um pad cell and 40 um core margin), so it is 3.918 x 2.424 mm. Its aspect
ratio of 1.62 is set by the row of four macros; a 3:2 die would need a taller
core and more area. A pad edge loses two 180 um corner cells and the 140 um
offset at each end, so the south row is 3.92 - 0.64 = 3.28 mm long, 41 slots of
80 um. It holds the 29 signal pads of the sample, event and trigger ports in the
previous part's order and two IO supply pairs.

The macro sizes are 784.48 x 191.34 um (512x64), 784.48 x 118.78 um (256x64)
and 596.48 x 118.78 um (256x48). Their pins are all on one long edge (Metal2)
and they block Metal1 to Metal4, so each macro row faces a logic band. From
north to south the core holds:

* T0 T1 T2 T3 (R0, pins south), flush with the north core edge
* engine 0's band, about 540 um high
* H0 on the west edge, H1 halfway and COEF on the east edge (MX, pins north),
  standing on H2, H3 and COV (R0, pins south) below them
* engine 1's band, about 540 um high
* T4 T5 T6 T7 (MX, pins north), flush with the south core edge

Each engine's band faces its four template macros and its two history macros,
so the 384 bits that an engine reads each cycle never cross another band. The
middle rows leave two passages of 422 um, one on each side of H1/H3, so no net
between the bands has to go more than about 400 um sideways to cross. With a
single passage of 800 um east of H1/H3, nets between the bands were routed
around the history macros and carried up to 1 pF (run route_7). Whitening,
covariance and the coefficient update gather beside COV and COEF, and
detection, history, the ring and the BIST sessions join the two bands through
the passages. H0 sits flush on H2, since their pin edges lie a whole number of
Metal3 tracks apart, and COEF stands 0.1 um above COV, so no routing gap is
left between the middle rows. Halos of 20 um sit on every macro side where no pins face. Macros sit on the site grid in x and rise from a row
boundary by the least amount (0.21 to 0.31 um) that puts a horizontal Metal3
track through the middle of their pins, which lie 0.26 um deep on the pin edge;
no cell row lies within 4 um of a pin edge, so no rail or strap via stands in
a pin field. Macros are flush with the core edge where they touch it, up to
that rise. The sample and event logic lies in engine 1's band
and reaches the south pads across T4 to T7 on TopMetal1.

An earlier arrangement with five rows of three macros and 150 um channels did
not route (29,329 tracks of global-route overflow after detailed placement),
because each engine channel had to carry its engine and the capture logic of
six macros.

Every SRAM signal pin must lie within 100 um (Manhattan, pin to cell centre)
of the cell that drives it or, for ``A_DOUT``, of its farthest load, which
``scripts/check_floorplan.py`` checks after detailed placement. The reach
follows from the pins' limits. ``A_DOUT`` may carry at most 64 fF, and a routed
signal wire on Metal2 to Metal5 extracts at about 0.22 fF/um with coupling
(58 fF on 260 um for ``A_DOUT[46]`` of H1 in run signoff_18), so the load gates'
5 fF leave about 270 um of routed wire. The inputs accept at most 0.595 ns of
slew, which an X1 register reaches at about 93 fF at the slow corner. At
100 um the wire carries about 22 fF, which leaves room for a detour of 160 um
at a crowded pin edge, as trial eco_20 met (89.8 fF on a net whose cells stood
side by side).

The cells at a macro's pins are the drivers of its input pins, with the
registers behind a driving gate (``A_MEN`` and ``A_BIST_EN`` are gated by
``scan_en``), and the read data cone from ``A_DOUT`` forward to the first
registers, about 230 to 360 cells a macro. Tie cells are left out. After
global placement each cell moves to the mean x of the pins it serves, in a
region in front of the pin edge as deep as the 4 um row-free strip plus the
rows that hold the cells at half density (34.24 um, 8 rows, for most macros),
and the detailed placer legalizes it there. The global placer diverges on
regions, so it places them freely at first, and places the rest of the logic
a second time from there with the pin cells held, so that their readers and
writers follow them. In front of the middle rows' pin edges a
partial blockage of the same depth lets the global placer fill at most 29% of
the strip. Each of a middle macro's 344 signal pins takes a Metal2 column of
0.48 um across a 784 um edge (21%), and the pin cells take half, so the rest of
the logic gets what is left.

The core supply enters through five VDD and five VSS pads on the north, east and
west edges. On the east and west edges they sit toward the south corners,
because the sample and event logic near the south pads lies farthest from them.


Power grid and IR drop
======================

Routing uses Metal1 to TopMetal2. The core grid is a ring on TopMetal1 and
TopMetal2, with vertical TopMetal1 and horizontal TopMetal2 straps (the layers'
preferred directions). The ring's VDD and VSS sides are 14 um wide and 5 um
apart, the space that the kit's TM2.bR asks beside a TopMetal2 line wider than
5 um over a parallel run of more than 50 um, and a TopMetal2 routing
obstruction 3.2 um wide on the core side of each TopMetal2 ring side keeps
routed wires 5.2 um from it. The TopMetal2 straps are 4.8 um wide, under the
rule's width. The pad cells' supply rails are on VDD, VSS, IOVDD and
IOVSS, and TopMetal2 straps join the core ring to the pad ring along the east
and west edges. The ring's top side ends 3 um short of the north pads' rails,
so the north VDD pad gets two TopMetal2 stubs, 20 um wide, from the ring's outer
(VDD) side to its TopMetal2 rail, and the VSS TopMetal1 straps under the north
VSS pad continue to its TopMetal1 rail, which lies nearer the core than its
VDD rail. Sign-off feeds each core supply net at the strap nearest each of its
five pads. Horizontal Metal5 straps
cross each SRAM's vertical Metal4 supply pins and land on TopMetal1, and
standard cells are fed by Metal1 rails.

The specification's limit is a static drop of at most 2% per rail at 1.25 times
the power of each workload. Static drop is linear in current, so the limit at
the measured power is 2% / 1.25 = 1.6%, which is 19.2 mV at the typical 1.2 V.
It is read at the typical corner with the supply pads as sources, for three
workloads. The figures below are from sign-off run signoff_33 (release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - Power
     - Worst drop per rail
   * - Functional burst (every group at its refractory limit, updates running)
     - 87.6 mW
     - 0.331% (3.97 mV)
   * - Random-fill shift
     - 44.3 mW
     - 0.142% (1.70 mV)
   * - BIST, all four sessions (the whole run; the heaviest session alone was not measured)
     - 97.5 mW
     - 0.361% (4.33 mV)

The chip is flat, so the whole budget belongs to this one level.


Trigger latency
===============

The latency is counted in core cycles from the pad showing the snippet's last
word (frame ``c+23``, channel ``4g+3``) to the rising edge of the trigger at its
pad. The target is 48 cycles without contention. The worst case is the earliest
legal arrival, 0 ns after the rising smp_clk edge, because the word then waits
longest for the falling-edge capture.

The table below is the budget from which the pipeline was planned. It totals 32
cycles, and the 16-cycle margin rests on early scoring. Scoring all four chunks
after the last word would take about 50 cycles and miss the target.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Wait for the falling-edge capture (65.1 ns)
     - 8
   * - FIFO pointer synchronizer, one cycle of phase, read
     - 4
   * - Last column's multiply-accumulate, rounding, saturation
     - 3
   * - Threshold, bypass into the reserved engine
     - 1
   * - Repeater stages from whitening to engine 0
     - 1
   * - Chunk 3 against four templates
     - 4
   * - Adder-tree drain, SAD accumulate, best of four, accept
     - 5
   * - Repeater stages from engine 0 to the south pads
     - 2
   * - Trigger map, transfer to the clk_div2 port register
     - 3
   * - Output pad into 5 pF (up to 5.4 ns at the slow corner)
     - 1
   * - Total
     - 32

The testbench drives the last word at 0 ns and at 55 ns after the rising edge
and reports the larger count, 24 cycles on the RTL against the budget's 32
and the target's 48 (run signoff_33). ``make latency-final``
runs the same cases on the final netlist without gate or wire delays, so it
shows that the netlist keeps the RTL's cycle count; the pads' own timing is
left to static timing.


Size
====

The first synthesis by the flow (ORFS synthesis with the ABC area script,
before scan insertion) gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Logic cells
     - 58,785
   * - Buffers inserted by synthesis, removed at the floorplan
     - 59,455
   * - Flip-flops
     - 8,151
   * - Logic cell area
     - 0.852 mm²

The figures per unit come from synthesizing each unit alone with Yosys's
default ABC script, so they do not add up exactly to the flow's total. The BIST
controller and the SRAM wrapper were synthesized once for each macro type and
multiplied by the number of macros (nine 512x64, four 256x64 with bit mask and
one 256x48).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Unit
     - Estimate
     - Cells
     - Flip-flops
     - Area (mm²)
   * - Match engines (two)
     - 12,000
     - 18,064
     - 2,064
     - 0.270
   * - SRAM wrappers (14) and host access
     - 2,500
     - 9,304
     - 2,722
     - 0.199
   * - Whitening
     - 3,000
     - 5,959
     - 544
     - 0.083
   * - Detection and history
     - 2,500
     - 4,481
     - 720
     - 0.074
   * - Coefficient update
     - 3,000
     - 3,513
     - 401
     - 0.052
   * - BIST controllers (14) and sessions
     - 5,000
     - 3,144
     - 363
     - 0.044
   * - Ring
     - 1,500
     - 2,859
     - 1,043
     - 0.074
   * - Covariance
     - 1,000
     - 2,161
     - 300
     - 0.035
   * - Ingress and event output
     - 1,400
     - 1,405
     - 276
     - 0.025
   * - Clocks and resets
     - 
     - 49
     - 17
     - 0.001
   * - Hold buffers on SRAM inputs
     - 2,000
     - 
     - 
     - 
   * - Total
     - 33,900
     - 50,939
     - 8,450
     - 0.856

The estimate column is the count made before synthesis. The design is about
59,000 cells against the specification's 32,000, with ``MATCH_LANES`` = 64 (two
engines), the planned value. The largest differences from the estimate are the
SRAM wrappers, which register every macro pin and the read data (2,566
flip-flops in the 14 wrappers), the match engines, the whitening multipliers,
and the ring's shift path, shadows and core copy of the configuration (1,043
flip-flops). Hold buffers are counted from the first placed run and must stay
under 10% of the cell area.

``MATCH_LANES`` = 32, one engine serving both halves of the groups, is not
built. It would remove one engine, about 6,000 cells by the estimate and one
sixth of the logic, and still leave the design far above 32,000 cells. The
specification's ceiling is 64,000 cells, twice the planned size, and the
sign-off size check allows 1.5 times that, buffers and tie cells aside.
