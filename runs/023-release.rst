.. ===========================================================================
.. 023-release.rst
.. Release 3.1: release bars and a rebuild from a clean clone
.. ===========================================================================

====================
Run 023: release 3.1
====================

Release 3.1, release 3.0 laid out again with spare cells, is commit
6509cbf. Its layout is that of run 022: the RTL, constraints and layout
scripts are unchanged since commit 3ba47a1, and the later commits add the
layout picture's spare marks, the spare report's relative database name,
the records, documents and reports. Three runs were made on it.

1 Rebuild from a clean clone
============================

``make signoff`` ran from a fresh clone of commit 6509cbf, beside the
locked copy, with the build folder outside the clone, on 8 threads. It took
52 minutes: the layout from synthesis to the ECO stage's GDS in
125 s, the sign-off in 21 minutes, the second workload in 470 s and
the unit tests of the facet enable and the survivors at L = 1, 2 and 4 in
859 s. All 26 steps passed. The synthesized netlist, the final DEF,
the final netlist, the LEF and the spare list are byte for byte those of
run 022, the GDS record for record but for the dates in its library and
cell headers, and the clock check, hold-buffer
report, state-file report, spare report and power by part equal run 022's
in every figure. The sign-off command's figures equal run 022's but for
the simulator's run time.

::

    --- layout passed (125 s)
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- lef-same passed (1 s)
    PASS  hold buffers: 836, within the limit of 1000
    PASS  spare cells: 64 groups of 17 cells in place, tied and open, within 20.0 um
    --- half passed (470 s)
    --- unit-lanes passed (859 s)
    26 passed, 0 failed

2 Release bars
==============

The sign-off command then ran with ``--release`` in the same clone, on its
layout, on 8 threads (24 minutes). Nothing is open, ``signoff/pending``
lists nothing, and every check that applies passed, the lock and the
record check against ``runs/signoff.csv`` (written by run 022) included.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 CI
====

CI's script (``.ci/run``) ran from a fresh clone of commit 6509cbf with an
empty home folder, beside the clean-clone rebuild, on 4 threads. All 9
steps passed in 20.3 minutes, 11.8 of them the unit tests. The floorplan
and scan check held the placed design's 64 groups by region, and the
equivalence proof of the placed netlist left out its 128 tied spare flops.

4 Not run
=========

Releases 3.0, 2.2, 2.1, 2.0 and 1.0 were not rebuilt from their commits
this time. No metal-only fix was made with the spares.
