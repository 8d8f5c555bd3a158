.. ===========================================================================
.. 015-release.rst
.. Release 2.2: release bars and a rebuild from a clean clone
.. ===========================================================================

==============================
Run 015: release 2.2
==============================

Release 2.2, the facet enable register made as a functional ECO on release
2.1, is commit 6ea1aa1. Its layout is that of run 014: the patches, the ECO
stage and the ECO's configuration are unchanged since commit 75ac957, and
the later commits add the record, documents, reports, the patch mutants'
target and the views' rebuild rule. Three runs were made on it.

1 Release bars
==============

The sign-off command ran with ``--release`` on both configurations, one
after the other, in the work tree at commit 6ea1aa1 with 8 threads: the
slice's own on release 2.1's layout (18 minutes) and the ECO's on the
ECO's layout (20 minutes). Nothing is open, ``tb/pending`` and
``signoff/pending`` list nothing, and every check that applies passed, the
record check against ``runs/signoff.csv`` included. The ECO's lock check
has two items where the slice's has three, since its bench is the patched
copy and not the locked file.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 153 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frg_slice_eco-workload: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Rebuild from a clean clone
============================

``make signoff`` then ran once from a fresh clone of commit 6ea1aa1, with
the build folder inside the clone, on 8 threads. It took 49 minutes: release
2.1's layout from synthesis to its ECO stage's GDS in 116 s, its sign-off in
16 minutes, the ECO's copy, synthesis, stage and views in about a minute,
the ECO's sign-off in 18 minutes and its second workload in 7. All 35 steps
passed. The clone has no locked copy beside it, so the lock check had
nothing to compare there.

::

    --- layout passed (116 s)
    SIGNOFF PASS frg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --- eco-layout passed (18 s)
    SIGNOFF PASS frg_slice_eco-workload: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    --- eco-half passed (407 s)
    --- eco-mutants passed (150 s)
    35 passed, 0 failed

Release 2.1's synthesized netlist, DEF and final netlist, and the ECO's
patched synthesis, DEF and final netlist, are byte for byte those of runs
012 and 014. Of the 104 figures of the slice's report, the 109 of the
ECO's and the 29 of its second workload, only the time of the random
simulation differs from the work tree's runs, and ``runs/signoff.csv`` came
out unchanged. The views' manifests name commit 6ea1aa1 and run 015.

3 CI
====

``.ci/run`` ran on a fresh clone of commit 6ea1aa1 with an empty home
folder and passed all eleven steps in 16.2 minutes, beside the first
release run on the same machine. The ECO's steps (the patched copy and the
sign-off command's lock, design, bench, coverage and mutant checks of its
configuration) took 4.1 minutes of it.
