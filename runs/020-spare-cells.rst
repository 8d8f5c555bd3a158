.. ===========================================================================
.. 020-spare-cells.rst
.. Spare cells of release 3.1, trials and sign-off runs
.. ===========================================================================

================================================
Runs 020 to 022: spare cells (release 3.1)
================================================

Release 3.1 lays out release 3.0 again with 64 groups of 17 spare cells in
its placement, for fixes made later in the metal layers alone. Trials 020a
to 020d built the groups and set the routed stage's recovery margin, run
021 was the first whole sign-off, which missed the hold-buffer limit, trial
022a changed the tree stage's hold repair, and run 022 is the whole
sign-off of release 3.1. Run 018, the sign-off of release 3.0, is the
baseline. Every figure below is of the routed and extracted layout unless
said otherwise. Power and every figure of an SRAM path rest on the SRAM's
typical-only model and are estimates.

1 Spare groups (trial 020a)
===========================

The hook after global placement shares the 64 groups out by the area of
each region less its fences and macros, with at least four in each fence
and one in each tile channel, and puts each group on the free site nearest
its window's centre, clear of other regions' fences, the taps, 6 um around
every signal pin and 3 um around the trunk buffers' planned places. The
hook after the detailed placement holds every spare fixed and records its
place. The first layout with the groups placed them as below.

.. code-block:: text

   Spare cells: west      19 groups,  6111.8 um2, windows up to 17.6 x 22.0 um
   Spare cells: north      7 groups,  2228.0 um2, windows up to 21.5 x 22.8 um
   Spare cells: state      5 groups,  1651.2 um2, windows up to 23.6 x 20.4 um
   Spare cells: lane0      5 groups,  1697.4 um2, windows up to 15.0 x 22.7 um
   Spare cells: channel0   2 groups,   756.0 um2, windows up to 18.0 x 21.0 um
   Spare cells: 1088 cells in 64 groups

At 64 groups each covers 320.8 um2 on average, and whole lines of windows
do not tile the regions at an 18 um pitch, so the longer side of most
windows is 20 to 24 um. The scan stitch runs before the groups exist, and the re-stitch after the
tree takes the members of the placement's chain file, so neither stitches a
spare flop. The bound that the pitch serves held: no standard
cell is more than 16.7 um from a group (``make spare-report``), the worst
being a trunk buffer in the 2 um gap between the state-file and lane
fences. Every group stood within 1.9 um of its window's centre. The sign-off
command passed every layout, logic and timing check on this layout with no
entry for the spares. Setup at SS was +23.3 ps in the flow, after a
recovery at the old margin of 25 ps.

2 Delay of a spare in series (trial 020a)
=========================================

``make spare-delay`` puts one spare NAND2x1 of a group in series on twelve
paths of a scratch copy of the final database, its input B on the group's
TIEHI, on a net whose driver and load both stand about 20 um from the
group, routes and extracts again, and writes no database. The delay is the
arrival at the old load's pin, before and after.

.. code-block:: text

   group          load                                 from um   delay  before   after
   channel0_0     g_lane[0].u_lane._08822_/A              20.8   117.1   145.5    24.4
   channel1_0     g_lane[0].u_lane.rotated_q3_q[10]/D     20.1    52.7   151.1   103.4
   lane0_0        g_lane[0].u_lane._07361_/A              20.9    55.4   106.0    55.2
   south_0        _08129_/E                               20.9    99.8   282.9   179.7
   west_0         _08657_/B                               21.0    32.4   230.0   193.4

   delay:      least 32.4 ps, median 52.7 ps, most 117.1 ps
   slack lost: least 20.0 ps, median 47.7 ps, most 121.0 ps

The mean of the twelve delays is 56.8 ps, and the recovery margin was set
to 60 ps. The two largest sit behind weak drivers, a full adder's sum
output in lane 0 and a gate of the APB read path, which the added wire
slows by itself.

3 Recovery margin (trials 020b to 020d)
=======================================

The trials are listed below with the figures that decided them.

====== ============================================= ======= ======== ================================
Trial  Change                                        Logic   Setup SS Decision
                                                     mW      (flow)
====== ============================================= ======= ======== ================================
020a   spare groups, recovery margin 25 ps           n/a     +23.3    groups kept
020b   recovery margin 60 ps                         18.61   +47.7    the repair step took the
                                                                      recovery back whole, since 32
                                                                      ends stood under 60 ps
020c   ends under 60 ps repaired to 60 ps first      n/a     +59.6    one end stayed 0.1 ps short,
                                                                      recovery taken back again
020d   ends under 60 ps repaired to 65 ps first      18.62   +65.2    kept; the recovery still found
                                                                      nothing to give back
====== ============================================= ======= ======== ================================

In 020d the setup repair resized 88 cells (33 up, 9 down, 46 to SLVT) and
cost 0.01 mW. No path was recovered at the 60 ps margin, so the margin gave
up the whole recovery of release 3.0, 0.15 mW against run 018 with the
spares' leakage counted. The setup slack histograms of 020a and the
release layout are in section 5.

4 Hold buffers (run 021, trial 022a)
====================================

Run 021 (commit 8eda611) was the whole sign-off of 020d's layout. The
sign-off command gave ``SIGNOFF PASS`` (28 passed) with setup +70.4 ps and
hold +5.0 ps, and every own script passed but the hold-buffer report:

.. code-block:: text

   Class            Tree    Route      ECO    Total
   SRAM inputs       448        0        0      448
   Scan shift         87        0        6       93
   Crossings          25        0        0       25
   Functional        493        0        1      494
   Total            1053        0        7     1060
   FAIL  hold buffers: 1060, over the limit of 1000

The tree stage had put in 132 more than in run 018, spread over the
lanes, the input unit, the geometry unit and the SRAM inputs, and no
nearer the spare groups than the cells at large (8.9% of the hold buffers
within 5 um of a group, 14.7% of all cells). The tree stage's hold repair
padded ends that already met its 9 ps margin, as the ECO stage's repair had
done before release 2.2. Trial 022a gave it the same option to pad only the
ends under the margin, and the count fell to 836 (SRAM 320, scan 91,
crossings 25, functional 400), with 8 from the ECO stage and hold at FF
+6.1 ps in the flow. ``make hold-change`` on run 021's layout put the 1st
percentile of the change from tree to routed wires at -4.1 ps at FF, so
the tree's 9 ps margin was left as it was.

5 Run 022
=========

Run 022 (commit 3ba47a1) is the whole sign-off of trial 022a's layout,
which the flow rebuilt the same at 8 threads. The picture script was
committed (eba23d2) while the layout step ran, so the views' manifest names
that commit, marked dirty for the records then being written; neither
changes the layout or the views. The sign-off command gave
``SIGNOFF PASS`` (28 passed, with the logic power goal), and every own
script passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  hold buffers: 836, within the limit of 1000
   PASS  spare cells: 64 groups of 17 cells in place, tied and open, within 20.0 um
   PASS  area and outline: core 198.45 x 131.76 um at 1.506, utilization 53.3% at the start
         (52.7% at the floorplan and 1088 spare cells) and 55.1% in frg_slice.def

The figures of run 022 are set against run 018 below.

=============================== ================== ======================
Figure                          Run 018            Run 022
=============================== ================== ======================
Spare groups                    none               64 (west 19, north 7,
                                                   south 7, east 5, state
                                                   5, lane0 5, lane1 5,
                                                   channels 2, 3, 3, 3)
Largest distance to a group     n/a                16.7 um
Utilization, start              52.7%              53.3% (52.7% and the
                                                   spares)
Utilization, placed and routed  53.8%, 54.5%       54.4%, 55.1%
Setup, SS, func and shift       +30.8 ps, +5.08 ns +70.1 ps, +5.07 ns
Hold, SS and FF, both modes     +20.3, +6.9 ps     +11.8, +4.4 ps
Ends under 60 ps at SS (flow)   n/a (191 in 020a)  0
Insertion, SS                   236.3 to 304.2 ps  242.7 to 308.3 ps
Insertion, FF                   142.1 to 188.3 ps  152.9 to 189.7 ps
Skew, SS and FF (own check)     61.0, 42.2 ps      60.1, 34.2 ps
Skew of registers alone         51.9, 35.3 ps      54.9, 34.2 ps
Port-register skew, SS          28.4 ps            28.5 ps
Hold buffers: SRAM, scan,       412, 117, 31, 403  320, 91, 25, 400
crossings, functional           (200 on inputs)    (231 on inputs)
Total hold buffers              963                836
Logic power                     18.47 mW           18.60 mW
Power at the workload           57.58 mW           57.71 mW
Power, facets 4 to 7 disabled   47.86 mW           47.98 mW (logic 17.61)
SLVT                            6.6%               10.1%
Drop, VDD and VSS               1.41%, 1.52%       1.71%, 1.80%
State-file region               6.3% of the core   6.3% of the core
State file, worst port          +103.7 / +15.6 ps  +98.1 / +9.7 ps
=============================== ================== ======================

The setup slack of the 38,550 endpoints at SS in the ECO stage's own
extraction is given below, for trial 020a (recovery at 25 ps) and run 022.

============ ============ ========
Slack (ps)   Trial 020a   Run 022
============ ============ ========
Under 20     0            0
20 to 30     20           0
30 to 40     53           0
40 to 50     61           0
50 to 60     57           0
60 to 80     161          106
80 to 100    249          146
100 to 150   4,469        5,300
150 to 200   8,369        7,393
200 to 300   3,460        3,437
300 and more 21,651       22,168
============ ============ ========

``make spare-delay`` on run 022's layout gave 18.7 to 106.2 ps, median
53.1 ps and mean 52.0 ps, within the 60 ps margin set from trial 020a. The
SLVT share rose because the recovery of release 3.0 had swapped 1,037 cells
back to LVT, which no longer happens, and on this layout the repair to
65 ps resized 85 cells (36 up, 9 down, 40 to SLVT). The worst hold at FF, +4.4 ps, is on tile 0's SRAM write data
(``result_q[63]`` to ``wd_in[63]``), where the tree stage now pads only to
its margin on placement wires. The drop rose by 0.3 point at a clock leaf
of lane 0 beside tile 1.

6 Bench
=======

The bench gained three cases from the model's case generator, written from
the specification apart from the RTL: ``read_abort`` (``rst_n`` swept over
reads that follow a nonzero read), ``saturation_q`` (Q alone saturated in
tiles 0, 1, 4 and 6) and ``enable_presetn`` (``presetn`` swept over ENABLE
writes, then traffic). They run together as design.json's twelfth run, the
most that the sign-off command takes, and each alone by its ``+test``. The
mutant draw with ``--seed 2`` gave the result below, against release 3.0's
bench on the same RTL.

.. code-block:: text

   --seed 2, release 3.0's bench   29 of 30 over all, 17 of 20 in control
                                   survivors: APB read data's abort term, tile 0's
                                   Q saturation flag, lane 0 valid2_q reset,
                                   CORDIC entry constant
   --seed 2, release 3.1's bench   30 of 30 over all, 18 of 20 in control
                                   survivors: lane 0 valid2_q reset,
                                   CORDIC entry constant
   default draw (run 022)          28 of 30 and 20 of 20, coverage 99.7% and 97.4%

7 Unchecked and open
====================

- The plan's window pitch of at most 18 um is not reached in most regions
  (windows up to 23.9 um on their longer side); the 20 um bound that it
  serves holds at 16.7 um.
- The groups are fixed where they are made and the placed cells are
  legalized around them, not legalized with them. Three west groups stand
  inside the input FIFO's band of port registers, which is 16 um deep;
  the pin keep-out of 6 um keeps them off the pins alone.
- No path was recovered at the 60 ps margin, so release 3.0's recovery is
  given up whole (0.13 mW of logic power with the spares' leakage).
- Behind weak drivers a spare in series costs up to 106 to 117 ps, more
  than the margin.
- Hold at FF is +4.4 ps on the sign-off command's timing, under the ECO's
  6 ps aim on the flow's.
- No fix was made with the spares, so the recipe of the integration notes
  and the [frozen] keeps of a fix's sign-off are untested.
- The SRAM clock offset of about 15 ps at FF is reached at no macro
  (-0.7 to +13.0 ps).
