===================================================
Releases 1.0 and 1.1 Rebuilt Beside the Speed Grade
===================================================

1. Cause
========

Release 2.0 folds the 1.1 patch into the sources and moves the RTL,
constraints and flow to 7.5 ns. The ECO flow of 1.1 then stops
(``patch --forward`` finds the patch applied), and a reverse patch cannot
bring back 1.0 once the flow moves on. A build of the release commit beside
the grade's lock also fails its lock check, because the lock now holds the
1.1 testbench. Both releases are therefore built from a worktree of commit
af744d9 in ``build/release``, in that worktree's own build folder, and are
signed off from the project's root with ``signoff/ddsfw.toml`` and
``signoff/ddsfw_eco.toml``. Their design files, mode constraints and frozen
table are copies that name the worktree's files (``flow/releases.mk``).

2. Runs
=======

The runs are listed below. All ran at 8 threads with ``build/`` an empty link
under ``/var/cache``, beside other work on the machine.

=============  ========  ==============================================================
Run            Commit    What
=============  ========  ==============================================================
rebuild-2      af744d9   ``make finish`` and ``make eco`` in the worktree, from clean:
                         1.0 and 1.1 layouts, views and proofs in 6 min 2 s
signoff-rel-1  9521a50   ``make signoff-1.0``: sign-off of 1.0 from the root, without
                         ``--record``, and the worktree's own checks, 21 min 23 s
signoff-rel-2  9521a50   ``make eco-signoff``: sign-off of 1.1 from the root, without
                         ``--record``, and the worktree's own checks, 31 min 38 s
drc-extra-3    9521a50   ``make drc-extra-1.1``: the kit's extra DRC rules on the 1.1
                         GDS, 3,318 s
=============  ========  ==============================================================

3. Results
==========

The final DEF and GDS of both releases equal the released files. The full
sha256 of each is given below, and ``flow/releases.mk`` checks them after
every build.

=========  =========  ================================================================
Release    File       sha256
=========  =========  ================================================================
1.0        final.def  ``f3fc718c32345d692a24af0fe4c54b95541ef07cbb92296b44740655dc8ec706``
1.0        final.gds  ``c2ef7bd7464467040bb62ef882dfded66509e0b9edb7f283fefb2051e998501a``
1.1        final.def  ``39be12c5739ea79e4f38de91c237327c3cde7427a0720e1608c88201ef44cf4c``
1.1        final.gds  ``d2d441e1ba4e261d7429aa9cadc1e6a8109ba134aaafd4ab6b92b69b7a88d11f``
=========  =========  ================================================================

The 1.1 files also equal those of the working build that signoff-eco-2
judged, which runs/ had named by their first eight digits only.

Both sign-offs passed, the record check against the committed ``ddsfw`` and
``ddsfw-eco`` rows of runs/signoff.csv included::

    SIGNOFF PASS ddsfw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ddsfw-eco: 31 passed; not applicable: rebuilt, levels, faults

The main figures equal those recorded: setup +0.659 ns (1.0) and +0.654 ns
(1.1), hold +0.053 ns, and for 1.1 the frozen check with 0 changes and the
goals (1,696 cells added, 400 removed, 4,281 nets rerouted). Every own check
of each release passed in its worktree: unit benches, scan shift, four-state
check, floorplan and scan targets, RC correlation (1.0 200 of 200, worst
2.54%; 1.1 worst 3.06%), stage margins (1.0), hand-off read-back with its
three bad cases, timer comparison with its two bad cases, and for 1.1 the
frozen list, the changed bench and its cases failing on the 1.0 RTL.

drc-extra-3 ran the kit's extra rules on the 1.1 GDS, which had never had
them, with the configuration of 1.1 copied with only ``extra_rules`` set::

    PASS  drc          3 of 3 items passed, 3318 s
            note: density was not checked

4. Rebuild on a Replaced Machine
================================

After a change of machine, both releases were built and signed off again in
the clone of signoff-8 (commit f5b4eeb), after the grade's own runs, at 8
threads. The runs are listed below.

=============  ========  ==============================================================
Run            Commit    What
=============  ========  ==============================================================
signoff-rel-3  f5b4eeb   ``make signoff-1.0``: 1.0 rebuilt from the worktree, final DEF
                         and GDS equal the released sha256, SIGNOFF PASS ddsfw (30
                         checks, record included), own checks pass; 808 s
signoff-rel-4  f5b4eeb   ``make eco-signoff``: 1.1 rebuilt, final DEF and GDS equal the
                         released sha256, SIGNOFF PASS ddsfw-eco (31 checks, frozen
                         and record included), own checks pass; 1,100 s
=============  ========  ==============================================================

The figures equal those of section 3: setup +0.659 ns (1.0) and +0.654 ns
(1.1), hold +0.053 ns. The kit's extra rules were not run again.

5. Not checked
==============

Metal density was not checked on either GDS, as for the releases. The kit's
extra rules on the 1.0 GDS were not run again; drc-extra-2 ran them on the
same file.
