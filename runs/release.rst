===========
Release 1.0
===========

1. Run
======

Run release-1 judged the closing build of signoff-5 (commit 5bbaf9d) with
the release bars, in its own output folder, in the same clone and build
folder::

    signoff run signoff/ddsfw.toml -D build=build/ddsfw --release --out build/signoff/release

``signoff/pending`` was empty, so no item was open. The run took 1,371 s,
beside the extra DRC run, and ended::

    PASS  drc          3 of 3 items passed, 1365 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddsfw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release adds the record check to the 29 checks of signoff-5: all 19
main figures lie within 2% of runs/signoff.csv, which signoff-5 wrote.

2. Notes of the run
===================

The run's notes name what it left out or estimated:

* The kit's extra DRC rules are not run at a release of over 10,000 cells.
  They were run on the same GDS on their own (runs/drc_extra.rst, no
  marker). Density was not checked.
* The SRAM macros are black boxes in DRC and LVS.
* The RTL comparison is not a full proof: 36 of 32,537 compare points rest
  on 20,000 random cycles (bits of ``u_extractor.hash_state`` among them),
  with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs not compared.
  The globally placed and stitched netlist is proved equal to the RTL in CI.
* Static IR drop assumes ideal supplies on the five TopMetal2 pin shapes of
  each net, and power comes from a run without cell delays.
* ``rst_core_n``, ``rst_pt_n`` and ``tick_1ms`` are timed by
  ``set_max_delay`` alone, with no port budget.
* Six mutants survive (4, 6 and 22 of the whole draw, 91, 93 and 101 of the
  control draw), within the bars. doc/verification.rst, section 5.2, gives
  why none of them can be shown at a port.
