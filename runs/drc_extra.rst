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

=============  =============================  ======  =======  ========
Run            GDS                            Result  Markers  Time
=============  =============================  ======  =======  ========
drc-extra-1    signoff-2, commit 3870823      PASS    0        3,291 s
drc-extra-2    signoff-5, commit 5bbaf9d      PASS    0        3,169 s
=============  =============================  ======  =======  ========

drc-extra-1 ran on the GDS of an earlier layout, before the fragment rule
and the corrected extraction. drc-extra-2 is the run on the GDS of the
closing build. It ran beside the whole sign-off of signoff-5 and the release
run, on the same machine, so its time is not that of a run alone.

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
