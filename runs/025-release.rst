.. ===========================================================================
.. 025-release.rst
.. Release 3.2: release bars and a rebuild from a clean clone
.. ===========================================================================

====================
Run 025: release 3.2
====================

Release 3.2, the tile clear as a fix in the metal layers of release 3.1,
is commit 319524d. Its layouts are those of run 024: release 3.1's layout,
rebuilt from the same sources and scripts, and the fix on it. The
clean-clone sign-off ran on commit 1ebb2b1, the first release commit, and
failed one step, ``clear-test``, on a fault of its make recipe; commit
319524d mends that recipe line alone, and the step then passed on it in the
same clone. The whole ``make signoff`` was not run again on 319524d.

1 Rebuild from a clean clone with the release bars
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of
commit 1ebb2b1, beside the locked copy, with the build folder outside the
clone. The sign-off command therefore ran with ``--release`` on both
configurations, so that an open item fails and the record check compares
every recorded figure with ``runs/signoff.csv``. It took 160 minutes
on 8 threads.

52 of its 53 steps passed. Both configurations gave ``SIGNOFF PASS`` with
the release bars, nothing open and ``signoff/pending`` empty, the lock and
the record check included::

    --- layout passed (269 s)
    PASS  lock         2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS frg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- clear passed (79 s)
    PASS  lock         1 of 1 items passed
    PASS  frozen       17 of 17 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS frg_slice_clear-workload: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --- clear-test FAILED (1036 s)
    make[2]: *** No rule to make target '2'.  Stop.
    --- clear-mutants passed (636 s)
    52 passed, 1 failed

``clear-test`` ran the copy's model self-test and every unit test at
L = 1, 2 and 4, all of which passed, and then failed before the copy's
bench: its recipe passed the facet enable test's lane counts unquoted, so
``2`` and ``4`` reached the copy's make as targets. The copy's bench also
runs in the sign-off command's ``bench`` and ``gatesim`` checks of the
fix's configuration, which passed. Commit 319524d quotes the argument, and
``make clear-test`` then ran on 319524d in the same clone and passed in
1,014 s: 33 unit runs passed and none failed, the pause test's new case
put one request cycle in reset at each seed, and all 12 bench runs of the
copy passed, the twelfth with the eight clear cases (533,883 cycles).

Release 3.1's synthesized netlist, final DEF and LEF, and the fix's
patched synthesis, fixed DEF, fixed netlist, LEF and spare list, are byte
for byte those of run 024; the release 3.1 DEF is also run 022's, and the
fixed layout's LEF is release 3.1's.

Every figure of the sign-off command equals run 024's on both
configurations and on the second workload, but for the simulator's run
time, and so do the stage's report, the clock check, state-file report,
spare report, hold-buffer report and power by part of the fixed layout.
The register-transfer check again left 213 compare points to random
cycles on each configuration. The patch's ten mutants were caught, each in
the case that run 024's record names, and the empty edit survived and
failed its check.

2 CI
====

CI's script (``.ci/run``) ran from a fresh clone of commit 1ebb2b1, which
CI's steps share with 319524d, with an
empty home folder, beside the clean-clone rebuild, on 6 threads so that
the two kept to the machine's 15 cores. All 12 steps passed in 38.2
minutes: the unit tests 971 s, release 3.1's sign-off functions 266 s, the
fix's copy and unit tests of the control and pause 304 s, the fix's
sign-off functions (lock, design, bench, mutants and coverage) 317 s, and
the flow through placement with its checks 428 s. The script takes 8
threads by default when it runs alone at a stop, so its time there is
not measured; the aim of 30 minutes was not shown to be met.

3 Not run
=========

Releases 3.0, 2.2, 2.1, 2.0 and 1.0 were not rebuilt from their commits
this time; release 3.1's layout was, as the base of the fix.
