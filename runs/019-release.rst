.. ===========================================================================
.. 019-release.rst
.. Release 3.0: release bars and a rebuild from a clean clone
.. ===========================================================================

====================
Run 019: release 3.0
====================

Release 3.0, the power recovery of release 2.2's function, is commit
79ba80d. Its layout is that of run 018: the RTL, constraints and layout
scripts are unchanged since commit d93cbfb, and the later commits add the
unit tests of the facet enable and the mutant survivors, the records,
documents, reports and the clock check's register names. Three runs were
made on it.

1 Release bars
==============

The sign-off command ran with ``--release`` in the work tree at commit
79ba80d on 6 threads, on run 018's layout (18 minutes). Nothing is open,
``tb/pending`` and ``signoff/pending`` list nothing, and every check that
applies passed, the lock and the record check against ``runs/signoff.csv``
included.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Rebuild from a clean clone
============================

``make signoff`` then ran from a fresh clone of commit 79ba80d, beside the
locked copy, with the build folder outside the clone, on 8 threads. It took
41 minutes: the layout from synthesis to the ECO stage's GDS in 110 s, the
sign-off in 18 minutes, the second workload in 6.5 and the unit tests of
the facet enable and the survivors at L = 1, 2 and 4 in 11. All 24 steps
passed. The synthesized netlist, the final DEF and the final netlist are
byte for byte those of run 018, the LEF's checksum is release 2.2's, and
the hold-buffer report, clock check and power by part of both workloads
equal run 018's in every figure.

::

    --- layout passed (110 s)
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- chains passed (3 s)
    --- lef-same passed (1 s)
    PASS  hold buffers: 963, within the limit of 1000
    --- half passed (388 s)
    --- unit-lanes passed (670 s)
    --- enable-mutants passed (123 s)
    24 passed, 0 failed

3 CI
====

CI's script (``.ci/run``) ran from a fresh clone of commit 79ba80d with an
empty home folder, beside the clean-clone rebuild, on 4 threads. All 9
steps passed in 17.1 minutes, 10.7 of them the unit tests, which now build
the tile test at three lane counts and the facet enable and survivor tests
at L = 2.

4 Not run
=========

Releases 2.2 (its LEF and its power by part excepted, run 017's record),
2.1, 2.0 and 1.0 were not rebuilt in full from their commits this time.
