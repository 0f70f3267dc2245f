=======================================
Testbench of Release 4.0 on the 3.1 RTL
=======================================

1. Cause
========

The testbench and model of release 4.0 are written before the RTL of the
large tables, and they must be seen to fail on the unchanged RTL
(design_review.rst, item 69). The package of release 3.1 lacks the new
constants, so the runs used a copy of ``rtl/`` outside the project whose
package adds only ``PART_INDEX_BITS``, ``EP_ADDR_BITS``,
``PERMIT_SET_BITS``, ``WAY_GROUP_SETS``, ``MATCH_QUEUE_DEPTH_DEFAULT``,
``CLEAR_WORDS`` and ``SCRUB_BOUND_CYCLES``, with the large values under
``DDSFW_LARGE`` and the base values otherwise. ``PART_SLOTS``,
``EP_ENTRIES`` and ``PERMIT_SETS`` stay at 256, 512 and 512, and every
module is that of 3.1. The testbench and model are those of
verification.rst, section 10, on the working tree of commit c2892c8.

2. Runs
=======

The runs are listed below. Sign-off's bench check ran from a copy of the
project whose ``rtl/`` was the copy above. At the large level it ran from a
copy of ``signoff/ddsfw_large.toml`` that adds the 256x64 macro, which the
3.1 RTL still uses. Each run took at most four simulations at once, beside
a whole sign-off of another release on the machine.

================  ====================================================  ========
Run               What                                                  Result
================  ====================================================  ========
large-bench-1     ``make bench LEVEL=ddsfw_lp`` with ``RTL_FILES`` on   12 pass
                  the copy, the simulator
large-bench-2     the same with ``LEVEL=ddsfw_large``                   12 fail
large-bench-3     ``signoff run signoff/ddsfw_lp.toml -D                12 pass
                  design=design.json ... --only design,bench``
large-bench-4     the bench check of the large level, Verilator         12 fail
bench-3.1-copy    large-bench-3 with the testbench and model of 3.1,    12 pass
                  for the run times
================  ====================================================  ========

3. Base Runs
============

All twelve base runs pass in both simulators. Ten of them end on the
cycle of the 3.1 testbench, and the burst and collide runs grow by the new
cases. Both print the capacity of the base tables::

    burst: 511 writers announced to fill the endpoint table
    FIGURE endpoint_capacity 512
    collide: 192 random prefixes, 23 refused, 71 slots left free
    FIGURE participant_capacity 256

The Verilator times of large-bench-3 and bench-3.1-copy, taken one after
the other, are listed below.

==================================  ==============  ==============
Figure                              3.1 testbench   4.0 testbench
==================================  ==============  ==============
Twelve runs (``rtl_simulation_s``)  12.7 s          13.2 s
Bench check with its build          34.3 s          42.2 s
Burst run                           145,483 cycles  174,413 cycles
Collide run                         5,939 cycles    15,993 cycles
==================================  ==============  ==============

The check's build of the new testbench took 33.1 s against 28.4 s for that
of 3.1, measured alone. The times move by up to a third with the load of
the machine. A last run of the 4.0 testbench, with less beside it, took
10.9 s for the twelve runs and 35.6 s for the check.

4. Large Runs
=============

Every large run fails on the start-up bound. The copy clears 512 addresses,
so ``tready`` rises before a clear of ``CLEAR_WORDS`` could end::

    BENCH ERROR 4483692 cycle 538: tready rose 526 cycles after the power-up reset, inside a clear of 1024 words

Three runs also fail on their table cases, as listed below. The other nine
show no other error, because the copy's package keeps the base sizes and
their cases find the same verdicts with either hash. They passed on the
copy in an earlier run made before the start-up bound was added.

=========  ======  ==================================================================
Run        Errors  Failures beyond the start-up bound
=========  ======  ==================================================================
discovery  8       The fifth writer of the full permit set passes where the 10-bit
                   set hash gives a refusal: ``frame 86: expected {pass 0 reason 6},
                   seen {pass 1 reason 3}``. A writer announced ahead of a
                   submessage fault does the same, and counters 3, 6, 8, 9, 24 and
                   25 differ.
burst      7       The queue takes four announcements and refuses the fifth to the
                   ninth: ``final record {pass 0 reason 7 final}, stated pass 1
                   reason 2`` four times, then ``counter 18 moved by 4, stated 8``
                   and ``counter 21 moved by 5, stated 1``.
collide    60      Stopped at the error limit. The participant crowded onto three
                   9-bit candidates is learned by the 8-bit hash: ``frame 28:
                   expected {pass 0 reason 5}, seen {pass 1 reason 2}``. In the
                   fill the copy learns 162 of the 192 random prefixes, where the
                   model learns 183, and then 77 of the 314 aimed ones (``counter
                   14 moved by 77, stated 314`` and ``counter 16 moved by 245,
                   stated 8``). The probes of the participants that it refused
                   drop with reason 5.
=========  ======  ==================================================================

A failing run ends on ``$error``, so Verilator prints no time for it. The
lease, scrub and grace runs of large-bench-4, started again by their
command files three at once, took 8.0, 4.9 and 7.0 s for 389,149, 238,176
and 223,028 cycles, with ticks 125,000 cycles and scrub waits 111,000
cycles apart.

5. Not Checked
==============

The large runs have not run on an RTL of the large tables, so their
passing, the capacities of 512 and 1,024 and the large cycle budgets of
verification.rst, section 10.3 remain to be shown on the 4.0 RTL. The
endpoint fill of the copy's large runs reached 512 entries only, as its
package states.
