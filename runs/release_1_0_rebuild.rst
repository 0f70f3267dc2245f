=============================
Release 1.0 after release 1.1
=============================

1. Reference
============

Release 1.1 leaves every file that the 1.0 layout reads as it was, so that
``make signoff-1.0`` (``make signoff`` up to 1.0) still rebuilds release 1.0.
A clean ``make signoff`` of commit a81bce3, the last commit of release 1.0,
gave the final DEF and GDS below, and the figures of runs/signoff.csv that
signoff-5 recorded.

=========  ================================================================
File       sha256
=========  ================================================================
final.def  ``f3fc718c32345d692a24af0fe4c54b95541ef07cbb92296b44740655dc8ec706``
final.gds  ``c2ef7bd7464467040bb62ef882dfded66509e0b9edb7f283fefb2051e998501a``
=========  ================================================================

The closing build of signoff-5 (commit 5bbaf9d) has the same two files.

2. rebuild-1
============

Run rebuild-1 is ``make signoff`` from a fresh clone of commit 846f5c7, the
commit that holds the ECO flow of release 1.1, with ``build/`` an empty link
under ``/var/cache``. It builds release 1.0 from synthesis to GDS, runs its
sign-off and own checks, and then builds and signs off release 1.1 on that
database. Its release 1.0 layout gave the same files::

    f3fc718c32345d692a24af0fe4c54b95541ef07cbb92296b44740655dc8ec706  build/ddsfw/layout/final.def
    c2ef7bd7464467040bb62ef882dfded66509e0b9edb7f283fefb2051e998501a  build/ddsfw/layout/final.gds

The layout from floorplan to the filled database took about two minutes at
8 threads.

Its sign-off of release 1.0 gave SIGNOFF PASS with 29 checks, as signoff-5
did, and every own check of release 1.0 passed: unit benches, scan shift,
four-state check, floorplan and scan targets, RC correlation (200 of 200,
worst 2.54%), stage margins (place 0.488, tree 0.349, global route 0.253
against 0.659 ns) and the hand-off read-back with its three bad cases. The
part of the run that then builds release 1.1 was stopped, because the ECO's
hold step changed after commit 846f5c7 (runs/eco_release_1_1.rst, eco-7);
release 1.1 was signed off on the build in the working folder.

The commits after 846f5c7 change ``flow/eco_patch.tcl``, ``flow/eco.mk``, the
Makefile's own-check list and documents, none of which a stage of the 1.0
layout reads in its stamp, so the 1.0 database is the same at the commit of
release 1.1.
