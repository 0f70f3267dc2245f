==============================================================
Worst Paths of Releases 3.0, 3.1 and 4.0 on Both Liberty Files
==============================================================

1. Cause
========

Release 3.1 met setup on the kit's cell Liberty by +0.073 ns, against
+0.241 ns for 3.0, while sign-off's figure fell only from +0.457 to
+0.395 ns, and neither record named a worst path. ``make kit-timing`` now
writes the worst path of each path group, the worst into an SRAM and the
worst out of one, in full, for each Liberty file (``*_paths.rpt`` beside
its tables). It was run on the released layouts of 3.0 (worktree of
cbae719, sign-off of signoff-25's figures) and 3.1 (signoff-31), and on the
4.0 layout of signoff-33.

2. Results
==========

The worst paths at the slow corner in func mode are listed below, as slack
in ns.

======  ==================  ===================================================  =======  ========
Rel.    Liberty             Worst path                                           Slack    Period
======  ==================  ===================================================  =======  ========
3.0     kit                 extractor ``hash_high`` to ``type_crc[19]``          +0.241   7.5
3.0     sign-off            participant ``rd_q[154]`` to counter 27's gate       +0.457   7.5
3.1     kit                 extractor ``hash_high`` to ``hash_state[18]``        +0.073   7.5
3.1     sign-off            extractor ``hash_high`` to ``hash_state[11]``        +0.395   7.5
4.0     kit                 match ``fifo_rd[1]`` to counter 25's gate            +0.466   8.333
4.0     sign-off            match ``fifo_rd[1]`` to counter 25's gate            +0.588   8.333
======  ==================  ===================================================  =======  ========

On both 3.x layouts the worst path on the kit's Liberty is the extractor's
hash update, 42 to 43 stages of XOR from ``hash_high``. An excerpt of
3.1's path on the kit's Liberty::

    2.114  clock network delay (propagated)
    2.507 v u_extractor.hash_high$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    ...   42 stages of xnor2_1, xor2_1, inv and nand2
    8.905 v u_extractor.hash_state[18]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
    9.367  clock network delay at the capture (1.867 + 7.500)
    0.073  slack (MET)

Against 3.0 the path grew in its data part, 6.791 ns from the launch
against 6.637 ns (one stage more and weaker cells), while the launch ran
0.247 ns later than the capture, against 0.228 ns. 3.0's global-route
stage sized every path near its margin, and 3.1's mends only the failing
paths (plan.rst, section 17.5). The hash path passes sign-off's Liberty
by +0.395 ns, so 3.1 no longer sized it, and the kit's Liberty, whose
input capacitance ranges cost about 0.32 ns on this path, shows the
difference. The permit probe's way-code select is not on either worst
path: on 3.1 the worst path into an SRAM has +3.73 ns and the worst out of
one +0.81 ns (kit's Liberty).

In 4.0 the clock is 8.333 ns, so the hash path gains 0.833 ns, and the
way-code select is taken off the path from the set hash to the SRAM
enables (plan.rst, section 18.5). The worst paths into and out of the SRAMs
of 4.0 are listed below (kit's Liberty, sign-off's in parentheses).

=================================================================  ===============
Path                                                               Slack (ns)
=================================================================  ===============
permit ``pin_address[6]`` through the code select to way 3's pins  +0.710 (+0.824)
permit way 2 ``A_DOUT[7]`` to ``rd_q[135]`` (1024x64 read)         +0.746 (+0.759)
=================================================================  ===============

The 1024x64 read takes 7.735 ns with the late derate, from an SRAM clock
of 1.224 ns to a capture clock of 1.842 ns, and the wire to the capture
register adds 1 ps. The way-code select now follows the registered set
address in the next cycle and sets the worst path into an SRAM, with
0.71 ns to spare.

3. Not Checked Here
===================

The paths were read on the final layouts only. The 3.0 figures come from a
sign-off run of the released 3.0 layout in this session without
``--record``, whose figures equal signoff-21's.
