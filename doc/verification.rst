.. ===========================================================================
.. verification.rst
.. Testbench runs, model, coverage and known gaps
.. ===========================================================================

===================================
Moonsnail-FRG verification
===================================

1 Method
========

The reference model (``model/``) is a bit-exact C model of the slice written
from the specification. Its generator writes every bench case with the
expected drain beats, register reads and error bits into ``tests/cases``.
The top-level testbench (``tb/frg_slice_tb.sv``) was written from the
specification by an engineer who did not write the RTL. It drives the
operations of a case in order and compares every drain beat, read value and
``apb_pslverr`` bit. It also checks the AXI4-Stream and APB3 rules and the
absence of unknown values on the control outputs after reset.

Where the specification leaves an outcome free, as for a write cut by
``presetn``, the case checks every allowed outcome. When later operations
depend on it, the case holds one branch for each outcome, built by the model
from the same random draws, and the testbench reads the register and follows
the branch of the value that it finds.

2 Runs
======

The runs of the top-level testbench are listed below. The testbench and its
cases stood locked from release 1.0 to release 3.0, and release 3.1 adds the
last three cases of the table. It reads L from the ID register, and the
slice is built with L = 2.

================== =================================================================
Run                Content
================== =================================================================
``workload``       back-to-back 32-channel baselines and longer ones, tvalid held high;
                   prints the throughput figures and gives the power activity
``backpressure``   random tvalid gaps and random tile tready, two drains
``reset_traffic``  ``rst_n`` alone in mid-baseline with the stream continuing without
                   a header, ``presetn`` alone in mid-traffic, an access in the first
                   cycle after each reset
``reset_minimum``  each reset at its 40 ns minimum, alone and together
``reset_apb``      ``rst_n`` and ``presetn`` swept across every ``pclk`` cycle of an
                   APB read and write, a long ``rst_n`` with accesses inside it
``drain``          a drain during the post-reset clear, a drain requested twice,
                   drain and pause requested in mid-baseline
``pause_table``    table writes while running and during a drain (refused), pause,
                   rewrite and resume, traffic before any configuration, full
                   read-back of the table loaded in descending order
``edges``          4-channel, 4,096-channel and over-long baselines, out-of-tile
                   cells, saturation both ways, rounding ties, an empty baseline,
                   data without a header
``read_abort``     ``rst_n`` at 40 ns in 1.7 ns steps from 10 ns before psel to 60 ns
                   after it, and three of 200 ns, each over an ENABLE read that
                   follows a nonzero ID read. A read that ends with ``apb_pslverr``
                   must return zero (and must end so when ``rst_n`` falls by 8 ns
                   after psel), and a served one the value held before the reset.
                   ``presetn`` over nine more reads must leave ``apb_prdata`` at zero.
                   Catches the read data register's abort or reset term stuck at 0.
``saturation_q``   47,104 channels of (32767, 32767) into one cell of each facet at an
                   odd multiple of 1/8 turn, so that Q alone saturates in tiles 0, 1,
                   4 and 6 and I alone in the others, with SATS and the drained tiles
                   compared. With ``edges``, which saturates the other component
                   alone in tiles 0 to 3, it catches a Q flag stuck at 0 in tiles 0
                   to 4 and 6 and an I flag stuck at 0 in tiles 0 to 3, 5 and 7.
``enable_presetn`` ``presetn`` at 40 ns over ENABLE writes of the complement, in 2.1 ns
                   steps across the whole write and in 0.1 ns steps across the edge
                   that raises the request. ENABLE must read the old or the new value,
                   the new one after a completed write, the old one after a write that
                   never started, and the same 20 ``pclk`` cycles later. A last cut
                   write is followed by traffic under the value read, drained and
                   compared. Catches ENABLE reset by ``presetn`` and a write served
                   during ``presetn`` that lands other data.
================== =================================================================

The sign-off command takes at most twelve runs, so the last three cases share
one run (``+test=read_abort,saturation_q,enable_presetn``). Each case after
the first starts after both resets at their minimum length, as the first
does after power-up, and each can also be run alone. The run takes about
290,000 cycles, of which the saturation case takes 200,000.

``make unit`` runs the unit tests below, which are not sign-off benches. The
core test (``tests/unit/frg_core_tb.sv``, ``make unit-core``) drives the
control unit, state file, lanes and the eight tiles at L = 1, 2 and 4 with
stand-ins for the input and geometry units. It holds every re-seed write to
the cycle table of the specification, checks the windows, the slot alignment
under stalls, the absence of lost slots at boundaries and the phasor
recurrence. It checks every lane update and tile write against its own model
of the rotation, nearest cell and saturating sum, and compares every tile
word with the model at the end of each run.

The core test also counts tile reads that meet a write of the same word still
in flight. It requires none at L = 1 and 2, where no forwarding is built, and
some at L = 4, where the forwarding select must then give the model's sums.
Two seeds at each L give the counts below (``make unit-core``).

====== ============ ============ ===================================
L      Updates      Meetings     Forwarding
====== ============ ============ ===================================
1      1,720, 1,320 0, 0         not built
2      1,720, 1,320 0, 0         not built
4      1,720, 1,320 1,434, 1,054 built, tile words equal the model
====== ============ ============ ===================================

With forwarding removed from a copy of the tile at L = 4, 174 of 2,048 tile
words differed from the model, and a meeting injected at L = 1 failed at
once.

The unit test of the geometry unit (``tests/unit/frg_geometry_tb.sv``)
drives the unit alone as the input FIFO and the control unit would, at
L = 1, 2 and 4, with random and edge tables and headers and baselines of up
to 1,024 beats. It checks every seed read against the model, the scan and
pause rules, refresh and back-to-back headers, and holds each set's latency
to the budgets of the specification (section 7.2) with 5 cycles of margin
at L = 1 and 2. Its figures are given below, the same at both seeds.

====== ================ ================ ======== ==================
L      First set        Later set        Budget   Result
====== ================ ================ ======== ==================
1      64 cycles        42 cycles        102      pass
2      64 cycles        42 cycles        82       pass
4      64 cycles        42 cycles        47       17 cycles short,
                                                  printed, not failed
====== ================ ================ ======== ==================

It failed on copies of the unit with a changed later-set phase offset
(4,732 wrong seeds), a seed_ready 15 cycles late (budget missed at L = 2),
the pause hold ignored and the refresh ignored.

The pause test (``tests/unit/frg_pause_tb.sv``) runs the whole slice against
the model. It writes all 97 table registers while a baseline's header is
accepted and requires every write to succeed, then resumes, drains and
compares all 1,024 beats and the counters. A second case pauses in
mid-baseline and rewrites the table under a held set. It failed with the
control unit's set hold tied low (one write error, four wrong words) and
with the geometry unit's recompute at resume removed (17 wrong words).

The SRAM test (``tests/unit/frg_sram_scan_tb.sv``, ``make unit-sram``)
drives the SRAM wrapper alone. It writes six reference words, writes over
them with ``scan_en`` high, reads them back and requires every one
unchanged, and then requires a functional write after the shift to land.
It failed on a copy of the wrapper whose chip enable stays on while
``scan_en`` is high (all six words overwritten). The top-level testbench
holds ``scan_en`` low throughout and cannot catch that mutant.

The reset test (``tests/unit/frg_reset_ports_tb.sv``,
``make unit-reset-ports``) runs the whole slice at L = 1, 2 and 4 with an
upstream, a downstream and an APB master that are never reset. ``rst_n``
falls between two edges 16 times while a beat is offered and the FIFO has
room, and 12 times in a drain with ``m_axis_tile_tready`` high, and
``presetn`` falls in 64 reads of RATIO that the master holds across it, each
reset at its 40 ns minimum. The test counts transfers and ``apb_pready``
edges while the reset is asserted and requires none, and requires the beat
that was offered when ``rst_n`` fell to be the first one taken after the
clear. On the RTL before the handshakes were gated at the ports it counted
44, 36 and 32 of them at L = 2 (seed 1), and ``make unit-reset-ports-bad``
shows the same on a copy of the top without the gates.

The last case of the reset test, ``drain_stall_reset``, cuts 30 drains with
``rst_n`` while the tile stream's output buffer holds beats. Each drain is
requested with the pause set and runs for 1 to 64 more beats once the
request's write completes, or once until one to four beats are left. The
cuts then take three forms in turn. A plain stall holds
``m_axis_tile_tready`` low through the reset, which falls after the stall's
first, second or third edge or, in two plain stalls of five, after edge 8 to
24, well beyond the four beats that the buffer holds. The other two forms
toggle ``tready`` at random before the cut, the second of them after a stall
of up to eight edges. From the rise of ``rst_n`` on, ``tready`` toggles at
random, and ``m_axis_tile_tvalid`` must be low at every ``clk`` edge until
the next drain request. That drain must
send exactly 1,024 zero beats with ``tlast`` on the last alone, keep
``tvalid`` low after its last beat, and end with STATUS.PAUSED and
STATUS.IDLE set and STATUS.BUSY clear.

The figures of ``make unit-reset-ports ENABLE_LANES="1 2 4"`` for this case
are given below. Every cut found ``tvalid`` high as ``rst_n`` fell, no edge
outside a drain had it high, and every drain after a cut sent 1,024 beats.

====== ====== ========== ================== ================ ================
L      Seed   tvalid at  Stalled edges      Edges watched,   Drain after the
              the cut    before the cut,    tready high and  cut, cycles from
                         0/1/2/3/4 or more  low              the request
====== ====== ========== ================== ================ ================
1      1      30 of 30   7, 9, 4, 2, 8      3,882 and 3,999  1,989 to 2,290
1      2      30 of 30   11, 4, 4, 4, 7     4,676 and 4,760  2,029 to 2,275
2      1      30 of 30   12, 6, 5, 2, 5     4,905 and 4,880  2,015 to 2,218
2      2      30 of 30   8, 9, 3, 4, 6      4,410 and 4,513  2,037 to 2,363
4      1      30 of 30   13, 8, 2, 3, 4     4,540 and 4,412  2,023 to 2,271
4      2      30 of 30   15, 5, 2, 3, 5     4,618 and 4,581  2,022 to 2,308
====== ====== ========== ================== ================ ================

The queue behind the output register cannot be seen at the ports. A build of
the test that also read the drain's queue count found 1, 2 and 3 beats
queued as ``rst_n`` fell in at least 6 cuts each of every run above, and
1, 2 and 3 beats when the synchronized reset took effect in at least 4 cuts
each. ``make unit-reset-ports-drain-bad`` builds the test at L = 2 on a copy
of the drain whose queue count is left out of the reset, and passes only
when the test fails in ``drain_stall_reset`` with ``tvalid`` high after
``rst_n`` rose. With seed 1 the first cut already shows it, and the drain
after that cut never ends. The three earlier cases pass on that copy. The
case adds about 0.7 s to each seed's run at L = 2 (0.9 s against 0.2 s).

The four-state reset check (``make xcheck``) runs the top-level testbench's
``xcheck`` mode in the four-state simulator, with every flop unknown at the
start, and requires every control output to be known from the fourth edge
of the first reset on. It runs in CI on both builds. On the same copy of
the drain it reports ``m_axis_tile_tvalid`` unknown from 103.5 ns on, since
the queue count then keeps its unknown start value (``make xcheck-bad``). In
silicon that start value is random, so the fault can also send stale beats
after power-up, where no cut during a stall is needed.

3 Coverage and mutants
======================

The figures below come from the sign-off command's coverage and mutant
checks of run 031, on the sources with the handshakes gated in reset. The
draw gave the same two survivors as in runs 018 and 022.

=========================== ================== ==========
Check                       Result             Bar
=========================== ================== ==========
Line coverage               99.7% (652 of 654) 90%
Branch coverage             97.4% (262 of 269) 90%
Mutants over all modules    28 of 30 (93.3%)   85%
Mutants in control logic    20 of 20 (100%)    70%
=========================== ================== ==========

Two mutants survive, the first two of the table below. The tile's hold
input of release 2.2, which survived runs 010 to 014, no longer exists,
since the word registers load through their own gates. The last row
survived at release 1.0 and was not drawn again. Each was examined and
changes no output at the built L = 2, as given below. The first and the
last change no output at any L, so no test can catch them.

=============================================== ===============================================
Mutant                                          Reason it changes no output
=============================================== ===============================================
``frg_cordic.sv`` bit 2 of the sine before      the rounding adds 8, so bit 2 never reaches the
rounding inverted                               bits that are kept
``frg_state_file.sv`` facet 7's odd phasor      facet 7's own write-back, or the re-seed that
written on any odd lane write                   replaces it, overwrites it before the next read
``frg_tile.sv`` read-pending flag of tile 7     keeps only the tile's clock gate open
stuck at 1 (control)
=============================================== ===============================================

The mutant check runs the top-level testbench alone, so the unit tests do
not count there. The draw over all modules holds the mutant that leaves the
SRAM chip enable on during shift (mutant 11), which the command sets aside
by rule as a change of scan mode alone and redraws. The SRAM test catches
it.

4 Known gaps
============

The points below are not covered by the top-level testbench.

- The tile forwarding path is built only at L = 4, which the top-level
  testbench cannot build. It is exercised by the unit test at L = 4 alone.
- The state-file mutant above was expected to change results at L = 4,
  where the even and odd halves of a re-seed are written apart. The unit
  test of the control unit and state file passed on it at L = 4 with seeds
  1 and 2, so no test is known to catch it at any lane count.
- The top-level testbench never raises ``scan_en``, so the SRAM chip
  enable's hold-off during shift rests on the SRAM test alone.
- The SATS counter is driven to its 65,535 limit by the enable unit test
  only, and the 16-bit and 18-bit saturations of the advanced phasor and rotated visibility cannot be
  reached with CORDIC phasors; the model's self-test covers them.
- Throughput is measured at the built L = 2 (4.0 cycles a visibility). The
  same testbench built at L = 1 and L = 4 outside the sign-off measured 8.0
  and 2.47, since at L = 4 each back-to-back 32-channel baseline takes 82
  cycles in place of 64, for the geometry unit's first-set latency.
- The model treats the slice as possibly busy after any beat that arrives
  during a pause, until the next STATUS poll, and so predicts an error for a
  table write that the slice accepts (interface, concurrent requests). The
  pause test therefore polls the model again after each such beat.
- The coordinate wrap at 4,096 cells is reached by one baseline only.
- The reset test lets ``rst_n`` fall only while the pause is set and the
  FIFO has room, never with the FIFO full, in a clear or with the lanes
  busy. It holds reads alone across ``presetn``, never writes, and never
  asserts both resets together. The slave serves a read that the master
  still holds when ``presetn`` ends, which the test accepts. It runs in the
  two-state simulator only.
- Every tile is zero in the reset test's drains, so a beat left over from
  before ``rst_n`` is caught by ``tvalid``, ``tlast`` or the beat count,
  never by its data. How many beats the queue holds at a cut rests on the
  stalled-edge counts and the trial build above, and the drain's bad case
  runs at L = 2 with seed 1 only.
- In ``edges`` tile 4 drops every channel and tiles 5 to 7 saturate I and
  Q in the same update, so the Q flags of tiles 5 and 7 and the I flags of
  tiles 4 and 6 saturate alone only in the survivor unit test.

5 Equivalence
=============

CI proves the placed netlist equal to the RTL with the scan enable held low
(``make equivalence``). An unknown value of the RTL must hold for every
value in the netlist, and no unknown value is left in the RTL but the
unreachable defaults of priority selects in front of enabled registers.
Registers are related by the synthesis stages, not paired one to one by
name, because the reference's word registers carry generated names. A
separate count (``register_map.py``) holds every RTL register bit to one
flop of its name in the netlist, comparing names without their indices, so
that a word written in parts (one clock-gated slice a facet) counts as one
register. On the placed netlist of commit d3bfcc4 it counted 11,649 bits in
464 registers, and the placed netlist was proven equivalent to the RTL. A netlist with one gate changed is
found different, and one with a renamed flop fails the count
(``make equivalence-bad``).

At L = 2 the input FIFO has six entries, and its reads at the two index
values that no pointer reaches fell outside the entry arrays. The proof
then found no relation between the registers, with or without a named
reset and with five times the time. The reads now select a real entry at
every index, and the proof passes in about a minute, with the synthesis
stages as its guide.

The sign-off command's own ``rtl`` check proves the final netlist against
the RTL and falls back on 20,000 random cycles for the compare points that
its proof leaves open. The part that rests on random cycles is printed in
its note and in the run record. In run 012 it was 168 of the 35,720 compare
points, all of them registers of the geometry unit, and 64 random runs found
no difference.

6 Facet enable and power recovery
=================================

The facet enable register of release 2.2 is in the sources. The model
carries ENABLE and a self-test of its write rule, reset value, masked
updates and counters, and its generator writes all eleven cases, which
``make cases-check`` compares with the committed ones. The locked bench
runs the three cases of the register below, beside the eight of release
2.1.

=================== =================================================================
Run                 Content
=================== =================================================================
``enable``          ENABLE at 0x5A over a table with fast facets, then changed
                    between baselines to 0xA5, 0xFF and 0xCC, with drained tiles
                    compared bit for bit; writes refused while running, with the
                    pause set but a baseline open, and while a drain is requested;
                    DROPS and SATS of disabled facets held while enabled ones count;
                    DROPS of two facets driven to 65,535, then disabled and held,
                    one cleared; disabled tiles holding data drained and cleared
``enable_resets``   ``rst_n`` alone in mid-baseline with ENABLE at 0x3C (0xFF read
                    in the first access after it, a write during the clear refused);
                    ``presetn`` alone with 0xC3 (kept); ``presetn`` near channel 100
                    of a 256-channel baseline with ENABLE at 0x0F, tiles compared
``workload_half``   the release workload with facets 4 to 7 disabled; 4.0 cycles a
                    visibility, and the second power workload
=================== =================================================================

Release 3.0's bench was locked and took no new runs, so the gaps that it
left went into unit tests, each seen to fail on a copy of the RTL with the
fault put in by hand.

=================== ======================================================== ==========================
Test                Content                                                  Fails on
=================== ======================================================== ==========================
``unit-tile``       one tile against a reference array at L = 1, 2 and 4:    read-data gate a cycle
                    random updates at 8/L cycles with forwarding at L = 4,   late; result gate held
                    the clear from nonzero words, a full drain with stalls,  off; seven other faults
                    saturation at both signs of I and Q, an update or drain  of the word gates
                    in the first cycle after reset, ``scan_en`` held high
``unit-enable``     at L = 1, 2 and 4 against the model: ``presetn`` swept   ENABLE reset by
                    in 1 ns steps over an ENABLE write (old or new value,    ``presetn``; SATS
                    never another); SATS of a disabled facet at 65,535,      wrapping; update or drop
                    held and not wrapped after it is enabled again; ENABLE   not masked; the wrong
                    patterns over both lanes with drains and counters        facet's bit
``unit-survivors``  a read ended by ``rst_n`` returns zero with PSLVERR;     the two survivors below
                    every tile saturated in I alone and in Q alone
=================== ======================================================== ==========================

``make enable-mutants`` runs nine mutants of the ENABLE logic through the
three ENABLE cases of the bench, and all nine are caught; an edit that
changes no logic survives it (``make enable-mutants-bad``). A draw with
``--seed 2`` on release 3.0's RTL left four survivors, those that release
2.2 listed. Two were test gaps, caught then by ``unit-survivors`` alone: the
APB read data's reset or abort term stuck at 0 (a read aborted by ``rst_n``
returned the previous data) and tile 0's Q saturation flag stuck at 0. The
reset of lane 0's ``valid2_q`` changes no output, since ``valid1_q`` is
cleared a cycle earlier in every reset of legal length and the state file
is re-seeded before it is read. The CORDIC entry's reset constant travels
only with an empty slot, which is reasoned and not proved (the sign-off
command's proof and a bounded check both ran out of time).

The sign-off command's draw runs the bench alone. Since release 3.1 the
bench catches the two test gaps, the first in ``read_abort`` and the second
in ``saturation_q``, and the same draw leaves only the last two survivors.
The figures of both benches on the same RTL are given below. Mutant 6 holds
``preset || abort`` of the read data register at 0, and mutant 102 holds
tile 0's ``sum_q[32]`` at 0 in its saturation flag.

========================== ===================== =====================
Draw with ``--seed 2``     Release 3.0's bench   Release 3.1's bench
========================== ===================== =====================
Mutants over all modules   29 of 30              30 of 30
Mutants in control logic   17 of 20              18 of 20
Mutant 6                   survived              caught by the new run
Mutant 102                 survived              caught by the new run
========================== ===================== =====================

The scan chains are stitched again after the clock tree, so the scan flush
and the chain trace run on the final netlist and DEF (``make scan-flush
CHECK_STAGE=eco``, ``make check-chains``), and the trace fails on the
faulty placement's chains (``make check-chains-bad``).

7 Spare cells
=============

The 64 spare groups of release 3.1 are held by the checks below, each of
which is seen to fail on its bad case. The spare report runs by query on
the final database. The floorplan and scan check and the register map run
in CI on the placed design, which holds the groups, since they are made
after global placement.

======================== ============================================ ===============================================
Check                    Holds                                        Bad case
======================== ============================================ ===============================================
``make spare-report``    each group's 17 cells as planned, fixed at   ``make spare-report-bad`` plants 14 faults in a
                         the place and orientation                    copy of the final database, and the report must
                         recorded after the detailed placement, out   name each: a spare moved, one driving a
                         of the macros' halos, at least 1 um from     functional load, a flop clock on a clock net,
                         each trunk buffer, inside its own fence and  one resized, one deleted, one not fixed, one in
                         fence group or outside every fence, every    a halo, one 0.5 um from a trunk buffer, one
                         input on its group's tie net, no output      outside its fence, one out of its fence group,
                         driving a load, the groups by region against a tie net on a functional input, and a whole
                         the plan, and every standard cell within     group deleted, which also breaks the count and
                         20 um of a group                             the distance
``make check-floorplan`` the groups by region, 64 of 17 cells, at     ``make check-floorplan-bad``, whose faulty
                         least four in each fence and one in each     placement has too few groups and one group
                         tile channel                                 without its XOR2
``make check-chains``    every flop in a chain but the spare flops    ``make check-chains-bad``, second case, a spare
                         whose clock pin is on their group's TIELO    flop clocked from ``clk`` in no chain
                         (128), which it counts
``make scan-flush``      the same, on the final netlist               ``make scan-flush-spare``, the same fault in a
                                                                      copy of the netlist
``make equivalence``     the register map leaves out the 128 tied     ``make equivalence-bad``, a spare flop clocked
                         spare flops and states the count             from ``clk``, which fails on its bit count
``make area-outline``    the starting utilization with the spares     the case ``area-outline-spares`` of
                         counted (53.3%)                              ``make area-outline-bad``, a start of 53.6%
                                                                      that the spares take to 54.2%
======================== ============================================ ===============================================

The clock check and the state-file report leave out the tied spare flops
too and state how many. Once a fix clocks a spare flop, each of these
checks takes it as any other flop.

``make spare-delay`` is a measurement, not a check. It puts a spare NAND2x1
in series on 12 paths of a scratch copy of the final database, with the
driver and load of each net about 20 um from the group, routes and extracts
the copy and reports the delay and the setup slack lost at SS. It set the
recovery margin of the routed stage (integration notes, section 8.3). The
sign-off command takes the spares without an entry of its own. Every one
of its layout, logic and timing checks passed with them on trial layout
020a, and the whole command passed with them in run 022, the sign-off of
release 3.1.

8 Tile clear (release 3.2)
==========================

Release 3.2 adds CTRL.CLEAR to release 3.1 as a fix in the metal layers.
Release 3.1's sources stay as they are: patches make a copy of the
specification, interface, model, RTL, bench, cases and unit tests in which
the copy's own makefiles run every test (``make clear-source``,
``make clear-test``). The patched model writes all 22 cases of the copy,
the 14 of release 3.1 byte for byte as they are committed, and its
self-test passes.

8.1 Bench
---------

The bench's cases were written from the patched specification and interface
by an engineer who did not write the RTL patch, and the copy's twelfth run
takes them beside the three cases of release 3.1. Every earlier run and case
runs unchanged on the patched RTL.

======================= =================================================================
Case                    Content
======================= =================================================================
``clear_word0``         traffic leaves data in every tile, word 0 included; a clear with
                        the pause kept, then a drain that must send only zero words;
                        word 0 filled again and cleared with the unused bits set
``clear_ignored``       CLEAR written while not paused, while paused but not idle and
                        during a clear: ignored without ``apb_pslverr``, PAUSE and
                        DRAIN of the same write acting; CTRL read back as 0 in bit 2
``clear_drain``         CLEAR and DRAIN in one write: the clear runs first and the
                        drain sends 1,024 zero words; CTRL and STATUS while the clear
                        runs and the drain waits
``clear_waiting``       CLEAR with PAUSE = 0 and baselines waiting in the FIFO: none
                        starts until the clear has ended, and they grid correctly
``clear_edge``          guarded writes (RATIO, ENABLE, the table) in every cycle around
                        the end of a clear: ``apb_pslverr`` inside it, written from the
                        first cycle after it
``clear_reset``         ``rst_n`` at points through a clear, once with a drain waiting:
                        the clear after reset starts again from word 0
``clear_presetn``       ``presetn`` swept over a CTRL write with CLEAR, PAUSE = 0 and
                        DRAIN: the whole write or none of it acts
``clear_enable``        a clear with facets disabled by ENABLE reaches every tile and
                        leaves ENABLE; disabled tiles stay clear under traffic
``clear_request_reset`` word 0 of every tile filled from the reset table, then ``rst_n``
                        falling in each cycle from four before to three after the take T
                        of a CTRL write with CLEAR, so that the reset reaches the ``clk``
                        domain from T - 2 to T + 5, the request cycle T + 1 included.
                        Each time ``s_axis_vis_tready`` must stay low after the reset
                        exactly as long as after a reset alone, the registers read their
                        reset values and a drain sends only zero words
======================= =================================================================

No port shows T, so ``clear_request_reset`` first runs a whole clear and
places T three cycles before ``s_axis_vis_tready`` fell, as the cycle table
of the clear gives (specification, section 9.6). ``pclk`` runs ten ``clk``
cycles a period, so every access starts in the same ``clk`` phase and T lies
as far from psel in each later write. Through the two-flop synchronizer the
reset acts two cycles after the cycle in which ``rst_n`` falls, which a
probe in a copy of the testbench confirmed: ``rst_n`` falling in T - 1 put
the reset in the request cycle, and falling in T - 2 put it in T itself, so
that the write had no effect. All eight writes ended with ``apb_pslverr``,
because the ``pclk`` side sees the reset before the acknowledge returns. The
case adds 28,182 cycles to the twelfth run, which then takes 562,066. It
failed on two copies of the RTL with a fault put in by hand. With the clear
address not reset, ``s_axis_vis_tready`` stayed low for 258, 257 and 256
cycles after ``rst_n`` in T + 1 to T + 3, against 259 after a reset alone.
With the request register not reset and a request that also restarts the
clear address, it stayed low for 260 cycles in T - 1.

The unit tests of the control and pause gain a clear case each. The pause
test checks, cycle by cycle against the interface's timing, the request one
cycle after the write is served, the clear from word 0 two cycles after it,
``s_axis_vis_tready`` and baseline issue during it, guarded writes and
STATUS inside it, CLEAR with DRAIN, CLEAR lifting the pause with baselines
waiting, ``rst_n`` in mid-clear, and ``rst_n`` reaching the ``clk`` domain
in the cycle in which the request register holds the request.

8.2 Mutants of the patch
------------------------

``make clear-mutants`` runs ten hand mutants of the RTL patch against the
copy's twelfth run, and a mutant that the run misses against the control
and pause unit tests. ``make clear-mutants-bad`` shows that an edit of a
comment alone survives and fails the check. All ten were caught in run
024. The bench stops at its tenth failure, so the table names the case in
which each mutant first failed.

============================ ==================================================== =========================
Mutant                       Edit                                                 First failing case
============================ ==================================================== =========================
``request_unguarded``        request taken without ``write_allowed``              ``clear_ignored``
``request_any_ctrl``         request on any CTRL write                            ``enable_presetn``
``request_drain_bit``        request on DRAIN (bit 1) in place of bit 2           ``clear_word0``,
                                                                                  ``clear_ignored``
``request_no_reset``         request register not reset                           the pause unit test alone
``request_early``            request taken from the write itself, a cycle early   ``clear_edge``
``request_unwired``          request tied off at the control unit                 ``clear_word0``
``flag_not_set``             the request does not set ``clearing_q``              ``clear_word0``
``shared_load``              the request ORed into the shared load condition of   ``clear_word0``
                             ``clearing_q`` and ``clear_addr_q``
``start_unblocked``          baseline start not blocked by the clear              ``clear_waiting``
``start_blocked_by_request`` start blocked by the request in place of the clear   ``clear_waiting``
                             flag
============================ ==================================================== =========================

``request_no_reset`` first survived both the bench and the unit tests. The
mutant keeps a request through a reset that reaches the ``clk`` domain in
the one cycle in which the request register holds it, and the request then
stands in the first cycle after the reset. The reset has set the clear flag
and zeroed the clear address for that cycle, so the request sets a flag
that is already set, and the address counts under the flag alone. From the
next cycle the register follows the CTRL writes again, and none is served
until the handshake has restarted. The mutant therefore changes no output.
``clear_request_reset`` places the reset on that cycle (T - 1 above). Runs
of it and of ``clear_reset`` on the mutant gave every output the same value
in every cycle as on the RTL, while a probe in a copy of the testbench saw
the request held through the reset. The pause unit test times ``rst_n`` to
fall up to four cycles before a CLEAR write is served, fails if no reset
lands on the request, and checks the request register in every cycle out of
reset, so the mutant is caught there. No bench case can catch it, because
the bench reaches no signal inside the slice.

The sign-off command's own draw on the fix's configuration, on the patched
RTL and the copy's bench, caught 28 of 30 mutants (20 of 20 in control
logic); its two survivors are those of section 3.

8.3 The fixed netlist
---------------------

The fixed netlist is the netlist of the fixed database: release 3.1's cells,
six of its spares now in the logic, and the changed nets. It is checked by
the sign-off command's ``equiv`` against the synthesis of the patched RTL,
its ``rtl`` against the patched RTL and its ``gatesim``, which runs the
bench on it, and by the checks below, each seen to fail on its bad case.

============================== ============================================ ==============================================
Check                          Holds                                        Bad case
============================== ============================================ ==============================================
``make clear-equivalence``     the fixed netlist equal to the patched RTL   ``make clear-equivalence-bad``: a copy with one
                               with the scan enable held low; the register  gate changed is found different; the map fails
                               map takes the used spare flop as             without the fix's listing (the request flop has
                               ``clear_request_q`` and leaves out the       no RTL bit) and with a tied spare flop listed
                               127 tied spare flops                         in its place
``make clear-spare-report``    the six used spares as the fix lists them,   ``make clear-spare-report-bad``: a list that
                               every other spare still on its ties with no  leaves out a used gate and names an unused gate
                               load, every group in place                   and tie cell, and a copy whose TIEHI drives a
                                                                            listed gate without the tie cell listed
``make clear-scan-flush``      every chain of the fixed netlist shifts a    ``make clear-scan-flush-bad``: the fixed
                               pattern through, the request flop in chain 2 netlist with release 3.1's chain file
``make clear-check-chains``    the chain file against the fixed DEF, the    ``make clear-check-chains-bad``: release 3.1's
                               request flop in chain 2 and 127 tied spare   chain file on the fixed layout
                               flops out of every chain
``make clear-clock-check``     insertion and skew at SS and FF with the new fails if the request flop is not timed as a
                               sink, whose arrival it prints beside its     sink; ``make clock-check-tight`` shows on the
                               twin's                                       release that the check fails past its limits
============================== ============================================ ==============================================

The proof's copy of the fixed netlist names the request flop as synthesis
names the patched register, since the proof pairs registers by name and
finds no partner for a spare's name; the fixed netlist itself keeps the
spare's name.
