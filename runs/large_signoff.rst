==================================
Release 4.0 Layout and Sign-off
==================================

1. Runs
=======

The runs that decided the layout are listed below. All ran at 8 threads
with ``build/`` a link under ``/var/cache``.

===============  ========  ===========================================================
Run              Commit    What
===============  ========  ===========================================================
route-large-1    35d889c   first route; the clock balance stage brought the spread from
                           0.311 to 0.166 ns and stopped on a loss of 3 ps at +0.469 ns
route-large-2    98662fe   balance may spend setup above 0.25 ns; final +0.466 ns
signoff-33       250304d   SIGNOFF PASS, but requirement 11 failed (one path at
                           5.67 %) and requirement 12 failed at placement (0.163 ns)
route-large-3    b7dcf16   placement setup margin 0.50 ns
signoff-35       40108ee   ``--record``: SIGNOFF PASS, 30 checks
release-8        40108ee   ``--release``: SIGNOFF PASS, 31 checks
===============  ========  ===========================================================

2. Requirements 11 and 12
=========================

On the layout of signoff-33 one of the 200 worst paths, from the permit
read register ``rd_q[150]`` to the match engine's ``fifo_rd[1]``, read
5.67 % fast at global route. Its data part was 10 % fast, from three long
nets between the columns on weak drivers. The worst of them, 300 um out of
an ``xnor2_1``, had its global route on Metal5 and was routed on Metal3 in
the east channel, where it took 86 fF against 62 fF estimated. The
placement stage also read the worst endpoints 0.163 ns more optimistic than
sign-off after its margin of 0.30 ns. The placement margin became 0.50 ns;
its repair buffers and sizes those paths, so their estimates no longer hang
on one layer choice. The figures before and after are listed below.

========================================  ================  ================
Figure                                    signoff-33        signoff-35
========================================  ================  ================
Paths within 5 %, worst error             199, 5.67 %       200, 3.83 %
Placement net of margin vs sign-off       0.752 / 0.589     0.535 / 0.570
Tree net of margin vs sign-off            0.422 / 0.589     0.194 / 0.570
Global route net of margin vs sign-off    0.527 / 0.589     0.339 / 0.570
Setup, sign-off's Liberty                 +0.589 ns         +0.570 ns
Setup, kit's Liberty                      +0.466 ns         +0.362 ns
Hold, fast                                +0.038 ns         +0.035 ns
Placed cells                              58,232            60,030
Power on the workload                     48.064 mW         48.066 mW
========================================  ================  ================

The larger repair costs 0.10 ns on the kit's Liberty and adds about 1,800
cells at no measurable power. The worst path is now the extractor's prefix
match on both Liberty files.

3. Sign-off
===========

The whole run gave::

    SIGNOFF PASS ddsfw_large: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.570 ns and hold +0.113 / +0.035 ns, capacity 512 and 1,024,
7.68 Gb/s, 3.23 cycles per check, 11 cycles of latency, coverage 99.4 % of
lines and 98.7 % of branches, and 27 of 30 mutants. The release run passed
all 31 checks with lock, frozen, goals and record.

4. Own Checks
=============

``make own-checks`` on that layout passed every check and bad case but one:
the density windows of the filled copy, where 3 of 100 Metal4 windows over
the spine read 23.86 to 24.53 % against 25 %. The block holds no fill, so
the chip's fill must make them up; the row stands in ``tb/pending``. The
kit's extra DRC rules found no marker (drc-extra-9). ``make fill-drc`` and
``make metal-fill-timing`` on the 4.0 layout, and ``make signoff`` of all
seven releases from a fresh clone, were not run.
