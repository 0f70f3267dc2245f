==============================================
Release 4.0 Reset Timing of the SRAM Inputs
==============================================

1. Runs
=======

The clocked core reset cleared the registers behind the SRAM-pin registers
on their clear pins, and static timing leaves the arcs from a clear pin to
a register's output out of every path. The project's new check, ``make
reset-timing``, times the final layout with those arcs enabled. It failed
on the layout of the RTL as released, and passes on the layout of the
mended RTL. All runs used 8 threads with ``build/`` a link under
``/var/cache``.

================  ========  ==========================================================
Run               Commit    What
================  ========  ==========================================================
route-reset-0     4ef78d9   layout of the released RTL, rebuilt in a worktree (final
                            DEF ``c584797c...``)
reset-timing-1    f5d29be   ``make reset-timing`` on route-reset-0: FAIL, setup
                            -2.264 ns at the slow corner at 405 of 2,227 SRAM inputs
route-reset-1     ce160a6   layout of the mended RTL: final func setup +0.412 ns
                            (slow), hold +0.039 ns (fast) on the kit's Liberty
reset-timing-2    ce160a6   ``make reset-timing`` on route-reset-1: PASS, setup
                            +0.860 ns (slow), hold +0.059 ns (fast)
reset-synth-1     ce160a6   ``make reset-timing-synth`` at both sizes: no path through
                            a clear pin to an SRAM input; the 3.1 netlist has 398
signoff-40        ce160a6   ``make signoff-4.0`` (``--record``): SIGNOFF PASS, 30
                            checks; mutants 27 of 30 and 17 of 20
own-checks-       ce160a6   every own check passes but ``timer-compare`` and
large-4                     ``metal-fill-windows`` (section 5)
fill-timing-5     ce160a6   ``make metal-fill-timing``: the fill costs 41 ps of setup
                            and 7 ps of fast hold, every slack positive
release-10        ce160a6   ``--release``: SIGNOFF PASS, 31 checks
drc-extra-11      ce160a6   the kit's extra rules on the GDS: 0 markers in 862 rules
================  ========  ==========================================================

2. Cause
========

The check's endpoints are every macro input that a register drives and
the data inputs of those registers (684 registers in 4.0). On the layout
of the released RTL, 942 of the 2,227 endpoints were reached through a
clear pin from ``u_core_reset.g_clocked.stage4``, and 405 of them missed
the next edge at the slow corner. On the worst path the reset left
``stage4`` at 2.52 ns (clock latency included), passed the reset's test
multiplexer and 17 buffers to the clear pin of
``u_tables.u_match.entry_checking[3]``, whose output changed at 6.26 ns,
and reached ``u_tables.u_endpoints.pin_data[126]`` through 34 cells at
11.99 ns against a required 9.72 ns::

   reset-timing: slow setup worst slack -2.264 ns at 2227 SRAM inputs, 942 reached through a clear pin, 405 under 0.000 ns: FAIL
   reset-timing: fast hold worst slack 0.027 ns at 2227 SRAM inputs, 942 reached through a clear pin, 0 under 0.000 ns: PASS

The registers that the clear pins reached were found from the netlist:
660 flops in the data cones of the SRAM-pin registers, among them the
permit table's 256 way-code flops and the probe kind, which drive the
permit macros' enables directly. They lie in 21 always blocks of the
parser, checker, match engine, lease sweeper and the three tables.

3. Fix
======

Those 21 blocks take ``rst_n`` on the clock edge instead of on the clear
pin, 890 flops of the 2,555 that the reset cleared on their clear pins
(1,665 remain, none of them behind an SRAM input). The way-code clock gate
opens while ``rst_n`` is low. A register then takes its reset value at the
edge after ``rst_n`` asserts, and the SRAM-pin registers take it over an
ordinary one-cycle path. The release of the reset is unchanged, because a
register with a clear pin also leaves reset at the first edge after
``rst_n`` rises. The bench of both sizes and the unit benches, the
``pins`` runs included, pass on the mended RTL.

4. Figures
==========

The worst setup slack of each group of SRAM inputs at the slow corner on
the kit's Liberty, before and after the change, is listed below.

==============================  ===========================  ===========================
Group                           reset-timing-1 (ns)          reset-timing-2 (ns)
==============================  ===========================  ===========================
permit enable, write            -0.952, -0.735               +2.025, +1.628
permit address, data            -0.599, -1.195               +1.596, +1.613
permit way codes, probe kind    -2.012, -0.347               +0.871, +2.285
permit macro enables            -1.708                       +0.973
endpoint enable, write          -0.313, -0.871               +2.533, +2.107
endpoint address, data          +0.719, -2.264               +3.397, +0.860
participant enable, write       +0.424, -0.258               +3.943, +3.370
participant address, data       -1.398, -1.806               +1.443, +0.926
SRAM inputs through a clear pin 942                          6 (scan data inputs)
==============================  ===========================  ===========================

The six endpoints left through a clear pin are scan data inputs of
SRAM-pin registers whose chain neighbour has a clear pin; the scan enable
is held low in the functional mode, and each meets setup by 3.9 ns or
more. The figures of the whole layout are listed below.

========================================  ================  ================
Figure                                    signoff-39        signoff-40
========================================  ================  ================
Setup, sign-off's Liberty (func slow)     +0.761 ns         +0.670 ns
Setup, kit's Liberty                      +0.445 ns         +0.412 ns
Hold, slow and fast                       +0.172, +0.054    +0.193, +0.065
Cells, synthesis / placed                 48,154 / 60,628   47,908 / 59,793
Paths within 5 %, worst error             200, 2.32 %       200, 4.28 %
Clock spread                              0.171 ns          0.170 ns
Power on the workload                     48.60 mW          48.37 mW
Margins net: place, tree, global route    0.578, 0.358,     0.582, 0.055,
                                          0.516             0.367
========================================  ================  ================

signoff-39 judged the layout of f0afb5d. The power figure is sign-off's
estimate at the typical corner with the kit's typical SRAM Liberty.

5. Not Checked
==============

``make reset-timing`` times the functional mode only, on the kit's
Liberty and the flow's extraction. Two own checks fail on signoff-40 and
are listed in ``tb/pending``. The timer comparison reads the ten reply data
outputs 75.1 ps worse in fast hold in the flow's timer than in sign-off
(0.086 to 0.090 ns against 0.161 to 0.165 ns, with sign-off's reference
register), and every register endpoint within 0.4 ps; the new layout put
these outputs among the 100 worst hold endpoints of the flow's reading,
which is the pessimistic one. Three Metal4 windows of the filled copy lie
at 23.99 to 24.74 % against 25 %, where signoff-39 had two. ``make
power-runs`` and ``make fill-drc`` were not run on the new layout. The worktree releases 1.0 to 3.1 were not built again and
carry the fault.
