.. ===========================================================================
.. 029-release.rst
.. Release 4.0: release bars, a rebuild from a clean clone, and CI
.. ===========================================================================

====================
Run 029: release 4.0
====================

Release 4.0 is commit 7848e5b. Run 029 is its ``make signoff`` from a
fresh clone, beside the locked copy, with the build folder outside the
clone::

    make signoff THREADS=8 RUN=029 SIGNOFF_ARGS=--release

so that both configurations ran with the release bars, under which an open
item fails and the record check compares every recorded figure with
``runs/signoff.csv``, as run 028 wrote it.

1 Result
========

All 58 steps passed in 5,131 s (85.5 minutes) on 8 threads for the
sign-off command and 3 for each of the two other lanes. Both configurations
gave ``SIGNOFF PASS`` with the release bars, the lock and the record check
included, and nothing open in ``signoff/pending``::

    --- layout-ram64 passed (217 s)
    --- layout-ram32 passed (216 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- command-ram64 passed (1846 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS frg_slice_ram32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- command-ram32 passed (1919 s)
    --- unit passed (3545 s)
    --- clear-mutants passed (602 s)
    58 passed, 0 failed in 5131 s

Every own script passed on both builds, with the figures of run 028: the
clock check, state-file report, scan flush and chain trace, SLVT share,
outline, floorplan, LEF and LEF against release 2.2, views check, hold
buffers (726 and 865), repair report, spare report and its faulty copy,
unit count, the final netlists' equivalence proofs and their bad cases
(the ram32 build's again without an answer on the faulty copy), power by
part on both workloads, and the second workload's drop. The unit tests at
L = 1, 2 and 4 took 3,545 s on 2 threads a build, the longest step. The
ten hand mutants of the tile clear were caught, and the empty edit survived
and failed its check. The register-transfer check left 215 of 35,747
compare points (ram64) and 214 of 35,843 (ram32) to random cycles.

Both builds' layouts were byte for byte those of run 028 (the final DEF of
the ram64 build ``02c438a0...``, of the ram32 build ``b0827be7...``), and
so were their views' LEF abstracts, which ``make lef-same`` holds to release
2.2's.

2 CI
====

CI's script (``.ci/run``) then ran alone on the machine, from a fresh
clone of commit 7848e5b with an empty home folder, after run 029 had ended.
All 15 steps passed in 1,524 s (25.4 minutes), against the aim of 20::

    --- place-ram64 passed (139 s)
    --- place-ram32 passed (153 s)
    --- equivalence-ram64 passed (133 s)
    --- early-ram64 passed (188 s)
    --- early-ram32 passed (200 s)
    --- signoff passed (509 s)
    --- signoff-ram32 passed (82 s)
    --- unit passed (1516 s)
    15 passed, 0 failed in 1523 s

Every lane but the unit tests' ended within about 10 minutes: the sign-off
functions of both configurations in 591 s, each build's flow with its
checks in about 540 s. The unit tests at L = 2 took 1,516 s on two builds
at a time of 4 threads each, most of it in the C++ builds of the top-level
unit tests (facet enable, survivors, pause), whose largest files compile on
one thread whatever the count. The aim of 20 minutes is therefore not met,
and the next step is to share one build of the top level among those tests.

3 Not run
=========

Releases 3.2, 3.1, 3.0, 2.2, 2.1, 2.0 and 1.0 were not rebuilt from their
commits for release 4.0. Commit 7848e5b changed only how ``flow/memory.mk``
takes a design description from the environment after run 028; run 028's
layouts and figures stand for it, as the identical DEFs show.
