.. ===========================================================================
.. 013-release.rst
.. Release 2.1: release bars and a rebuild from a clean clone
.. ===========================================================================

==============================
Run 013: release 2.1
==============================

Release 2.1, the two-lane grade with its area recovered, is commit 308198f.
Its layout is that of run 012: every input of synthesis and layout is
unchanged since commit d3bfcc4, and the later commits add documents, run
records, reports, the layout picture, the register map's fix and log
excerpts. Two runs were made on it.

1 Release bars
==============

The sign-off command ran with ``--release`` on the layout in the work tree
(15 minutes with 8 threads). It started on commit 22d272d, whose files
differ from the release commit's only in documents, the run record and the
register map beside the equivalence proof, which the command does not read.
Nothing is open, ``tb/pending`` and ``signoff/pending`` list nothing, and
every check that applies passed, the record check against
``runs/signoff.csv`` included.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  rtl          7 of 7 items passed, 650 s
            note: not a full proof: 168 of 35720 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Rebuild from a clean clone
============================

``make signoff`` then ran once from a fresh clone of commit 308198f, with
the build folder inside the clone, on 8 threads. It took 17.5 minutes: the
layout from synthesis to the ECO stage's GDS in 95 s, the views in 17 s,
the sign-off command in 15 minutes and the own scripts in under a minute.
All fifteen steps passed. The clone has no locked copy beside it, so the
lock check had nothing to compare there.

::

    --- layout passed (95 s)
    --- command passed (911 s)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    15 passed, 0 failed

The synthesized netlist, the ECO stage's DEF and its netlist are byte for
byte those of run 012. Of the 104 figures of the command's report, only the
time of its random simulation differs from the release run's, and
``runs/signoff.csv`` came out unchanged. The clock check is line for line
that of ``runs/reports``, the hold-buffer report differs only in the path of
the database that it names, and the views' manifest names commit 308198f.

3 CI
====

``.ci/run`` ran on a fresh clone of commit 308198f with an empty home
folder and passed all nine steps in 9.7 minutes.
