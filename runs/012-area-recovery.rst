.. ===========================================================================
.. 012-area-recovery.rst
.. Area recovery: clock gates in place of hold multiplexers
.. ===========================================================================

==========================================================
Run 012: the two-lane grade at 53.5%, SIGNOFF PASS
==========================================================

Run 012 is the whole sign-off (``make signoff``, 8 threads) of commit
d3bfcc4. It took 16 minutes and gave SIGNOFF PASS with all fifteen steps
passing, run with ``--record``. The slice starts at 13,994 um2, 53.5% of the
frozen core, against 14,635 um2 (56.0%) in run 010, and the outline check
now holds the start to at most 54.0%. Function, rate, die, pins and port
budgets are those of release 2.0. The stages of its layout had been built from the same
inputs just before, so its layout step found their content stamps unchanged
and ran only the ECO stage. The figures of the README, the
specification's size section and the integration notes come from this run.

::

    PASS  slack        36 of 36 items passed, 149 s
    PASS  rtl          7 of 7 items passed, 586 s
            note: not a full proof: 168 of 35720 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    15 passed, 0 failed

1 Where the area was
====================

The standard-cell area of run 010 was measured by unit and by kind before
any change (``make area-by-kind``, full tables in
``reports/area_by_kind_010.txt``). Flops and clock gates are counted from
the netlist. The rest of each unit's logic is split between selects,
arithmetic and other logic in the shares of a second synthesis of the RTL
with each kind mapped apart, so that split is an estimate. The hold gates
are the gates found at the D pins of flops that load on a condition. The
table below gives run 010's area at the floorplan, in um2, with the flops at
scan size, and each unit's worst setup slack at the first placement.

================ ======= ======= ============ ========== ========= ======= ========
Unit             Flops   Clock   Selects      of which   Arith-    Other   Slack
                         gates                hold gates metic             (ps)
================ ======= ======= ============ ========== ========= ======= ========
Input FIFO       293.1   0.0     217.8        92.7       2.6       5.0     226.4
Geometry         1,124.0 0.3     689.6        294.7      718.9     18.6    36.0
State file       559.9   2.1     428.5        126.1      0.0       5.2     141.2
Lane 0           243.0   0.3     119.9        0.0        454.3     115.3   47.0
Lane 1           243.0   0.3     120.5        0.0        455.4     115.9    74.5
Tiles (8)        668.2   2.1     290.4        213.2      211.1     64.0    50.6
Drain            208.5   0.0     144.3        68.7       3.0       10.7    138.9
Control          62.0    0.0     30.9         17.1       8.9       9.9     183.9
APB              26.6    0.0     8.2          7.9        0.0       5.1     814.3
Facet table      815.4   21.3    327.9        20.5       30.3      27.8    113.6
Total            4,247.2 26.2    2,378.0      841.0      1,884.6   480.8
================ ======= ======= ============ ========== ========= ======= ========

Taps (97 um2) and the synchronizers (4 um2) make up the rest of the 9,017
um2, and with the macros' 5,618 um2 the 14,635 um2 of the floorplan. The
two points to recover were 515 um2. The table settled the parts that the
work had to look at:

- Flops are 47% of the area, and 7,684 of the 11,649 register bits loaded on
  a condition through a hold multiplexer in front of each flop: 841 um2 of
  hold gates, more than the whole target. In the geometry unit these are the
  seed buffer, phase and step (2,240 bits, 295 um2 of hold gates between
  them and the unit's other loaded words). The bits themselves are the
  storage that a seed set needs, since the eight facets are re-seeded in
  eight consecutive cycles while a set takes 42 to 64 cycles to compute, and
  the eight-way select of the 192-bit entry is its read port. The storage
  stays, its multiplexers go.
- The input FIFO's six 128-bit entries carry 93 um2 of hold gates. At L = 2
  the locked bench measured 4.42 cycles a visibility with 4 beats, 4.00 with
  5 and 4.00 with 6, so the sixth beat is margin on the first-set budget, not
  rate. It stays, because the target is met without touching the storage
  and its review.
- The facet table's 1,920 word bits are already behind gates and have no
  hold multiplexer. Its 328 um2 of selects are the geometry unit's row read
  (24 words to 72 bits) and the APB read, which answer different requests
  and cannot be shared without changing the function.
- The units with hundreds of ps of slack (APB 814 ps, the synchronizers
  863 ps, control 184 ps, input 226 ps, drain 139 ps) are small: 425 um2
  together, of which their logic is 200 um2. Synthesis with area as its goal
  gave 3 um2 less over the whole slice, with the worst estimated path 130 ps
  later, so the mapping already is near its smallest there. Of 11,649 flops,
  11,516 are the smallest LVT size. The larger or faster 133 stand on late
  paths, and their scan twins differ by 0.015 um2 each.

2 The change
============

Every word that loads on a condition known early in the cycle now has a
clock gate of its own, and its flops load their data with no hold
multiplexer (commit 3bdaa07). The geometry unit gets one gate for each of
the seven seed fields of each facet, for each facet's phase and step, and
for its header, origin, scaled, ratio and seed output words (78 gates inside
the unit's own). Each input FIFO entry and each drain queue slot gets one
gate, and each state-file facet a second gate for S2, dU and dV, which only
a whole-entry re-seed writes. Each new gate's enable is the word's old load
condition, together with the unit's enable inside the gated geometry unit,
so every register loads in exactly the cycles in which it loaded before. The
bench and unit tests passed unchanged, at 4.0 cycles a visibility.

3 Runs
======

Run 012a laid out commit 3bdaa07 with the tiles' pipeline words gated as
well (tile read address, update, add stage and result words, the read
register staying with the macro on the tile's gate, a change that was not
committed). It started at 53.0% and routed at 55.9%, but its hold buffers
rose from run 010's 2,349 to 3,201: the SRAM inputs from 1,239 to 1,963 and
the tiles' functional hold paths from none to 258. The macro's clock pin
hangs on a leaf of the tile gate's tree, and the registers that drive its
inputs moved to other branches, so the tree no longer shares their clock
path with the macro's and the 50 ps macro hold is paid in buffers. A first
layout of the same change had stopped in the clock tree script, because a
tile gate that drives the macro alone has no register leaf to hang the
macro on.

Run 012b laid out three versions of the tiles side by side at 4 threads,
the rest of the change the same, to decide the tiles. The table below gives
what each reached.

========================================= ======== ====== ============
Tiles                                     Start    Routed Hold buffers
========================================= ======== ====== ============
As in release 2.0, one gate a tile        53.5%    55.9%  2,073
Update and add-stage words gated          53.3%    55.9%  2,391
All pipeline words gated (run 012a)       53.0%    55.9%  3,201
========================================= ======== ====== ============

The routed area is the same in all three, because the buffers take back
what the gates save, so the tiles stay as they were.

Run 012c was the whole sign-off of commit 28bbf60, the change without the
tile gates. It failed one check::

    ERROR rtl          0 of 1 items passed, 192 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The seed buffer, phase and step were unpacked arrays, and with one gated
clock for each facet's word the check's reader took each as a memory with
eight write clocks, which it cannot map. They are packed words now (commit
f8d6c60), which changes no flop. The mutant check of run 012c drew a
survivor that run 010 had not drawn, the SRAM wrapper's chip enable left on
while ``scan_en`` is high. No top-level bench run shifts with traffic, so
none can see it. A unit test now writes words with ``scan_en`` high and
reads them back (``tests/unit/frg_sram_scan_tb.sv``, commit d3bfcc4), and it
fails on that mutant. Run 012 drew it too and set it aside by rule as a
change of scan mode alone. Every other check of run 012c passed.

After run 012 the placed netlist of commit d3bfcc4 was proven equivalent to
the RTL (``make equivalence``), but the project's register map beside the
proof failed: it compared register names with their last index, and the
packed words, written one facet slice at a time, came out as eight
registers in the reference. It now compares names without indices and
counts 11,649 bits in 464 registers, each with one flop of its name.

4 Hold buffers
==============

Run 012 has 2,072 hold buffers against run 010's 2,349. The table below
gives them by class, with the stage that inserted them.

============== ======== ======= ======= ======= ======= =========
Class          Run 010  Tree    Route   ECO     Run 012 Change
============== ======== ======= ======= ======= ======= =========
SRAM inputs    1,239    1,074   139     0       1,213   -26
Scan shift     639      199     82      0       281     -358
Crossings      25       15      0       0       15      -10
Functional     446      420     143     0       563     +117
of which from  395                              420     +25
the visibility
inputs
Total          2,349    1,708   364     0       2,072   -277
============== ======== ======= ======= ======= ======= =========

The causes were found in the paths of run 010, reading its final layout at
FF. Each holds for run 012 as well.

- The ECO stage of run 010 found one endpoint under its 6 ps margin, a scan
  input link at 3.3 ps, but inserted 229 buffers, because the router's hold
  repair also pads endpoints that meet the margin narrowly. The 137 scan and
  86 SRAM buffers of that stage went on endpoints at 8.8 ps or more. In run
  012 no endpoint was under 6 ps after routing, so the ECO inserted nothing,
  and that is most of the scan class's fall. The ECO keeps its 6 ps margin.
  Telling its repair to treat missed endpoints only is the fix for the next
  run that needs an ECO.
- The visibility inputs' flops are not clocked after the mean arrival. The
  reference register of the port budget sits at the mean (268.5 ps at SS,
  168.9 ps at FF in run 010), and the input flops sit 1.6 ps (SS) and 2.3 ps
  (FF) before it. The hold check takes the reference pin's early arrival
  against the capture flop's late arrival, 22.2 ps apart at FF, almost all
  of it the 5% derate on both whole clock paths, with no common path to give
  back, because the launch is a port. With 8 ps of uncertainty and 6.7 ps of
  hold the path needs 36.9 ps and has 30.8 ps from pin to D, so it is 6.1 ps
  short on average and 16.6 ps on the worst port, and the flow's 10 ps
  margin adds the rest, about three buffers a port. Hanging those flops'
  leaves one tree level higher made them 7.6 ps earlier in a trial on run
  010 and halved these buffers (225 to 117 at the tree stage), with no
  setup lost. It is not in this run, because it changes the clock tree
  script. A minimum input delay from the correlator's real output timing
  would remove them, and needs the chip's figure.
- The scan class's links need a clock-to-QN of 24.6 ps plus their skew
  (8 ps of uncertainty, 6.6 ps of SI hold and the 10 ps margin). An LVT
  flop gives 33.6 ps, so links on one clock leaf never need buffers except
  from an SLVT flop, and links across leaves add 5 to 23 ps of skew. The
  growth from run 009 to run 010 came from the ECO's padding (137) and from
  more SLVT flops from setup repair (86 to 350, 40 buffered links from them
  against 10), not from the chains, whose leaf crossings fell from 2,290 to
  2,065. Stitching each chain leaf by leaf after the tree cut these buffers
  from 342 to 123 in a trial, but it needs a length bound and setup repair
  (one lane flop lost 28 ps), so it is left for a later run.
- The SRAM inputs are short by the macro's flat 50 ps hold, with 8 ps of
  uncertainty and 6 ps of skew against about 32 ps of clock-to-Q and 27 ps
  of logic and wire at FF. The macro clocks are balanced with the registers
  that drive them within 3 ps. Clocking the macros from the ungated tile
  clock made them 14 to 27 ps earlier in a trial and cut these buffers from
  1,012 to 247, at little setup cost, but it takes the macros off their
  gated clock, which the specification keeps. It is not taken.
- The crossing class is the APB data ports into ``u_apb.wdata_q``, short
  only by the 10 ps margin, on the small APB tree. The functional rest (143
  in run 012) are register paths between subtrees that share only the
  trunk, and the new gated words add such paths in the geometry unit (80)
  and the state file (38).

5 Before and after
==================

The table below compares run 010 with run 012. Area is the standard-cell
area in um2 without the SRAMs. Power and drop rest on the SRAM's typical
view and are estimates.

======================================= ======================= =======================
Figure                                  Run 010 (835ce46)       Run 012 (d3bfcc4)
======================================= ======================= =======================
Area at synthesis                       8,084                   7,437
Input FIFO, synthesis / floorplan       460 / 519               336 / 395
Geometry, synthesis / floorplan         2,337 / 2,551           1,981 / 2,199
State file, synthesis / floorplan       885 / 996               791 / 902
Lanes, synthesis / floorplan            1,770 / 1,868           1,764 / 1,862
Tiles, synthesis / floorplan            1,103 / 1,236           1,091 / 1,225
Drain, synthesis / floorplan            325 / 367               271 / 312
Control, synthesis / floorplan          99 / 112                98 / 110
APB, facet table, top, synthesis /      1,105 / 1,369           1,107 / 1,371
floorplan (with taps)
Clock gates                             100                     195
Placed cells, geometry                  16,213                  11,881
Placed cells, input / state file /      3,112 / 5,714 / 2,159   1,552 / 4,533 / 1,517
drain
Placed cells, lanes / tiles             11,922 / 7,542          11,874 / 7,338
Placed cells, taps aside                59,797                  50,995
Utilization at start / routed           56.0% / 58.6%           53.5% / 55.8%
Hold buffers (SRAM, scan, crossing,     2,349 (1,239, 639, 25,  2,072 (1,213, 281, 15,
functional)                             446)                    563)
Setup, func SS                          +65.4 ps                +57.5 ps
Hold, SS / FF                           +26.1 / +8.8 ps         +26.8 / +8.8 ps
Shift setup, SS                         +5.03 ns                +5.01 ns
Insertion, SS                           278.6 to 303.5 ps       251.7 to 284.2 ps
Insertion, FF                           172.7 to 189.4 ps       152.7 to 177.6 ps
Skew, SS / FF                           23.5 / 15.6 ps          30.1 / 22.8 ps
Static drop, VDD / VSS                  1.69% / 1.62%           1.62% / 1.75%
Power at the workload                   64.3 mW                 59.9 mW
SRAM share of power                     39.1 mW                 39.1 mW
SLVT share                              8.7% of 59,797          7.4% of 50,995
State-file region                       42.5 x 42.7 um, 6.9%    40.5 x 40.8 um, 6.3%
Coverage, lines / branches              99.7% / 97.7%           99.7% / 97.4%
Mutants, all / control                  27 of 30 / 20 of 20     27 of 30 / 20 of 20
======================================= ======================= =======================

The worst setup path of run 012 runs inside the geometry unit, from
``pipe_high_q[1]`` to ``product_q[92]``, the multiplier that run 010 also
bounded at the first placement. Skew rose by 6.6 ps at SS with 95 more gated
branches and stays far below its 80 ps limit. The state-file port report
of run 012 is in ``reports/state_file_ports.txt``, with the endpoints of
every row's worst setup and hold path at both corners. Its worst setup is
+102.5 ps at SS (lane 0 coordinate write) and its worst hold +14.4 ps at FF
(the re-seed write, from the geometry unit's seed output words, now on a
gate of their own, to the state file's).

6 Not done
==========

- The hold-buffer fixes of section 4 (input flops one level higher, chains
  stitched by leaf, ECO repair of missed endpoints only) were measured in
  trials on run 010's layout alone and are not in this run.
- The input FIFO keeps six beats, which measured rate does not need at
  L = 2.
- The geometry unit stays far above the requirement's estimate of 5,000
  cells (11,881 placed).
- Runs 012a and 012b were laid out but not signed off, and 012b ran at 4
  threads, so its figures are not those that 8 threads give.
