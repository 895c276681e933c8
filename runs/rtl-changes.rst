RTL changes after the freeze
============================

Each change after the freeze at commit 81bc6dc, with the report that gave its
reason and the runs that checked it.

Sample-port enable taken from a register
----------------------------------------

Reason: the crossings check of run signoff_8 failed on the sample-port enable.
``port_enable`` (``rtl/cocoon_core.sv``) is combinational logic of
``cfg.run``, ``cfg_valid``, ``sweep_done`` and the BIST session state, and it
fed the smp_clk synchronizer ``u_ingress.u_sync_enable`` directly. A step of
the session state from 01 to 10 could pulse it for a moment, and the
synchronizer could catch the pulse.

Change: the synchronizer now takes ``stream_q``, the core-clock register of
``port_enable`` that the read side already used (``rtl/ingress.sv``). The
write side opens and closes one core cycle (8.51 ns) later than before, within
the two smp_clk cycles of the synchronizer. The crossing entry in
``signoff/cocoon.toml`` names the register by its netlist name,
``stream_on`` (the module output it drives), after signoff_11 found no
crossing under ``stream_q``.

Checked: ``make lint`` clean; ``make bench`` on the RTL passed all 8 runs
(trigger latency 25 cycles, 0 dropped samples in the workload), run bench_9.
The layout runs route_9 to route_11 and the sign-off signoff_11 start from
this RTL.

Repairs after release 1.0
-------------------------

Five faults of release 1.0 (commit 7c91f63), each reached by legal input, were
mended in one change of the RTL. Each has a test that fails on the RTL of
release 1.0 and passes on the mended RTL. The bench figures below are from the
test's own run on each RTL, and all of them passed together in ``make bench``
at commit a189bbd (20 of 20 runs, trigger latency 24 cycles, 0 dropped
samples). Release 1.1, run signoff_30 at commit ee8bc11 (``runs/signoff.rst``),
is the layout of this RTL, which is unchanged from a189bbd.

Commands lost at a ring reset. ``xfer_cmd_q`` took ring_rst_n asynchronously,
while the shadow and ``xfer_cfg_q`` keep their values until the snapshot
request, so a ring reset that fell 1 to 23 ns after the update edge, with the
core's synchronizer already holding the toggle, let the core take the
configuration (``run`` = 1) without its MEM operation or ``bist_start``. Now
``xfer_cmd_q`` changes only when the ring issues a transfer or clears it with
the flags, and a flop of the toggle level at each transfer lets the core fire
the commands only at the toggle that issued them. The second take that follows
when the reset returns ``request_q`` to 0 copies the configuration alone.
ring_reset_command failed 318 of its 504 trials on release 1.0 and passes all
of them now. ``make ring-command-fault`` shows its check for a command that
acts twice failing on a ring that fires the commands at every take.

Refinement cut by a port close. While ``stream_on`` was 0, the match engine
cleared ``busy`` and ``refine_go`` during the write-back, and the read tags and
``refined_ready`` with ``stream_on``, although the event was already out. The
engine now keeps running while ``refine_go`` is set, and the BIST sequencer
starts its first session only when both engines are idle, because the
write-back reads the snippet again from the history, which session S2 takes.
refine_close failed 47 of its 88 trials on release 1.0, with 0, 4, 8 or 12 of
16 words refined after the event, and passes all of them now.

Noise from a cut frame. Detection chose the noise read of slot ``t-8`` from the
group's own vector count, and the slot of a frame that a word with
``smp_frame`` = 1 cut short still held frame ``f-32``. Whitening now keeps, for
each of the last eight frames, how many groups got a vector, and each vector
carries whether its group got vector ``t-8``; detection reports noise only
then. The reference model had the same fault and was mended with it. noise_cut
read C[e][e] = 20000 in all six cut groups on release 1.0 and reads 10000 now.

Requests switched by a reset within a cycle. The core reset and the FIFO
read-side reset asserted asynchronously, so registers outside the reset (the
SRAM wrappers' input registers and ``host_access.state_q`` among them) could
sample a request, grant or address that the reset was switching. The core,
its SRAM enables and the FIFO read side now take their resets from chains on
clk whose first stage alone has an asynchronous clear (``sync_reset_edge``),
so they assert just after a clk edge; the core and the enables share one
chain. The FIFO's read side gates ``stream_on``, ``word_valid`` and its
overflow compare with its reset, the chain's last stage, so the outputs close
through timed paths in the cycle where the clear takes effect. A reset while
clk is stopped acts once clk runs, which bench run resets_fifo checks. ``make
check-sram-inputs`` now also traces the cone of every register that samples an
SRAM request, grant, address or data; on release 1.0's RTL it found 431
registers in 127 groups, cleared by another reset, reaching 1,445 samplers,
and it passes now. ``tests/faults/core_reset_async_assert.patch`` makes it fail
again (432 registers in 128 groups reaching 1,445 samplers at commit a189bbd).

A first form of the read side, with the stream level cleared from the chain
and the pointers from a register one edge later, was replaced before any
layout: it let a sample reset set ``overflow`` whenever the write side's
overflow toggle was 1, because the synchronized toggle returned to 0 a cycle
before the read side's clear.

Left as found. ring_rst_n asserts asynchronously, so a ring reset that falls
within a flop's setup and hold window of the ring_clk edge at which an update
issues can leave that edge's loads of the shadows and flags partial while it
clears ``request_q``; the window is a flop's aperture once per access, and no
layout or bench run measured it. After a sample reset the FIFO's
write pointer and overflow toggle return to 0 before the read side's reset
asserts, and the read side's gate closes in the cycle in which their
synchronized copies can first change. If the pointer's synchronizer and the
reset chain resolve that moment a cycle apart, the core can take one stale
word just before the port closes, inside a vector that the close discards, and
``overflow`` can be set if the toggle was 1.
The refractory and noise-clear counts of detection count a group's vectors, so
after a cut frame they lag by one frame, which the interface leaves free.
Static timing does not follow a flop's clear-to-output arc, so the paths from
the reset chains through the cleared registers are not timed; the wrappers'
enables take the reset at the following edge, and the FIFO's stream level is
cleared through a timed path.

Repair after release 1.1
------------------------

Reason: in ``ring`` a transfer was pending while ``request_q`` differed from
``ack_sync``, and a ring reset clears both. The ring therefore took the return
of ``request_q`` to 0, which the reset itself causes and which the core takes
as the last transfer once more, as acknowledged, and issued at every ring_clk
edge while it was held in reset. When ``request_q`` was 1 at the reset, the
first such edge reloaded ``cfg_shadow_q``, ``bist_enable_q``, the MEM shadows
and the transfer flags while the core's take of the returned toggle could
still be open. In zero-delay simulation the take then copies nothing, because
``xfer_cfg_q`` is already 0; in silicon the new values reach the core's copy
registers over paths of up to 8.51 ns, so a reload edge just before the copy
edge could leave the core's configuration mixed with the reset values.

Change (``rtl/ring.sv``): two flops with the ring reset, ``ack_valid_q``,
follow the two stages of the acknowledgment synchronizer, and a transfer is
pending while ``ack_valid_q[1]`` is 0 or ``request_q`` differs from
``ack_sync``. The ring thus issues nothing while it is held in reset, and after
the release it issues its snapshot request only once ``ack_sync`` carries the
core's acknowledgment again and that equals ``request_q``. The snapshot comes
two ring_clk edges later than before: a capture at the ninth edge after the
release reads it, against the seventh (interface, section Access protocol).
The repairs of release 1.1 stand: the commands still fire only at the toggle
that issued them.

Checked: ``tb/core_probe.sv`` gained a transfer probe that fails a run when
one of those registers changes while the core's take of the current level of
``request_q`` is open. On the RTL of release 1.1, restored by
``tests/faults/ring_issue_in_reset.patch`` (``make ring-take-fault``),
ring_reset_cfg with seed 1 counted 76 such changes in its 384 trials, while its
configuration checks passed. On the mended RTL ring_reset_cfg and
ring_reset_command pass with none, and ``make bench`` passes every run with
the probe built in. A ring-only simulation of the release put the first issue
at the fifth ring_clk edge after the rise of ring_rst_n (the third before) and
the status snapshot at the eighth (the sixth before).

