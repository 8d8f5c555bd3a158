.. ===========================================================================
.. integration.rst
.. Notes for placing the slice in the imager
.. ===========================================================================

======================================
Moonsnail-FRG slice integration notes
======================================

``frg_slice`` is the facet phase rotator and regridder slice of the survey
imager, which carries 16 identical copies of it. Each copy takes baseline
visibilities from the correlator on a 128-bit AXI4-Stream, grids them into
eight 16 x 16 facet tiles held in eight SRAM macros, and sends the tiles to
the DMA engine on a second 128-bit AXI4-Stream. It is one flat ASAP7 hard
macro on the 1.0 GHz compute clock ``clk``, with APB3 registers on the
asynchronous 100 MHz clock ``pclk`` and 16 scan chains. It is built with two
lanes (L = 2) and takes one visibility every 4 cycles, 250 million
visibilities a second. This is release 3.0, a drop-in for release 2.2 in
the die of release 1.0, with the same pins, clock entry, port budgets,
register map and LEF abstract, and less power. Sections 9 to 12 list what
changed from releases 1.0, 2.0, 2.1 and 2.2.

The figures below come from run 018, the whole sign-off of release 3.0's
layout, except where sections 9 to 12 give those of earlier releases for
comparison and where a figure names run 012 (release 2.1), which no later
run measured again. The sign-off command gave SIGNOFF PASS with 28 checks
passed, and the project's own checks passed on the same layout (section 8). The function is specified in the Moonsnail-FRG slice
specification, and the ports and registers in the Moonsnail-FRG slice
interface.

1 Outline, orientation and pins
===============================

1.1 Outline
-----------

The die is 202.77 x 136.08 um (27,593 um2) and holds a core of
198.45 x 131.76 um inside a margin of 2.16 um on every side. The abstract's
origin is the die's southwest corner, with no ORIGIN offset, and every
coordinate in this document is measured from it in the slice's unmirrored
frame. Signals are routed on M2 to M7 over the cells' M1, and M8 and M9 carry
the supply alone. The abstract closes M1 to M8 over the whole die, so the
chip routes no wire across the slice. M9 is closed as well, except over the
74 supply straps (section 1.3), which are left open so that the chip's
router can connect to them.

1.2 Orientation
---------------

Two orientations are allowed, R0 and MX, as given below. The abstract states
no SYMMETRY, so each MX copy is placed with its orientation given.

========================= ======= ========================================================================
Orientation               Allowed Reason
========================= ======= ========================================================================
R0 (DEF N)                yes     the orientation that was signed off
MX (DEF FS)               yes     the streams keep their edges, and the clock pins face a spine to the north
MY (DEF FN), R180 (DEF S) no      the streams would swap edges, against the data flow of the floorplan
R90, R270 and mirrors     no      pins and straps would turn across the chip's routing directions
========================= ======= ========================================================================

The drop analysis assumes VDD pads centred at (25 + 50 i, 25 + 50 j) um and
VSS pads at (50 + 50 i, 50 + 50 j) um from the die origin (specification,
section 13). The die origin of an MX copy is its upper left corner, so from
its lower left corner its VDD pads lie at (25 + 50 i, 11.08 + 50 j) um and
its VSS pads at (50 + 50 i, 36.08 + 50 j) um, the die height of 136.08 um
less 25 and 50 um, modulo 50 um. On one bump grid, copies in a row and rows
of one orientation must therefore stand a multiple of 50 um apart, and an R0
row and an MX row whose clock edges face each other across the spine leave a
gap between their dies that is a multiple of 50 um, zero included. A copy
placed in any other way needs a drop analysis of its own.

1.3 Pins
--------

The abstract has 381 signal pins. Each is a rectangle at the die edge,
0.024 um along the edge and 0.084 um deep, and neighbours stand four tracks
(0.192 um) apart. The centre of each pin along its edge is given below, read
from the LEF view, with n the bit of a bus.

============ ======================================================= ===== ===== ==================================
Interface    Pins                                                    Edge  Layer Centre along the edge (um)
============ ======================================================= ===== ===== ==================================
Clock, reset ``clk``, ``rst_n``, ``pclk``, ``presetn``               south M5    x = 2.172, 2.364, 2.556, 2.748
APB          ``apb_paddr[n]``, n = 0 to 11                           south M5    x = 2.940 + 0.192 n
APB          ``apb_penable``                                         south M5    x = 5.244
APB          ``apb_prdata[n]``, n = 0 to 31                          south M5    x = 5.436 + 0.192 n
APB          ``apb_pready``, ``apb_psel``, ``apb_pslverr``           south M5    x = 11.580, 11.772, 11.964
APB          ``apb_pwdata[n]``, n = 0 to 31                          south M5    x = 12.156 + 0.192 n
APB          ``apb_pwrite``                                          south M5    x = 18.300
Scan         ``scan_en``                                             south M5    x = 18.492
Scan         ``scan_in[n]``, n = 0 to 15                             south M5    x = 18.684 + 0.192 n
Scan         ``scan_out[n]``, n = 0 to 15                            south M5    x = 21.756 + 0.192 n
Visibility   ``s_axis_vis_tdata[n]``, n = 0 to 127                   west  M4    y = 55.452 + 0.192 n
Visibility   ``s_axis_vis_tlast``, ``tready``, ``tuser``, ``tvalid`` west  M4    y = 80.028, 80.220, 80.412, 80.604
Tile         ``m_axis_tile_tdata[n]``, n = 0 to 127                  east  M4    y = 55.548 + 0.192 n
Tile         ``m_axis_tile_tlast``, ``tready``, ``tvalid``           east  M4    y = 80.124, 80.316, 80.508
============ ======================================================= ===== ===== ==================================

VDD and VSS are vertical M9 straps, 1.7 um wide, that run from y = 2.15 um
to 133.93 um. VDD has 37 straps, centred at x = 6.21 + 5.4 k um, and VSS has
37, centred at x = 3.51 + 5.4 k um, with k = 0 to 36. The two rails
alternate 2.7 um apart, so each pair repeats every 5.4 um over the whole
core. Beneath them the layout has horizontal M8 straps of the same width and
pitch (24 VDD and 25 VSS), which are not pins of the abstract.

2 Clocks
========

2.1 Clock entry and insertion delay
-----------------------------------

``clk`` enters at x = 2.172 um on the south edge, at the core's southwest
corner, and ``pclk`` at x = 2.556 um. Inside the slice a trunk runs from the
``clk`` pin along the south edge and up to the core's centre, and a balanced
tree reaches every register from there. Each SRAM clock pin takes its tile's
gated clock through a buffer of its own, above the gates of the tile's
words, so the macros are clocked ahead of the words that drive them. In the
Liberty views of run 012 the clock pins loaded the chip's tree with 2.43 fF
(``clk``) and 5.13 fF (``pclk``) at SS.

The insertion delay is the late arrival of the rising edge at a sink,
measured from the slice's clock pin with the 5% derate. The skew is the
spread over all sinks of the midpoint between early and late arrival
(specification, section 10.1). The limits are 350 ps and 80 ps. The
project's clock check measured the figures below, in ps, on the routed
layout before the ECO stage, which changes no clock cell. ``clk`` has
11,586 sinks (11,578 registers and the eight SRAM clock pins), and ``pclk``
has 79 registers.

====== ====== ======== ======= ===== ================= =====
Clock  Corner Shortest Longest Mean  SRAM clock pins   Skew
====== ====== ======== ======= ===== ================= =====
clk    SS     236.3    304.2   278.9 236.3 to 273.0    61.0
clk    FF     142.1    188.3   170.0 142.1 to 167.2    42.2
pclk   SS     65.4     66.9    66.3                    1.4
pclk   FF     35.3     36.7    36.0                    1.3
====== ====== ======== ======= ===== ================= =====

The latest ``clk`` sink at both corners is an add-stage register of tile 4
(``g_tile[4].u_tile.add_addr_q[3]``), and the earliest are the SRAM clock
pins and then the input FIFO's entries, whose gates take the clock a tree
level higher. The registers alone spread over 51.9 ps at SS and 35.3 ps at
FF. Every copy has the same tree, so the
chip's tree has only to balance the arrival at the sixteen ``clk`` pins. The
arrival at a register of a copy is the chip's arrival at that copy's pin
plus the figures above.

2.2 Sign-off figures
--------------------

The sign-off command measures the mean clock arrival at the registers, from
which the port budgets count (section 3), and how far the registers on port
paths (992 on ``clk``, 73 on ``pclk``) lie from that mean. Its figures are
given below in ps.

================================================ ===== ===== =====
Figure                                           SS    TT    FF
================================================ ===== ===== =====
``clk`` mean arrival at the registers            256.6 193.1 157.6
``pclk`` mean arrival at the registers           60.0  42.7  32.8
``clk`` port registers, farthest from the mean   28.4  21.9  18.2
``pclk`` port registers, farthest from the mean  1.4   1.2   1.1
================================================ ===== ===== =====

The limit on the port registers is 50 ps for ``clk`` and 500 ps for
``pclk`` in func. The farthest ``clk`` port register is an input FIFO entry
(``u_vis_in.entry_data_q[21]``), early by the lead of its gate. The clock
slew at TT is at most 29.5 ps against a limit of 60 ps.

2.3 Clock latency in the Liberty views
--------------------------------------

The Liberty views state the clock path from the clock pin to the registers
as an early and a late latency, the extremes of the tree, while the port
budgets count from the mean register arrival. The views check measured
both, with the sign-off derates and drivers, in a one-instance wrapper of
each view. The figures are given below in ps.

====== ====== ========== ========= ============================
Clock  Corner View early View late Block's mean register arrival
====== ====== ========== ========= ============================
clk    SS     210.7      289.9     256.9
clk    FF     127.9      179.5     157.4
pclk   SS     55.1       64.6      59.5
pclk   FF     30.5       35.5      32.6
====== ====== ========== ========= ============================

The check (``make views-check``) sets each port budget on a virtual clock
that carries the view's latency, compares every port's setup, hold and clock
to output times with the block's, allowing 10 ps, and holds the LEF to the
floorplan. It rejects the slow view timed as the fast one, and abstracts with
a faulty outline, pins or obstruction, one of them with its M9 obstruction
over a supply pin (``make views-check-bad``, ``make check-lef-bad``). The
views of the shift mode are checked in the same way. The largest
differences in run 018 were +6.4 ps in setup and -6.5 ps in hold, in the
scan group, where the view lumps a long net into a pin load, and no port
outside the scan group differed by more than 1 ps. The view's arcs therefore
hold to the block. Counted from the view's early latency, which is now the
input FIFO's early entries, the hold of the visibility and scan inputs
under their budgets reads -1.6 and -3.6 ps at SS and -10.3 and -9.1 ps at
FF, where the block, counting from each port's own register, has +22.5,
+20.4, +6.4 and +7.6 ps. A chip that sets its input hold budgets on the
view's early latency must therefore give these inputs 11 ps more, or count
the budgets from the mean register arrival as section 3 does (section 8).

3 Port budgets
==============

3.1 Budgets
-----------

Every budget counts from the mean arrival of the port's clock at the
slice's registers (section 2.2), and every minimum delay is 0 ps. The
budgets are given below in ps. ``clk`` runs at 1.0 ns and ``pclk`` at 10 ns
in func, and both run at 10 ns in shift.

============================== ===== ========== =========== =========== ============
Ports                          Clock func input func output shift input shift output
============================== ===== ========== =========== =========== ============
``s_axis_vis_*``               clk   400        400         4,500       4,500
``m_axis_tile_*``              clk   500        500         4,500       4,500
``apb_*``                      pclk  4,500      4,500       4,500       4,500
``scan_*`` bits 0 to 14        clk   450        450         4,500       4,500
``scan_*`` bit 15              pclk  4,500      4,500       4,500       4,500
============================== ===== ========== =========== =========== ============

The func budgets of the scan ports are 45% of their clock's period, the
share that shift gives them, because the chains hang off the port
registers' scan inputs. The other budgets are locked sign-off limits.

``rst_n`` and ``presetn`` are asynchronous and have no budget. The
constraints bound only their wires inside the slice to the first stage of
each synchronizer, with no hold check, at 1,000 ps for ``rst_n`` into
``clk`` (10,000 ps in shift) and 10,000 ps for ``rst_n`` into the ``pclk``
side and for ``presetn``. ``scan_en`` is held at 0 in func and at 1 in shift
by case analysis, so no path from it is timed in either mode, and the chip
must time its changes itself.

Every budget was signed off with each input, ``clk`` and ``pclk`` included,
driven by ``BUFx2_ASAP7_75t_L`` and each output loaded with 4 fF (10 fF on
``m_axis_tile_*``), as the limits require in both modes. A chip that drives
an input with a weaker cell, or loads an output more, must time that port
again with the Liberty view.

3.2 Slack inside the budgets
----------------------------

The worst slack of each port group inside its budgets, at the block's own
timing in func, is given below in ps, from the views check. The visibility
inputs go straight to flops at the west edge and the tile outputs come
straight from flops at the east edge (specification, section 14).

=================== ===== ======== ======= ======== =======
Group               Ports Setup SS Hold SS Setup FF Hold FF
=================== ===== ======== ======= ======== =======
``s_axis_vis_*``    132   219.0    22.5    379.8    6.4
``m_axis_tile_*``   131   76.0     39.8    250.6    17.8
``apb_*``           81    5,120.9  23.9    5,285.2  8.4
``scan_*``          33    126.1    20.4    316.9    7.6
=================== ===== ======== ======= ======== =======

4 Power
=======

4.1 Workload power
------------------

The sign-off command measures power at the typical corner (0.7 V, 25 C) in
func, with the activity of the testbench's workload run on the final
netlist from 6,770.5 to 16,626.5 ns, at one visibility every 4 cycles. The
slice takes 57.58 mW, made up as below.

================================================== =====
Part                                               mW
================================================== =====
Clock network cells                                3.17
Sequential cells                                   6.22
Combinational cells                                9.08
SRAMs by their typical Liberty (1.82 to 2.77 each) 19.11
SRAMs, 2.5 mW each added by the limits             20.00
Total                                              57.58
================================================== =====

The power computed from Liberty, the first four rows (37.58 mW), splits by
kind as below. The 20 mW that the limits add is not split.

================================================== =====
Kind                                               mW
================================================== =====
Internal                                           28.31
Switching                                          8.14
Leakage (SRAMs 1.03, cells 0.10)                   1.13
================================================== =====

With facets 4 to 7 disabled (``+test=workload_half``) the slice takes
47.86 mW, the four disabled SRAMs 0.129 mW each. The slice has one supply,
so VDD and VSS carry the same current, 82.3 mA (57.58 mW over 0.7 V). The SRAM figures are estimates, and so is every
figure below that includes them.

4.2 Bumps and static drop
-------------------------

The drop analysis feeds each rail at the M9 straps under the bump pads, with
the pads in the alignment of section 1.2. The feed points are generated
from the layout's straps and compared with the sign-off configuration in
every run, and in run 018 they matched. The static drop at the workload's
power is given below. 3% of 0.7 V is 21 mV, and the drops of the two levels
add, so the chip's bumps and grid down to these feed points must stay within
what is left, 3% less the slice's drop.

===== ==== =========== ================= ======================================= =================
Rail  Pads Feed points Drop              Worst at                                Left for the chip
===== ==== =========== ================= ======================================= =================
VDD   12   36          1.41% (9.90 mV)   lane 0 clock buffer, (130.52, 91.53) um 1.59% (11.10 mV)
VSS   8    22          1.52% (10.67 mV)  repair buffer, (131.11, 43.74) um       1.48% (10.33 mV)
===== ==== =========== ================= ======================================= =================

The worst point of VDD is a leaf buffer of lane 0's clock tree
(``clkbuf_leaf_17_g_lane_0__u_lane__00667_``) at the south end of the
channel between tiles 0 and 1. That of VSS is a repair buffer
(``rebuffer3019``) at the north end of the channel between tiles 4 and 5.
VSS, with fewer pads and feed points over the die, drops 0.11 point more
than VDD.

5 Resets and registers
======================

Both resets are asserted asynchronously at their ports and synchronized
inside the slice, and each must be held for at least 40 ns. The
specification, section 10.2, gives the effect of each reset alone and
derives that length from both clocks' synchronizers, the clock gate's latch
cycle and the crossing's handshake.

After ``rst_n`` the slice clears its tiles for 256 ``clk`` cycles, with
``s_axis_vis_tready`` low, before it accepts a visibility. An APB access
while the ``clk`` domain is in reset ends with ``apb_pslverr``. The
testbench applies each reset at 40 ns, alone and together, and that run
passed in run 012 on the RTL and on both netlists. The register map and the
start-up sequence are in the interface specification, sections 5 and 6.1.
The ID register's L field reads 2. ``CTRL.PAUSE`` resets to 1, so software
writes the facet table and then clears it. Table writes made during a pause
succeed even when a baseline's header arrives meanwhile, because no seed
set starts while the pause is in effect (interface, section 7).

6 Test
======

6.1 Chains
----------

The slice has 16 scan chains of 11,657 SDFH flops, which are all of its
flops. Chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``. The chains
are stitched by placement, and those on ``clk`` again after the clock tree,
one clock branch at a time and inside it from the latest leaf to the
earliest. Shift runs at 100 MHz, with both clocks at 10 ns in the shift
constraints. In run 018 the scan flush simulation shifted through all 16
chains of the final netlist in 836 cycles and passed. The layout's
``scan_chains_tree.txt`` lists each chain's clock and length, then each
flop's position, instance and polarity in shift order.

SDFH has only an inverted output, so every flop inverts the shifted data
once. A bit shifted into a chain of N flops leaves ``scan_out`` N cycles
later, inverted when N is odd, and the flop at position p, counted from 0
next to ``scan_in``, holds the complement of the bit that entered when p is
even. The chains are listed below.

================================ ===== ===== ========== ============================
Chains                           Clock Flops Inversions ``scan_out`` against the bit
                                                        shifted in
================================ ===== ===== ========== ============================
0, 7                             clk   771   771        inverted
1 to 6, 8 to 14                  clk   772   772        same polarity
15                               pclk  79    79         inverted
================================ ===== ===== ========== ============================

6.2 Scan enable
---------------

``scan_en`` reaches every flop through a buffer tree of its own, with a root
at the port, a buffer for each chain and a leaf for each run of 32 flops,
395 buffers in all. In the Liberty view its pin loads the chip with 3.32 fF
at SS. While it is high every SDFH flop takes its scan input, the clock
gates' test enable holds every gate open, and the SRAM chip enable is held
off. The SRAMs are in no chain, and a shift does not change their contents.

7 Views
=======

7.1 Files
---------

``make views RUN=012`` writes the hand-off views and their manifest into
``views/`` of the build folder, from the layout of the ECO stage, which
repairs hold on the routed database. The files are listed below.

======================================= ====================================================================
File                                    Written from
======================================= ====================================================================
``frg_slice.gds``                       the ECO stage's GDS, with the kit's cells merged
``frg_slice.lef``                       an abstract of the ECO stage's database
``frg_slice.v``                         the ECO stage's netlist, chains stitched
``frg_slice_slow.spef``, ``_fast``      one extraction, under each corner's name
``frg_slice_slow.lib``, ``_fast``       each corner's SPEF and the func constraints without driving cells
``frg_slice_shift_slow.lib``, ``_fast`` each corner's SPEF and the shift constraints without driving cells
``frg_slice_func.sdc``, ``_shift``      each mode's constraints, port delays set against the register whose
                                        clock arrival is nearest the mean
``frg_slice_state_file.rpt``            the state file's region and port slack
``manifest.csv``                        size, SHA-256, commit and run of each file
======================================= ====================================================================

The manifest names commit d3bfcc4 and run 012. It marks the commit dirty,
because the work tree held uncommitted changes during the run, but the RTL,
testbench, constraints and design file that the sign-off command read match
the commit. Its GDS is the one that the sign-off command read.

7.2 Limits of the views
-----------------------

The views carry the limits below.

- Every figure that rests on the SRAM's typical-only Liberty is an estimate.
  These are the slack of the SRAM paths, timed with a 10% derate on the
  macro, the SRAM power and the static drop.
- The GDS holds the eight SRAMs as empty cells, because the kit has no layout
  for ``fakeram_256x64``. DRC and LVS took them as their LEF pins.
- The SPEF of both corners comes from the platform's one set of nominal
  extraction rules, so the two files are identical.
- The Liberty arcs are nominal, so the top must apply the 5% derate (early
  0.95, late 1.05) to the instance. The shift mode's Liberty views differ
  from the functional ones by under 2 ps, since with ``scan_en`` held the
  port arcs are the same, so the views check cannot tell a view of the
  wrong mode.
- Counted from the view's early latency, the hold of the visibility and
  scan inputs reads up to 10.3 ps short at FF (section 2.3). The block meets
  its budgets, which count from the mean register arrival.
- The view lumps each scan input net into a pin load of 0.8 to 14.2 fF
  (``scan_in[6]``) at SS, which the top's driver sees without the wire's
  resistance.
- The port delays of the two SDC files name an internal register as their
  reference, so they serve flat timing only.
- A chip that times the slice flat reads its hold a few ps worse than the
  slice alone, so the ECO leaves 6 ps of hold margin at both corners. The
  sign-off command measured a worst hold slack of 8.8 ps at FF, on the scan
  input of a state-file flop (``u_state_file.g_facet[7].du_q[0]``).

8 Known limitations
===================

8.1 Sign-off of run 018
-----------------------

The sign-off command passed 28 checks in run 018. Six checks had nothing to
judge (``frozen``, ``rebuilt``, ``faults``, ``antenna``, ``levels`` and
``record``, whose 20 figures were written to the run table uncompared).
The ECO stage recovered power on paths with more than 25 ps of setup slack
and then repaired hold where it missed its 6 ps margin, in two rounds, and
42 of the 963 hold buffers come from it. The worst hold at FF, +6.9 ps, is
on a scan link timed in func.

The equivalence of the final netlist with the RTL is not a full proof. The
command proved all 165 outputs, every register's clock and reset, the 600
SRAM inputs and 11,497 of the 11,665 registers' next states. The other 168
of its 35,744 compare points rest on 20,000 random cycles, in 64 runs with
no difference. All of them are in the geometry unit, in its product
registers (90) and in the high and low parts of its ratio registers (38 and
40). The final netlist was proved equal to the synthesized one at every
register.

8.2 What the checks left out
----------------------------

The sign-off command noted the points below in run 018.

=============== ==========================================================================
Check           Note
=============== ==========================================================================
``rtl``,        compared with ``scan_en`` = 0 only, without the 16 scan outputs, which
``equiv``       rest on the scan flush simulation
``slack``       the paths through the SRAMs are estimates
``corners``     one set of RC rules serves the slow and the fast corner
``power``       no glitch power, and SRAM power only as Liberty and the limits state it
``ir``          static, with ideal supplies at the feed points
``drc``         59 of the die's 294 windows, and 60,762 markers in 13 rules that stock
                blocks break too not judged
``lvs``         no LVS deck in the kit, so wiring was traced to cell pins and no device
                extracted
``crossings``   structure only, shift mode not searched, clocked inputs taken as synchronous
``constrained`` ``rst_n`` and ``presetn`` timed by maximum delays alone
``electrical``  neither Liberty nor the constraints limit fanout
``routing``     nets with a non-default rule held to the LEF's spacing
``structure``   10 unread inputs allowed (``apb_paddr[1:0]``, ``apb_pwdata[31:24]``)
``sdc``         the flow's constraints name the shift file, which the main mode does not
                list
``coverage``    2 lines and 7 branches not covered (99.7% and 97.4%), and 15 points that
                constants switch off not counted
``mutants``     28 of 30 caught (20 of 20 in control). One mutant, which leaves the SRAM
                chip enable on during shift, changes scan mode alone and was set aside and
                redrawn. The unit test of the SRAM wrapper catches it. The two survivors
                are examined in the Moonsnail-FRG verification, section 3.
=============== ==========================================================================

8.3 Verification gaps
---------------------

The Moonsnail-FRG verification, section 4, lists what the top-level
testbench does not cover. The tile forwarding path is built only at L = 4,
so the delivered slice has none, and it is exercised by the unit test alone.
Throughput is measured at the built L = 2. The SATS counter reaches its
limit in a unit test only, the phasor and visibility saturations rest on the model's
self-test, and the coordinate wrap at 4,096 cells is reached by one
baseline.

9 Changes from release 1.0
==========================

Release 2.0, the two-lane grade (commit 38d796c), replaced release 1.0
(commit 976337b, run 007) in the same die, with the same pins, clock entry,
port budgets and limits. The changes that a chip team sees are listed
below, for release 1.0 at run 007 and for release 2.0 at run 010. Power and
drop are estimates in both.

=========================== ===================================== =====================================
Item                        Release 1.0                           Release 2.0
=========================== ===================================== =====================================
Lanes (ID register L)       1                                     2
Rate                        one visibility every 8 cycles,        one visibility every 4 cycles,
                            125 million a second                  250 million a second
Input FIFO                  4 beats                               6 beats
Table write during a pause  could end with ``apb_pslverr`` while  succeeds (interface, section 7)
as a header arrives         that header's first seeds were
                            computed
Workload power, current     43.80 mW, 62.6 mA                     64.32 mW, 91.9 mA
Static drop, VDD and VSS    0.91%, 2.11%                          1.69%, 1.62%
Left for the chip           2.09%, 0.89%                          1.31%, 1.38%
Feed points, VDD and VSS    27, 12                                36, 22
M9 supply straps            1.7 um over the tile columns and      1.7 um at 5.4 um a pair over the
                            1.0 um west of them                   whole core, and M8 straps alike
M9 straps, VDD and VSS      28, 27                                37, 37
LEF M9 obstruction          whole die, supply pins covered        open over the 74 supply straps
``clk`` insertion delay     258.9 to 281.2 ps (SS),               278.6 to 303.5 ps (SS),
                            159.5 to 176.9 ps (FF)                172.7 to 189.4 ps (FF)
``clk`` skew, SS and FF     20.8, 15.5 ps                         23.5, 15.6 ps
``clk`` mean register       250.2 ps                              270.6 ps
arrival, SS
``clk`` Liberty latency,    230.3, 268.3 ps                       250.5, 289.7 ps
SS early and late
``pclk`` pin load, SS       8.87 fF                               4.17 fF
Tile outputs, setup slack   124.7 ps                              100.1 ps
at SS
Worst hold slack at FF      8.1 ps (``apb_paddr[2]``)             8.8 ps (geometry-unit scan input)
Hold buffers                1,940                                 2,349
Placed cells, taps aside    54,409                                59,797
Flops and scan chains       11,596, chains of 767 and 768 flops   11,649, chains of 771 and 772 flops
                            on ``clk``                            on ``clk``
Chains inverted at          0, 5, 10 and 15                       0, 1, 3, 4, 6, 7, 9, 10, 12, 13
``scan_out``                                                      and 15
Scan flush length           832 cycles                            836 cycles
``scan_en`` buffers, load   380, 3.72 fF                          395, 2.55 fF
=========================== ===================================== =====================================

10 Changes from release 2.0
===========================

Release 2.1 (commit d3bfcc4, run 012) replaces release 2.0 (commit 38d796c,
run 010) as a drop-in. Clock gates take the place of hold multiplexers on
the widest conditionally loaded words. These are the geometry unit's seed
buffer, phase and step fields of each facet, its header, origin, scaled,
ratio and seed output words, each input FIFO entry and each drain queue
slot. The state file's S2, dU and dV fields of each facet, which change only
with a whole-entry re-seed, get a second gate beside the facet's own. Every
register loads in the same cycles as before, so the function and the rate
are those of release 2.0. The changes that a chip team sees are listed
below, for release 2.0 at run 010 and for release 2.1 at run 012. Power and
drop are estimates in both.

=========================== ===================================== =====================================
Item                        Release 2.0                           Release 2.1
=========================== ===================================== =====================================
Pins, die and orientations  381 signal pins, 202.77 x 136.08 um,  unchanged
                            R0 and MX
Port budgets and limits     section 3                             unchanged
Views and their format      the files of section 7.1              unchanged, but for the rows of the
                                                                  state-file report (below)
LEF obstructions            M1 to M8 closed, M9 closed but for    unchanged
                            the 74 supply straps
Function, rate and          one visibility every 4 cycles,        unchanged
register map                ID register L = 2
``clk`` insertion delay     278.6 to 303.5 ps (SS),               251.7 to 284.2 ps (SS),
                            172.7 to 189.4 ps (FF)                152.7 to 177.6 ps (FF)
``clk`` skew, SS and FF     23.5, 15.6 ps                         30.1, 22.8 ps
``clk`` mean register       270.6, 170.8 ps                       250.4, 155.4 ps
arrival, SS and FF
``clk`` Liberty latency,    250.5, 289.7 ps (SS),                 224.0, 271.2 ps (SS),
early and late              157.3, 180.8 ps (FF)                  138.4, 169.5 ps (FF)
``pclk`` pin load, SS       4.17 fF                               5.13 fF
Workload power, current     64.32 mW, 91.9 mA                     59.86 mW, 85.5 mA
Static drop, VDD and VSS    1.69%, 1.62%                          1.62%, 1.75%
Left for the chip           1.31%, 1.38%                          1.38%, 1.25%
Visibility inputs, setup    160.2 ps                              100.7 ps
slack at SS
Tile outputs, setup slack   100.1 ps                              106.0 ps
at SS
Worst hold slack at FF      8.8 ps (geometry-unit scan input)     8.8 ps (state-file scan input)
Hold buffers                2,349, of which 229 from the ECO      2,072, none from the ECO
Placed cells, taps aside    59,797                                50,995
``scan_en`` buffers, load   395, 2.55 fF                          395, 3.32 fF
``scan_in`` pin loads, SS   0.8 to 12.5 fF                        0.8 to 14.2 fF
State-file ports, worst     106.0 ps (lane 1 coordinate write)    102.5 ps (lane 0 coordinate write)
setup at SS
State-file ports, worst     9.5 ps (a scan link, in the lane 1    14.4 ps (re-seed write)
hold at FF                  coordinate read row)
Utilization, start and      56.0%, 58.6%                          53.5%, 55.8%
routed
=========================== ===================================== =====================================

The state-file port report was corrected between the two runs. A read port
is now the paths from its fields to the D pins of its own lane's registers,
and a write port the paths into its fields' D pins. Scan links and scan
ports are in no row, and the report gives the start and end of each row's
worst setup and hold path at both corners. Run 010's report counted every
path from a read port's fields, so two read rows ended at scan outputs and
every read row's hold was a scan link into the next flop. Timed the
corrected way on run 010's layout, its read rows give 19.4 to 22.1 ps of
hold at FF, its write rows are unchanged, and the worst hold at FF is the
re-seed write's 16.7 ps.

The starting utilization fell from 14,635 to 13,994 um2, and the outline
check now holds it to at most 54.0%.

11 Changes from release 2.1
===========================

Release 2.2 (run 014, commit 75ac957) is release 2.1's routed layout changed
by a functional ECO, and adds one register. ENABLE, at 0x014, holds a bit
for each facet (reset 0xFF by ``rst_n`` alone). A facet whose bit is 0 is
still visited and re-seeded, but sends no update to its tile and counts no
drop, and its tile and SRAM take no clock outside reset, the clear and a
drain. Software writes it under the facet table's rule, while the pause is
in effect and the slice is idle. The register is described in the
interface's register map. With every bit set the slice behaves as release
2.1 does, and every release case passes unchanged.

The ECO moved no cell and left the pins, outline and clock tree as they
were, so the LEF abstract is byte for byte release 2.1's. The views keep
their files and format. The changes that a chip team sees are listed
below, for release 2.1 at run 012 and release 2.2 at run 014. Power and
drop are estimates in both.

=========================== ===================================== =====================================
Item                        Release 2.1                           Release 2.2
=========================== ===================================== =====================================
Pins, die, orientations,    as section 1; LEF of run 012          unchanged; the LEF is identical
LEF
Port budgets and limits     section 3                             unchanged
Views and their format      the files of section 7.1              unchanged
Register map                no register at 0x014                  ENABLE at 0x014
Function and rate           one visibility every 4 cycles         unchanged with ENABLE at 0xFF
``clk`` insertion delay     251.7 to 284.2 ps (SS),               252.0 to 285.6 ps (SS),
                            152.7 to 177.6 ps (FF)                152.7 to 177.6 ps (FF)
``clk`` skew, SS and FF     30.1, 22.8 ps                         30.9, 22.8 ps
Worst setup and hold        +57.5 ps (SS), +8.8 ps (FF)           +57.4 ps (SS), +8.8 ps (FF)
Placed cells, taps aside    50,995                                51,053
Scan chain 0                771 flops                             779 flops, same polarity
Workload power              59.86 mW                              59.87 mW
Workload power, facets 4    not available                         49.05 mW
to 7 disabled
Static drop, VDD and VSS    1.62%, 1.75%                          1.62%, 1.75% (1.40%, 1.71% with
                                                                  facets 4 to 7 disabled)
=========================== ===================================== =====================================

Release 2.2's views are rebuilt from its own commit (``make enable-views``
there). The Liberty figures of releases 2.1 and 2.2 agree within the views
check's tolerance at every port group.

12 Changes from release 2.2
===========================

Release 3.0 (run 018) is release 2.2's function in a new synthesis and
layout, with the same die, pins, pin order, clock entry, port budgets,
limits, register map and rate, and a LEF abstract byte for byte that of
release 2.2 (``make lef-same``). Each tile's pipeline words load through
clock gates of their own, each SRAM takes its tile's gated clock above
those gates, the input FIFO's gates take the clock a tree level higher, the
chains are stitched again after the tree, and the routed stage recovers
power before its last hold repair. The views gain the shift mode's Liberty
at SS and FF (section 7.1). The changes that a chip team sees are listed
below, for release 2.2 at run 014 and release 3.0 at run 018. Power and drop
are estimates in both.

=========================== ===================================== =====================================
Item                        Release 2.2                           Release 3.0
=========================== ===================================== =====================================
Pins, die, LEF, budgets,    as section 1 and 3                    unchanged; the LEF is identical
register map, rate
Views                       func Liberty at SS and FF             also shift Liberty at SS and FF
``clk`` insertion delay     252.0 to 285.6 ps (SS),               236.3 to 304.2 ps (SS),
                            152.7 to 177.6 ps (FF)                142.1 to 188.3 ps (FF)
``clk`` skew, SS and FF     30.9, 22.8 ps                         61.0, 42.2 ps (SRAM pins and FIFO
                                                                  entries early by design)
Port-register skew, SS      30.0 ps                               28.4 ps
Worst setup and hold        +57.4 ps (SS), +8.8 ps (FF)           +30.8 ps (SS), +6.9 ps (FF)
Visibility input hold       +14.8 ps (block, FF)                  +6.4 ps (block, FF); -10.3 ps from
                                                                  the view's early latency
Scan chains                 chain 0 779 flops                     771 or 772 flops, re-stitched
Placed cells, taps aside    51,053                                48,041
Hold buffers                2,072                                 963
Workload power              59.87 mW (logic 20.74)                57.58 mW (logic 18.47)
Power, facets 4 to 7        49.05 mW                              47.86 mW
disabled
Static drop, VDD and VSS    1.62%, 1.75%                          1.41%, 1.52%
=========================== ===================================== =====================================
