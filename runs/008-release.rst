.. ===========================================================================
.. 008-release.rst
.. Release 1.0: release bars and a rebuild from a clean clone
.. ===========================================================================

==============================
Run 008: release 1.0
==============================

Release 1.0 is commit 976337b. Its layout is that of run 007: every input of
synthesis and layout is unchanged since commit 4236042, and the later
commits add documents, records (``runs/signoff.csv`` among them), the clock
check's sink count, the unit count and log excerpts. Two runs were made on
it. The commit of this record also gives the L = 1 bus count in the
specification's state-file section, a change of text only.

1 Release bars
==============

The sign-off command ran with ``--release`` on the layout in the work tree
at commit 976337b (14 minutes with 12 cores). Nothing is open, and every
check that applies passed, the record check against ``runs/signoff.csv``
included.

::

    PASS  rtl          7 of 7 items passed, 602 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  ir           2 of 2 items passed, 816 s
    PASS  gatesim      16 of 16 items passed, 823 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 007's, as the table in section 3
shows.

2 Rebuild from a clean clone
============================

``make signoff`` then ran once from a fresh clone of commit 976337b, with an
empty home folder and the build folder inside the clone, on 12 cores. It
took 18 minutes: the layout from synthesis to the ECO stage's GDS in 98 s,
the views in 21 s, the sign-off command in 15 minutes and the own scripts in
under a minute. All fifteen steps passed.

::

    --- layout passed (98 s)
    --- command passed (914 s)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    15 passed, 0 failed

The rebuilt DEF and final netlist are byte for byte those of run 007. Of the
104 figures of the command's report, only the time of its random simulation
differs. The clock check and the hold-buffer report are line for line those
of ``runs/reports``, and the views' manifest names commit 976337b and run
008.

3 Figures
=========

The README's figures are compared below with the two runs of the release.

========================= ================== ================== ==================
Figure                    README (run 007)   Release bars       Clean clone
========================= ================== ================== ==================
Setup, func, SS           +47.5 ps           +47.5 ps           +47.5 ps
Hold, FF and SS           +8.1, +19.9 ps     +8.1, +19.9 ps     +8.1, +19.9 ps
Setup, shift, SS          +5.05 ns           +5.05 ns           +5.05 ns
Insertion delay, clk, SS  258.9 to 281.2 ps  not measured       258.9 to 281.2 ps
Skew, clk, SS             20.8 ps            20.8 ps            20.8 ps
IR drop, worst rail       2.11%              2.11%              2.11%
Power                     43.8 mW            43.8 mW            43.8 mW
Placed cells, taps aside  54,409             54,409             54,409
Synthesized cells         48,955             48,955             48,955
Die area                  27,593 um2         27,593 um2         27,593 um2
Coverage, lines, branches 99.7%, 97.5%       99.7%, 97.5%       99.7%, 97.5%
Mutants, all and control  27/30, 19/20       27/30, 19/20       27/30, 19/20
Router and DRC violations 0, 0               0, 0               0, 0
========================= ================== ================== ==================

The insertion delay is the project's clock check, which the release bars do
not run. The skew is the sign-off command's.
