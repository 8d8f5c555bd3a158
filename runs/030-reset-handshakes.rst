.. ===========================================================================
.. 030-reset-handshakes.rst
.. Handshakes gated with their resets, both builds laid out again
.. ===========================================================================

===================================================================
Runs 030 and 031: handshakes in reset, checks on the ECO layout
===================================================================

Runs 030 and 031 lay out both builds again from sources in which
``s_axis_vis_tready`` and ``m_axis_tile_tvalid`` are gated with ``rst_n``
and ``apb_pready`` with ``presetn`` at the ports, and in which the clock
check and the state-file port report read the ECO stage's database and
parasitics. Each is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a
fresh clone beside the lock. Run 022 is the baseline of release 3.1 and
run 028 that of release 4.0. Every figure of an SRAM path, the power and
the drop rest on the SRAMs' typical-only models and are estimates.

1 The change and its test
=========================

The synchronized reset reaches the units two edges after ``rst_n`` and
takes effect at the third, so the three handshakes stayed high at up to
three edges of a reset. The locked testbench now fails that from the first
edge, and the new unit test (``make unit-reset-ports``) counted, on the RTL
before the gates, the transfers below while the reset was low.

============ ============================ ============================ ============================
L, seed      visibility beats (640 edges) tile beats (480 edges)       ``apb_pready`` edges
============ ============================ ============================ ============================
2, 1         44                           36                           32 of 288
2, 2         46                           36                           39 of 288
4, 1         47                           36                           30 of 280
4, 2         47                           36                           35 of 276
============ ============================ ============================ ============================

With the gates, every run at L = 1, 2 and 4 counts none, and the beat that
was offered when ``rst_n`` fell is the first one taken after the clear in
17 of 17 resets. ``make unit-reset-ports-bad`` takes the gates out of a
copy of the top and fails all three cases.

The three paths from the reset ports to the outputs are bounded at one
period of the port's clock with the output delay included, with no hold
check. In the flow's timing of the ram64 layout (the ECO stage's
extraction; the layout is the same in runs 030 and 031) they read at SS::

    rst_n   -> s_axis_vis_tready    arrival 442.6 ps, required 600.0 ps, slack +157.4 ps
    rst_n   -> m_axis_tile_tvalid   arrival 424.2 ps, required 500.0 ps, slack  +75.8 ps
    presetn -> apb_pready           arrival 160.7 ps, required 5500.0 ps, slack +5339.3 ps

Each arrival holds the reset's nominal input delay at the mean register
arrival (283.7 ps for ``rst_n``, 69.5 ps for ``presetn``).

2 Run 030 (commit 337ae1b)
==========================

Run 030 passed 55 of its 58 steps in 54 minutes. The ram64 build gave
``SIGNOFF PASS`` (28 passed, record written); the ram32 build and the views
check of both builds failed::

    SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL frg_slice_ram32 (not signed off): 26 passed; failed: electrical, goals; ...
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[14]
        fail logic_power_mw: 19.163 (at most 19)
    ram64  m_axis_tile_   c2o late    +12.9  m_axis_tile_tvalid     VIEWS CHECK FAIL
    ram32  m_axis_tile_   c2o late    +21.8  m_axis_tile_tvalid     VIEWS CHECK FAIL

Views check. The latest arrival at ``s_axis_vis_tready`` and
``m_axis_tile_tvalid`` can now come from ``rst_n`` through the new gate.
Its delay counts from the mean register arrival in the block and from the
view's late latency in the one-instance wrapper, so the two times differ
by the gap between those, although the view's arc matches the block's.
The check now takes clock-to-output times from the paths that start
inside the slice and compares each path from an input pin on its own, by
its delay from pin to pin (commit 478cca1). The three such paths then
match to 0.2 ps in both modes at SS and FF on both builds, and the slow
view timed as the fast one still fails, these paths included (+41.6 to
+68.0 ps).

Scan port buffer. Placement repair had driven ``scan_out[14]`` of the
ram32 build through two inverters in place of its buffer. The re-stitch
after the tree took the port itself as the chain's end, joined it to the
last flop's output, which also drives tile 0's logic, and removed the
inverters as unloaded. The re-stitch now puts a buffer back at such a
port (commit 29e6dc1); the ram64 build had none to restore.

Logic power of the ram32 build. Release 4.0's ram32 layout was rebuilt
from its commit (trial 030a) and measured with the same power check, part
by part:

============================ ============== ============== ==============
Part (mW)                    030a (4.0)     run 030        after the fix
                                                           above
============================ ============== ============== ==============
Clock tree buffers           3.07 (617)     3.31 (631)     3.30 (631)
Setup repair buffers         1.59           1.68           1.59
Hold buffers                 0.06 (865)     0.11 (940)     0.10 (930)
Lane logic                   4.91           4.92           4.92
Logic                        18.78          19.16          19.06
============================ ============== ============== ==============

The rest of the logic was within 0.05 mW. The tree of the new placement
came out one level deeper than release 4.0's (depth 8 to 11 against 7 to
10) with larger cells (413 ``BUFx12f`` against 329), at the builder's own
leaf slew aim of 32.6 ps at SS, and it gave the latest insertion of 343.9
ps. Trials on the ram32 build alone then set the aim:

======== ================= ======= ========== ======= ============= ===========
Trial    Leaf aim, edge    Depth   Tree mW    Logic   Hold buffers  Insertion,
                                                      (SRAM)        skew SS
======== ================= ======= ========== ======= ============= ===========
031a     40 ps, 3 ps       7-9     2.97       18.79   1,294 (724)   319.4, 59.9
031b     48 ps, 3 ps       6-10    2.96       18.79   942           353.7, 95.5
031c     36 ps, 3 ps       6-9     3.03       18.75   1,013 (516)   n/a
031d     40 ps, 10 ps      7-9     3.00       18.74   912 (334)     324.3, 65.0
======== ================= ======= ========== ======= ============= ===========

At 48 ps the tree missed both clock limits, and at 40 ps its tiles, left
with their macros 3 to 9 ps ahead of the registers that drive them at FF,
took about 125 SRAM hold buffers each. Trial 031d raises the lower edge of
the offset window to 10 ps for the ram32 build, so that those tiles put
their registers one buffer later, and passed the slack, electrical, clock,
routing and drop checks of the sign-off command (commit 2de0a13). The
ram64 build keeps the builder's aim and the 3 ps edge, and its layout is
the same.

3 Run 031 (commit 2de0a13)
==========================

Run 031 passed all 58 steps in 61 minutes, with the record written for
both configurations to ``runs/signoff.csv``::

    SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frg_slice_ram32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ram64 layout is byte for byte run 030's, and its ram32 layout trial
031d's. The own scripts passed on both builds, among them the views check
with the pin-to-pin paths, the clock check and the state-file report on the
ECO stage's layout, the scan flush, the hold-buffer limit, the spare report
and the equivalence proof of the final netlists. The bench and the
gate-level runs passed with the testbench that checks the handshakes from
the first edge of a reset, and the unit tests at L = 1, 2 and 4 with the
new reset test. The figures below compare run 028 (release 4.0) with run
031. The clock and state-file figures of run 028 were read on the layout
before the ECO stage, and those of run 031 on the ECO stage's layout.

============================== ================= ================= ================= =================
Figure                         ram64, run 028    ram64, run 031    ram32, run 028    ram32, run 031
============================== ================= ================= ================= =================
Setup, func SS                 +66.5 ps          +69.6 ps          +66.6 ps          +44.9 ps
Hold, worst of SS and FF       +5.7 ps (FF)      +2.9 ps (FF)      +5.3 ps (FF)      +3.7 ps (FF)
Shift setup, SS                +5.11 ns          +5.06 ns          +5.08 ns          +5.04 ns
Insertion at SS                242.1-309.1 ps    240.2-305.6 ps    264.3-336.1 ps    253.9-324.3 ps
Skew at SS / FF                61.3 / 36.8 ps    58.9 / 37.9 ps    66.9 / 41.7 ps    65.0 / 38.5 ps
SRAM offset at FF              +0.1 to +9.3 ps   +4.1 to +12.7 ps  -7.2 to +10.6 ps  +1.8 to +9.0 ps
State-file ports, worst        +107.5 / +13.9 ps +120.4 / +20.6 ps +123.9 / +13.6 ps +124.7 / +21.6 ps
setup SS / hold FF
Hold buffers (SRAM inputs)     726 (123)         692 (283)         865 (357)         912 (334)
SLVT share                     8.9%              9.9%              9.2%              8.3%
Placed cells                   48,817            48,834            49,604            49,990
Logic power (limit 19.0)       18.75 mW          18.77 mW          18.78 mW          18.74 mW
Power, workload                57.86 mW          57.87 mW          78.96 mW          78.91 mW
VDD / VSS drop                 1.28 / 1.62%      2.02 / 1.86%      1.08 / 1.39%      1.00 / 1.37%
Largest distance to a spare    16.7 um           16.8 um           14.7 um           14.9 um
============================== ================= ================= ================= =================

The ram64 build's worst hold path at FF runs from lane 0's
``rotated_q3_q[0]`` to tile 3's ``read_q_q[0]`` (+2.9 ps), and its worst
drop point is a run of lane 0's clock leaf buffers at the east end of a
row at (131.2, 91.5) um, fed from one side (2.02% on VDD, 2.01% at half the
workload). The ram32 build's worst hold path at FF is tile 5's
``result_q[42]`` into its Q macro (+3.7 ps). Its setup slack fell to +44.9
ps, since the softer tree leaves the ECO stage less to gain (+46.2 ps on
the stage's own timing). Both stay within the limits.

4 Not run or open
=================

The release bars were not run, and no release was made. CI was timed
alone on a fresh clone of commit e298398 (section 5). Releases before 4.0
were not rebuilt. The ram32 build's clock settings were chosen from four
trials of its own, and the ram64 build was not tried with them.

5 CI
====

CI ran alone on a fresh clone of commit e298398 with an empty HOME
(``.ci/run``): 15 of 15 steps passed in 1,039 s (17.3 minutes), against
25.4 minutes in run 029 and the aim of 20. The unit tests at L = 2, now
with the reset test, took 1,034 s of it, and every other lane ended within
about 8 minutes (the sign-off functions of the ram64 build 424 s). A
second run alone, on commit b3d99f5 with the records of this run, passed
15 of 15 in 1,284 s (21.4 minutes), its unit tests taking 1,279 s, so the
aim of 20 minutes is met only on some runs.
Commit e298398 moves the tree builder's own options into the tools' hook
with the same values, and both builds laid out again from it are byte for
byte run 031's (section 3).
