=====================================
Release 3.1 Rebuilt from its Worktree
=====================================

1. Cause
========

Release 4.0 changes the RTL, the testbench, the flow and its settings at
the project's root, so release 3.1 would no longer rebuild from the root to
its released layout. Before any such change, release 3.1 moved to a git
worktree of commit 3717133, its last commit, in ``build/release_3_1`` with
that worktree's own build folder. It is signed off from the project's root
with ``signoff/ddsfw_lp.toml``, whose design file and mode constraints are
copies that name the worktree's files (``flow/releases.mk``), and without
``--record``. Its frozen start, the final layout of 3.0, comes from the
worktree of 3.0.

2. Runs
=======

The runs are listed below. Both ran at 8 threads with ``build/`` a link
under ``/var/cache``, beside other work on the machine.

============  ========  ===============================================================
Run           Commit    What
============  ========  ===============================================================
rebuild-4     3717133   ``make finish`` in the worktree, from an empty build folder:
                        synthesis to the hand-off views in about 370 s
signoff-31    fc77d28   ``make signoff-3.1`` from the root: the worktree's layout
                        checked against the released files, sign-off without
                        ``--record``, and the worktree's own checks, about 1,000 s
============  ========  ===============================================================

3. Results
==========

The final DEF and GDS equal the files of signoff-26, whose full sha256 is
given below. ``flow/releases.mk`` checks them after every build.

=========  ================================================================
File       sha256
=========  ================================================================
final.def  ``67352356b6196a06c4ab8f8fa769ae29f620c361857baa3a598ed1f9d522b42c``
final.gds  ``cea1b2ef86bb225e1b0df85fd7b44cd67df89a3b63073925aabbc4b90e53e78c``
=========  ================================================================

The sign-off passed, the record check against the committed ``ddsfw_lp``
rows of runs/signoff.csv included, and every own check of the worktree
with its bad cases passed::

    SIGNOFF PASS ddsfw_lp: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of signoff-26: setup +0.395 ns, hold +0.030 ns at
the fast corner, 47.887 mW over a workload of 220,072.5 ns, and 44,857
synthesized cells.
