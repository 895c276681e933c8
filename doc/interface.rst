====================
Cocoon-SSP interface
====================

Cocoon-SSP has three functional ports, each on its own clock. Samples enter on
the sample port with a forwarded clock, events and triggers leave on the event
port with a forwarded half-rate core clock, and you control the chip through a
serial register ring on ring_clk. A test port adds scan and the test mode pins.
The function behind the ports is described in the
`specification <specification.rst>`_.


Ports
=====

Timing is given at the pads. An input delay is the time after the reference
clock edge at which the board may still change the input. An output delay is
the setup time that the chip leaves to the receiver before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Edge
     - Clock
     - Timing
   * - clk
     - in
     - north
     - 
     - 117.5 MHz (8.51 ns) in func, 25 MHz in capture, 100 MHz in shift
   * - rst_n
     - in
     - north
     - async
     - Low for at least 400 ns. Resets the core and the event port.
   * - smp_clk
     - in
     - south
     - 
     - 7.68 MHz (130.2 ns), forwarded with the samples. It may pause between
       words, and it may stop while smp_rst_n is low.
   * - smp_frame
     - in
     - south
     - smp_clk
     - Input delay 0 to 55 ns after the rising edge, captured on the falling
       edge
   * - smp_valid
     - in
     - south
     - smp_clk
     - As smp_frame
   * - smp_data[11:0]
     - in
     - south
     - smp_clk
     - As smp_frame
   * - smp_rst_n
     - in
     - west
     - async
     - Low for at least 261 ns. Resets sample capture and the FIFO.
   * - evt_clk
     - out
     - south
     - 
     - clk_div2 forwarded (58.75 MHz), 5 pF load. Held low while the core is
       in reset.
   * - evt_valid
     - out
     - south
     - evt_clk
     - Output delay 7.5 ns maximum, 0 ns minimum, 5 pF load
   * - evt_data[7:0]
     - out
     - south
     - evt_clk
     - As evt_valid
   * - trig[3:0]
     - out
     - south
     - evt_clk
     - As evt_valid
   * - ring_clk
     - in
     - east
     - 
     - 10 MHz (100 ns), must run continuously
   * - ring_rst_n
     - in
     - east
     - async
     - Low for at least 200 ns. Resets the ring. Keep ``ring_cs`` at 0 until
       the third rising edge of ring_clk after it rises (see Access protocol).
   * - ring_cs
     - in
     - east
     - ring_clk
     - Input delay 0 to 45 ns after the rising edge, sampled on the rising edge
   * - ring_di
     - in
     - east
     - ring_clk
     - As ring_cs
   * - ring_do
     - out
     - east
     - ring_clk
     - Changes after the rising edge, output delay 45 ns maximum, 0 ns minimum,
       5 pF load
   * - test_mode
     - in
     - west
     - static
     - 0 in func, 1 in capture and shift
   * - scan_en
     - in
     - west
     - clk
     - 1 in shift only
   * - scan_in[7:0]
     - in
     - west
     - clk
     - In test, input delay 0 to 16 ns
   * - scan_out[7:0]
     - out
     - east
     - clk
     - In test, output delay 16 ns maximum, 0 ns minimum. Low outside test
       mode.

In capture and shift every port other than a clock has 16 ns input and output
delay with a minimum of 0 ns, and the sample, ring and event-port domains run on
a group clock. The rest of this document describes the func mode.


Sample port
===========

A frame is 256 words in channel order. ``smp_frame`` is 1 with the word of
channel 0, and a word is taken at a falling edge of smp_clk when ``smp_valid``
is 1. The board changes the inputs 0 to 55 ns after the rising edge, and the
falling edge at 65.1 ns captures them.

The port is open when ``run``, ``cfg_valid`` and ``sweep_done`` are 1,
``bist_busy`` is 0 and both FIFO sides are out of reset. While the port is
closed every word is ignored. After it opens, words are discarded until the
next one with ``smp_frame`` = 1, and that frame is frame 0. Words after channel
255 are discarded until the next ``smp_frame``. A word with ``smp_frame`` = 1 in
the middle of a frame, for example after a lost word, starts the count again at
channel 0. The group that was cut short, and every group after it, then gets
no vector in that frame, and none of these groups accumulates the vectors of
frames ``f-8`` and ``f`` as noise (specification, section Noise selection).
How that frame counts toward the group's refractory period and the timing of
its snippet, and what a snippet whose window covers it contains, are free.
Whenever the port closes, the frame in progress is discarded (see the restart
of the sample port in the specification).

The FIFO holds eight words and the core empties it far faster than it fills.
If a word ever meets a full FIFO, the word is lost and the sticky status bit
``overflow`` is set.


Event port
==========

``evt_valid``, ``evt_data`` and ``trig`` change with the rising edge of
clk_div2, and ``evt_clk`` is clk_div2 forwarded. Sample them on the next rising
edge of ``evt_clk``. The chip guarantees 7.5 ns of setup before that edge and
0 ns of hold after it.

Each cycle of ``evt_clk`` carries at most one event. ``evt_valid`` is 1 for one
cycle per event, with the code ``{group[5:0], template[1:0]}`` on ``evt_data``.
``trig[t]`` is 1 for exactly that cycle when trigger ``t`` fires for the event.
Events leave in the order in which they were accepted. Of two events accepted
in the same core cycle, the one from engine 0 leaves first.


Control ring
============

The ring is a serial path of registers between ``ring_di`` and ``ring_do`` with
a shadow copy behind every writable field. ring_clk must run continuously at
10 MHz. The synchronizers, the configuration transfer and the status snapshot
all run on it, also while ``ring_cs`` is 0.

Access protocol
---------------

``ring_cs`` and ``ring_di`` are sampled on the rising edge of ring_clk, and
``ring_do`` changes after the rising edge. An access has three kinds of edge:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Edge
     - Condition
     - Action
   * - Capture
     - the first rising edge with ``ring_cs`` = 1 after an edge with
       ``ring_cs`` = 0
     - Every stage of the active path loads its capture value.
   * - Shift
     - every later rising edge with ``ring_cs`` = 1
     - The path moves one place toward ``ring_do`` and ``ring_di`` enters at
       the far end.
   * - Update
     - the first rising edge with ``ring_cs`` = 0 after an access
     - Every writable field of the active path, SIB bits included, copies into
       its shadow. A configuration transfer to the core and a status snapshot
       start.

Position 0 of the path drives ``ring_do``. After the capture edge ``ring_do``
shows bit 0 of the captured path. At shift edge ``i`` (1 to ``L``) you sample
captured bit ``i-1`` on ``ring_do`` and present new bit ``i-1`` on ``ring_di``.
Both directions are least significant bit first. You must shift exactly ``L``
bits, the length of the active path, so ``ring_cs`` is 1 for ``L+1`` rising
edges. Between two accesses, keep ``ring_cs`` at 0 for at least four rising
edges of ring_clk, the update edge included. The configuration transfer and the
status snapshot need that time, and a capture that comes sooner loads the
snapshot of the access before. An access of the reset path then takes 223
ring_clk cycles (22.3 us), ``L`` + 5 in general.

The ring leaves reset through a two-flop synchronizer. It ignores ``ring_cs``
while ring_rst_n is low and at the first two rising edges of ring_clk after
ring_rst_n rises, or the first three when the rise falls inside an edge's setup
time. An access whose capture falls on one of those edges reads its path one or
two places late, so keep ``ring_cs`` at 0 for them and let the first capture
come on the third edge at the earliest. STATUS reads 0 until the status
snapshot that the ring requests after the reset has arrived. Counted from a
rise outside the setup time, a capture at the third to eighth edge reads STATUS
as 0, and a capture from the ninth edge on reads the snapshot.

Path
----

From ``ring_do`` the path is built as follows. A segment behind a segment
insertion bit (SIB) sits just after its SIB, farther from ``ring_do``, and is in
the path only while its SIB is 1 (see "Test Scheduling with Power and Resource
Constraints for IEEE P1687", section 1.4). A SIB written in one access changes
the path from the next access. At capture, CFG, every SIB and the enable bit of
every open ``Bn`` load their shadows, so you read back what the last accepted
update wrote.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Stage
     - Bits
     - Notes
   * - STATUS
     - 32
     - capture only, positions 0 to 31
   * - CFG
     - 171
     - positions 32 to 202, CFG bit ``b`` at position ``32+b``
   * - SIB_MEM
     - 1
     - position 203
   * - MEM
     - 80
     - only while SIB_MEM is 1
   * - SIB_B0, B0 to SIB_B13, B13
     - 1 + 4 each
     - each ``Bn`` only while ``SIB_Bn`` is 1

All SIBs reset to 0. The path lengths that you will use most are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Open segments
     - Length
     - Access with idle edges (ring_clk cycles)
   * - none (after ring reset)
     - 218
     - 223
   * - MEM
     - 298
     - 303
   * - all Bn
     - 274
     - 279
   * - MEM and all Bn
     - 354
     - 359

In general the length is 218, plus 80 with MEM open, plus 4 for every open
``Bn``. With MEM closed, ``SIB_Bn`` sits at position ``204 + n`` plus 4 for
every open segment ``Bm`` with ``m < n``.

Configuration transfer
----------------------

Every accepted update transfers the whole CFG shadow to the core by a toggle
handshake, and the shadow stays stable until the core acknowledges. The
transfer is pending from the update edge until the acknowledgment returns,
which takes less than the four idle edges. An update edge that arrives while a
transfer is pending is dropped with everything it carries. The shadows keep the
values they had, no command or memory operation starts, and the sticky status
bit ``update_lost`` is set. This also happens during a core reset, because the
transfer that the ring requests for the core stays pending until the reset
ends. Keep every CFG field at the value you want in every access, because even
a pure read of STATUS writes the configuration again.

The command bits ``clear_flags`` and ``bist_start`` and the MEM operation act
only at a transfer caused by an accepted update that carries them. Write the
command bits back to 0 in your next access. The transfer that the core requests
when it leaves reset carries the configuration only, so a command is never run
twice. ``cfg_valid`` shows that the core holds a configuration.

A ring reset resets the shadow, the SIBs and the segments but not the core's
copy. After it the ring requests a transfer that takes a status snapshot only,
and the core keeps its configuration. The ring reset returns the request toggle
to 0, and the core takes the last transfer again but copies only its
configuration, so a command never acts twice. The shadow and the transfer flags
keep their values through the reset and take their reset values at the ring's
request, which waits until the core has acknowledged the returned toggle, so a
ring reset during a transfer leaves the core with either the old or the new
configuration, never a mix. The first access after the ring reset transfers the
CFG that you shift in, so it must carry the whole configuration. The command
bits and the MEM operation arrive with the configuration that carries them or
not at all, also when ring_rst_n falls during the transfer.

CFG
---

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Bits
     - Field
     - Reset
     - Function
   * - 7:0
     - thr
     - 64
     - Threshold on ``abs(y_i)``
   * - 14:8
     - refractory
     - 40
     - Frames between taken crossings of a group. Values below 40 act as 40.
   * - 30:15
     - accept
     - 0
     - A match is accepted when its best SAD is below this value. 0 accepts
       nothing.
   * - 33:31
     - mu_k
     - 4
     - Update step ``mu = 2^-k`` with ``k = 2 + mu_k``
   * - 34
     - update_en
     - 0
     - Enables noise accumulation and the coefficient update
   * - 35
     - refine_en
     - 0
     - Enables template refinement
   * - 36
     - run
     - 0
     - Opens the sample port
   * - 37
     - clear_flags
     - 0
     - Command. Clears the sticky bits clamp, overflow and refine_cancel at
       the transfer, and update_lost at the update edge.
   * - 41:38
     - trig_en[3:0]
     - 0
     - Enables trigger ``t``
   * - 49:42
     - trig_unit[0]
     - 0
     - Event code compared for trigger 0
   * - 57:50
     - trig_mask[0]
     - 0
     - Bits of the event code compared for trigger 0
   * - 65:58
     - trig_unit[1]
     - 0
     - As trigger 0
   * - 73:66
     - trig_mask[1]
     - 0
     - As trigger 0
   * - 81:74
     - trig_unit[2]
     - 0
     - As trigger 0
   * - 89:82
     - trig_mask[2]
     - 0
     - As trigger 0
   * - 97:90
     - trig_unit[3]
     - 0
     - As trigger 0
   * - 105:98
     - trig_mask[3]
     - 0
     - As trigger 0
   * - 169:106
     - group_hold[63:0]
     - 0
     - Stops refinement, noise accumulation and update of group ``g`` (bit
       ``106+g``)
   * - 170
     - bist_start
     - 0
     - Command. Starts a BIST run of the enabled controllers.

Trigger ``t`` fires for event ``v`` when ``trig_en[t]`` is 1 and
``(v & trig_mask[t]) == (trig_unit[t] & trig_mask[t])``.

STATUS
------

STATUS is loaded at the capture edge from the snapshot that the core takes two
core cycles after it receives a transfer, that is, shortly after your previous
accepted update. The snapshot shows the first effect of the commands that the
transfer carried. Right after a memory operation on memory 0 to 13 it always
shows ``mem_busy`` = 1, and right after ``bist_start`` it shows ``bist_busy`` =
1. Only
``update_lost`` is read at the capture edge itself.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - cfg_valid
     - The core holds a transferred configuration since its last reset.
   * - 1
     - sweep_done
     - The covariance clear after core reset has finished.
   * - 2
     - port_open
     - The sample port accepts words.
   * - 3
     - clamp
     - Sticky. An update clamped an element of ``D`` or ``W'``.
   * - 4
     - overflow
     - Sticky. A sample word was lost because the FIFO was full.
   * - 5
     - bist_busy
     - A BIST run is in progress.
   * - 6
     - bist_done
     - Sticky until the next ``bist_start``. The last BIST run has finished.
   * - 7
     - bist_fail
     - A controller of the last BIST run failed.
   * - 8
     - mem_busy
     - A host memory operation is in progress.
   * - 9
     - update_lost
     - Sticky. An update arrived while a transfer was pending and was dropped.
       Cleared by an accepted update with ``clear_flags`` = 1 and by a ring
       reset.
   * - 10
     - refine_cancel
     - Sticky. A host write cancelled a pending refinement.
   * - 15:11
     - 
     - 0
   * - 31:16
     - event_count
     - Events accepted into the event queue since core reset, wrapping at
       2^16

MEM
---

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Function
   * - 1:0
     - op
     - 0 nothing, 1 read, 2 write, 3 broadcast write
   * - 5:2
     - mem
     - Memory number, see below
   * - 14:6
     - addr
     - Word address. ``addr[8]`` is ignored for 256-word macros.
   * - 15
     - 
     - 0
   * - 79:16
     - data
     - Write data. At capture it loads the result of the last completed read.
       After a ring reset it reads 0 or the result of the last completed read
       until the next read completes, and a core reset keeps it.

At capture only ``data`` is loaded, and the other fields keep the values that
you shifted in last time.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Memory number
     - SRAM
     - Words
     - Broadcast covers every address with the same
   * - 0 to 7
     - T0 to T7
     - 512
     - ``addr[3:0]`` (32 words)
   * - 8 to 11
     - H0 to H3
     - 256
     - ``addr[2:0]`` (32 words)
   * - 12
     - COV
     - 512
     - ``addr[2:0]`` (64 words)
   * - 13
     - COEF
     - 256
     - ``addr[1:0]`` (64 words)
   * - 14 and 15
     - none
     - 
     - An operation is ignored and does not set ``mem_busy``.

The word layouts are given under Memories in the specification. For COEF only
``data[47:0]`` is written and read, and the upper bits read as 0.

Bn
--

``Bn`` belongs to the BIST controller of memory number ``n``. Its ``done``,
``fail`` and ``busy`` are loaded at capture from the status snapshot, like
STATUS.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Field
     - Function
   * - 0
     - enable
     - Writable, captured back. The controller takes part in the next run.
   * - 1
     - done
     - Capture only. The controller finished its own last run. Cleared when
       its session starts.
   * - 2
     - fail
     - Capture only. The controller found a mismatch in its own last run.
       Cleared when its session starts.
   * - 3
     - busy
     - Capture only. The controller is running.


Host memory access
==================

You reach every SRAM through the MEM segment. Open it first by writing
``SIB_MEM`` = 1. At each accepted update with ``op`` other than 0 the core
starts the operation, at the lowest priority on that SRAM, and ``mem_busy`` is
1 until it has finished. An operation that arrives while another is in progress
is ignored. Start an operation only in an access whose STATUS shows
``mem_busy`` = 0. STATUS is shifted out before you shift in ``op``, so you can
decide within the same access. Because the snapshot after an operation on
memory 0 to 13 always shows ``mem_busy`` = 1, the access that follows an
operation must carry ``op``
= 0, and every operation takes at least two accesses.

Read
   Shift ``op`` = 1 with ``mem`` and ``addr``. Repeat accesses with ``op`` = 0
   until STATUS shows ``mem_busy`` = 0. The ``data`` captured in that same
   access is the word read, so a checked read takes three accesses. To read a
   block, shift the next address with ``op`` = 1 in the access that returns
   the previous word, two accesses per word.

Write
   Shift ``op`` = 2 with ``mem``, ``addr`` and ``data``. The write has finished
   when a later STATUS shows ``mem_busy`` = 0.

Broadcast write
   Shift ``op`` = 3. The data is written to the same word of every group, at
   every address whose non-group bits equal those of ``addr``. One broadcast
   loads a starting coefficient column or template word into all groups, or
   clears or preloads one covariance word of every group. ``mem_busy`` stays 1
   until the last of the 32 or 64 writes.

Set a group's hold bit before you load its coefficients, templates or
covariance, so that no refinement, accumulation or update of that group
competes with you. Noise vectors of the group that were queued before the hold
bit arrived are still accumulated, within 512 core cycles (4.4 us) of the
transfer that carries the hold bit while no BIST session holds COV or the
history. At that transfer at most six of the group's vectors are in flight
(four in the noise queue, one fetched and one being accumulated). Each takes 16
COV accesses in 16 cycles, since accumulation comes before the update and the
host, and the rest of the bound is left for the history reads that fetch them
behind history writes and snippet reads. Write the group's covariance in an
access after the one that sets the hold bit.

Response times
==============

The chip carries out every ring request within the times below. They hold when
no BIST session owns the macro and no covariance sweep is running.

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - Action
     - Counted from
     - Takes effect
   * - Configuration transfer, commands included
     - update edge
     - 30 to 900 ns later
   * - Host read or write, broadcast included
     - update edge
     - 30 to 3,000 ns later
   * - Transfer of the shadow and the reopening of the sample port after a
       core reset (the sweep starts two cycles after release and takes 512
       cycles, 4.36 us)
     - release of rst_n
     - 4.3 to 9 us later
   * - Reopening of the sample port after a sample reset
     - release of smp_rst_n
     - 150 to 1,200 ns later

A frame that starts before the port has reopened is not accepted, and the
first ``smp_frame`` after it is frame 0.


Requests that meet
==================

Every SRAM is single-port with one arbiter. Functional requests have priority
over host requests, and a BIST session owns its macros exclusively. The table
gives the outcome, or states that the order is free, wherever requests can meet
on one SRAM or resource.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Resource
     - Priority
     - Outcome
   * - COEF
     - whitening reads, update writes, host
     - Whitening fetches coefficient columns up to four words ahead. The
       update locks a group while it rewrites the group's four columns, and
       whitening's fetch of the group's first column then waits up to about 12
       core cycles. The 8-word sample FIFO absorbs the wait. The new columns
       are written between two of the group's vectors, never across one, so
       every vector is whitened entirely with the old or the new matrix. A host
       read returns the old or the new column, and that order is free.
   * - H
     - history writes, snippet reads, noise reads, host
     - A history write is never delayed. A snippet is read before its group's
       next vector overwrites the snippet's oldest frame. The last frame of a
       snippet reaches the engine by bypass, not from the SRAM.
   * - T
     - engine reads and refinement writes, host
     - A refinement write completes before the next match of the same group
       reads that template. A host write to a chunk of the template being
       refined that lands before the refinement reads that chunk again is
       refined by one step with the rest. One that lands after that read and
       before the write-back cancels the write-back of the chunk in all four
       macros of the engine and sets ``refine_cancel``, so the host's data
       stays. A broadcast write acts on every refinement it covers in the same
       way. A host read returns the template before or after a refinement, and
       that order is free. Set the group's hold bit before you load its
       templates to avoid both cases. A core reset during a refinement stops
       the write-back, and each template word then holds its old or its
       refined value.
   * - COV
     - accumulate, update read and clear, host
     - The sweep after core reset runs while the sample port is closed, so it
       meets no accumulate or update, and host requests wait until it ends. A
       host read of a group that is accumulating sees the covariance before or
       after any one accumulate, and that order is free. A host write to a
       group that is accumulating can be lost between an accumulate's read and
       its write, so set the group's hold bit first (see Host memory access).
       A BIST run that starts before the sweep after a core reset has ended
       holds the sweep until the run ends. ``sweep_done`` rises after the run,
       and only then can the port open.
   * - Match engine
     - order of reservation
     - Two groups of one engine that complete snippets in the same frame are
       served in the order of their reservations, and the second waits. That
       is contention, and the 48-cycle latency target does not apply to it.
   * - Event port
     - order of acceptance
     - One event per evt_clk cycle. Of two events accepted in the same core
       cycle, the one from engine 0 leaves first.
   * - Configuration transfer
     - the transfer in progress
     - An update while a transfer is pending, or during a core reset, is
       dropped and sets ``update_lost``. A ring reset during a transfer leaves
       the core with the old or the new configuration, and which one is free.
   * - Host memory operation
     - the operation in progress
     - An operation that arrives while another is in progress is ignored. A
       core reset during a host write or broadcast stops it. Every word it
       covers then holds either the old or the new data.
   * - BIST
     - the run in progress
     - ``bist_start`` while ``bist_busy`` is 1 is ignored. The first session
       waits until both engines are idle, so it never takes the history or
       templates from a refinement in progress.
   * - Any SRAM under BIST
     - BIST session
     - A host access to a macro of the running session waits until the
       session ends, with ``mem_busy`` at 1. Functional traffic is stopped
       because the sample port is closed.


BIST control
============

Open ``SIB_Bn`` for the controllers that you want, set their ``enable`` bits,
and write ``bist_start`` = 1 in an access, then 0 in the next. The sample port
closes and the enabled controllers run in the fixed sessions S0 (T0 to T3), S1
(T4 to T7), S2 (H0 to H3) and S3 (COV and COEF). Poll STATUS until
``bist_done`` is 1, then read ``bist_fail`` and each controller's ``done`` and
``fail``. The contents of every tested macro are lost. Reload coefficients and
templates before you set ``run`` again, and clear the covariance words of every
group (eight broadcast writes of 0 to COV) if COV was tested.

Enables written in the access that carries ``bist_start`` take part in that
run. A memory operation in that access on a macro of the run is carried out
before or after its session, and which one is free.
