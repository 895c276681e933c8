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
