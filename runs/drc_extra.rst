=====================
Kit's extra DRC rules
=====================

1. Runs
=======

The whole sign-off run leaves the kit's extra rules out (``[decks]
extra_rules = false`` in ``signoff/ddsfw.toml``), as the command's release
does above 10,000 cells, because they take about an hour on this die.
``make drc-extra`` runs them on their own: it copies the configuration with
only that setting changed and runs ``signoff run --only drc`` with its own
output folder, on the GDS of the build.

=============  =========================================  ======  =======  ========
Run            GDS                                        Result  Markers  Time
=============  =========================================  ======  =======  ========
drc-extra-1    signoff-2, commit 3870823                  PASS    0        3,291 s
drc-extra-2    signoff-5, commit 5bbaf9d                  PASS    0        3,169 s
drc-extra-3    release 1.1, rebuilt at 9521a50            PASS    0        3,318 s
               (``make drc-extra-1.1``)
drc-extra-4    release 2.0, signoff-7, commit 6aee46e     PASS    0        3,315 s
drc-extra-5    release 2.1, eco21-1                       PASS    0        1,442 s
               (``make drc-extra-2.1``)
drc-extra-6    first 3.0 layout, signoff-17               PASS    0        28 min
               (``36d670ac...``)
drc-extra-7    3.0, signoff-21 (``875c6913...``)          PASS    0        1,665 s
=============  =========================================  ======  =======  ========

drc-extra-1 ran on the GDS of an earlier layout, before the fragment rule
and the corrected extraction. drc-extra-2 is the run on the GDS of the
closing build. It ran beside the whole sign-off of signoff-5 and the release
run, on the same machine, so its time is not that of a run alone.

drc-extra-3 read the GDS of release 1.1 as its rebuild in the release
worktree wrote it (``d2d441e1...``, equal to the released file), which had
never had the extra rules (runs/release_rebuild_2.rst). drc-extra-4 read the
GDS of signoff-7 (``c64ad9f5...``), with ``make drc-extra`` in that clone
after the whole sign-off and beside the release run release-2, so neither
time is that of a run alone. Both read "density was not checked" and the
same two black-box notes as below. drc-extra-7 ran on the GDS of
signoff-21 in the working build, beside the release run release-6 and
then a ``make signoff`` of a fresh clone, and read the same notes.

2. Report
=========

drc-extra-2 read the GDS of signoff-5 and ran 862 rules of the kit's deck,
against 590 with the extra rules left out, and found no marker::

    PASS  drc          3 of 3 items passed, 3169 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Its items read "0 shapes of the database are missing from the GDS", "0
cells differ between the GDS and the database" and "ran 862 KLayout
rules". The run was made of the three commands of ``make drc-extra``,
typed by hand in the clone of signoff-5 once its GDS was written, so that
the rest of ``make signoff`` went on beside it.

3. Not checked
==============

Metal density is not part of either deck run, and the GDS has no fill
beyond the filler cells, so the chip's fill step must bring each layer to
its density window.
