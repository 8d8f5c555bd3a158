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
eight 16 x 16 facet tiles held in SRAM macros, and sends the tiles to the
DMA engine on a second 128-bit AXI4-Stream. It is one flat ASAP7 hard macro
on the 1.0 GHz compute clock ``clk``, with APB3 registers on the
asynchronous 100 MHz clock ``pclk`` and 16 scan chains. It is built with two
lanes (L = 2) and takes one visibility every 4 cycles, 250 million
visibilities a second.

This is release 4.0. Release 3.2 added the tile clear on request
(CTRL.CLEAR) to release 3.1's layout in the metal and via layers alone
(sections 8.6 and 15). Release 4.0 has the clear in its sources and is laid
out again from them in two builds. The ram64 build holds eight
``fakeram_256x64``, one a tile, as every earlier release did, and the ram32
build sixteen ``fakeram7_256x32``, two a tile (section 16). Both builds
have the die of release 1.0, the pins, clock entry, port budgets and LEF
abstract of releases 3.0 to 3.2, and the register map of release 3.2. The
ram32 build draws more supply current, so a chip sizes its grid and bumps
for the build that it carries (section 4.3). Sections 10 to 15 and 17 list
what changed from releases 1.0, 2.0, 2.1, 2.2, 3.0, 3.1 and 3.2, and
section 18 what changed after release 4.0: the stream handshakes and
``apb_pready`` fall with their reset ports, and both builds are laid out
again (run 031).

The figures below come from run 022 (commit 3ba47a1), the whole sign-off
of release 3.1's layout, except where sections 10 to 15 give those of
other releases for comparison and where a figure names another run. The
sign-off command gave SIGNOFF PASS with 28 checks passed, and the project's
own checks passed on the same layout (section 9). The fix changes no cell
and only the wiring of 18 nets; sections 8.6, 9.4 and 15 give the figures
of the fixed layout from run 024, the whole sign-off of release 3.2, where
they differ. Release 4.0's two builds are signed off in run 028. The
layouts after it are signed off in run 031, and sections 2.1, 3.1, 4.3, 5
and 18 give their figures. The other figures of sections 1 to 9 are still
those of release 3.1's layout.
The function is specified in the Moonsnail-FRG slice specification, and the
ports and registers in the Moonsnail-FRG slice interface.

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
words, so the macros are clocked ahead of the words that drive them. In
release 4.0 every other load of a tile's gate stands behind a buffer of its
own too, so that the macros stay one buffer ahead of those words in every
layout, and in the ram32 build a tile's two SRAM clock buffers stand behind
the wrapper's clock gate (section 16.2). In the Liberty views the clock pins
load the chip's tree with 2.43 fF (``clk``) and 6.84 fF (``pclk``) at SS.

The insertion delay is the late arrival of the rising edge at a sink,
measured from the slice's clock pin with the 5% derate. The skew is the
spread over all sinks of the midpoint between early and late arrival
(specification, section 10.1). The limits are 350 ps and 80 ps. The
project's clock check measured the figures below, in ps, on the ECO stage's
layout and parasitics, which are handed off, in run 031. ``clk`` has 11,587
sinks in the ram64 build (11,579 registers and the eight SRAM clock pins)
and 11,595 in the ram32 build (sixteen SRAM clock pins), and ``pclk`` has 79
registers. The spare flops, whose clock pins are tied (section 8.1), are no
sinks.

====== ====== ====== ======== ======= ===== ================= =====
Build  Clock  Corner Shortest Longest Mean  SRAM clock pins   Skew
====== ====== ====== ======== ======= ===== ================= =====
ram64  clk    SS     240.2    305.6   279.7 240.2 to 257.4    58.9
ram64  clk    FF     148.1    189.7   171.6 148.1 to 160.8    37.9
ram64  pclk   SS     64.6     65.9    65.4                    1.1
ram64  pclk   FF     35.5     36.8    36.3                    1.2
ram32  clk    SS     253.9    324.3   285.4 253.9 to 265.8    65.0
ram32  clk    FF     156.5    198.1   175.3 156.5 to 161.8    38.5
ram32  pclk   SS     66.2     68.8    67.2                    2.5
ram32  pclk   FF     35.3     38.1    36.5                    2.5
====== ====== ====== ======== ======= ===== ================= =====

The latest ``clk`` sink of the ram64 build is a read register of tile 3
(``g_tile[3].u_tile.read_i_q[4]``) and of the ram32 build an accumulator
register of tile 0 (``g_tile[0].u_tile.add_q_q[15]``). The earliest are the
SRAM clock pins and then the input FIFO's entries, whose gates take the
clock a tree level higher. The registers alone spread over 50.5 ps at SS
and 30.5 ps at FF in the ram64 build, and 65.0 and 38.0 ps in the ram32
build. The ECO stage moved no clock cell, and its figures are those of the
routed layout before it within 0.1 ps. Every copy has the same tree, so
the chip's tree has only to balance the arrival at the sixteen ``clk``
pins. The arrival at a register of a copy is the chip's arrival at that
copy's pin plus the figures above.

2.2 Sign-off figures
--------------------

The sign-off command measures the mean clock arrival at the registers, from
which the port budgets count (section 3), and how far the registers on port
paths (994 on ``clk``, 73 on ``pclk``) lie from that mean. Its figures are
given below in ps.

================================================ ===== ===== =====
Figure                                           SS    TT    FF
================================================ ===== ===== =====
``clk`` mean arrival at the registers            258.7 195.4 160.3
``pclk`` mean arrival at the registers           59.5  42.4  32.6
``clk`` port registers, farthest from the mean   28.5  21.8  17.8
``pclk`` port registers, farthest from the mean  0.9   0.8   0.7
================================================ ===== ===== =====

The limit on the port registers is 50 ps for ``clk`` and 500 ps for
``pclk`` in func. The farthest ``clk`` port register is an input FIFO entry
(``u_vis_in.entry_data_q[225]`` at SS and TT, ``[447]`` at FF), early by
the lead of its gate. The clock slew at TT is at most 29.8 ps against a
limit of 60 ps.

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
clk    SS     218.3      294.1     258.8
clk    FF     137.1      181.1     160.0
pclk   SS     55.2       63.6      59.1
pclk   FF     30.7       35.2      32.4
====== ====== ========== ========= ============================

The check (``make views-check``) sets each port budget on a virtual clock
that carries the view's latency, compares every port's setup, hold and clock
to output times with the block's, allowing 10 ps, and holds the LEF to the
floorplan. It rejects the slow view timed as the fast one, and abstracts with
a faulty outline, pins or obstruction, one of them with its M9 obstruction
over a supply pin (``make views-check-bad``, ``make check-lef-bad``). The
views of the shift mode are checked in the same way. The largest
differences were +5.3 ps in setup and -5.5 ps in hold, both at
``scan_in[6]``, where the view lumps a long net into a pin load, and no
port outside the scan group differed by more than 1 ps. The view's arcs
therefore hold to the block. The view's early latency is that of the input
FIFO's early entries. Counted from it, the hold of the visibility inputs
under their budgets reads +4.4 ps at SS and -4.9 ps at FF, and that of the
scan inputs -3.9 and -2.3 ps, where the block, counting from each port's
own register, has +23.3, +5.1, +12.5 and +5.0 ps. A chip that sets its
input hold budgets on the view's early latency must therefore give these
inputs 5 ps more, or count the budgets from the mean register arrival as
section 3 does (section 7.2).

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
constraints bound their wires inside the slice to the first stage of each
synchronizer, with no hold check, at 1,000 ps for ``rst_n`` into ``clk``
(10,000 ps in shift) and 10,000 ps for ``rst_n`` into the ``pclk`` side and
for ``presetn``. They also bound the gates at the ports (section 5), from
``rst_n`` to ``s_axis_vis_tready`` and ``m_axis_tile_tvalid`` and from
``presetn`` to ``apb_pready``, at one period of the port's clock with the
port's output delay included, as a register's output is bounded: 600 ps,
500 ps and 5,500 ps after a reset that reaches its pin at the mean clock
arrival in func, and 5,500 ps in shift, with no hold check. ``scan_en`` is
held at 0 in func and at 1 in shift by case analysis, so no path from it is
timed in either mode, and the chip must time its changes itself.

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
``s_axis_vis_*``    132   201.0    23.3    373.1    5.1
``m_axis_tile_*``   131   70.3     46.1    248.4    18.1
``apb_*``           81    5,113.7  24.4    5,280.7  6.7
``scan_*``          33    177.0    12.5    336.9    5.0
=================== ===== ======== ======= ======== =======

4 Power
=======

4.1 Workload power
------------------

The sign-off command measures power at the typical corner (0.7 V, 25 C) in
func, with the activity of the testbench's workload run on the final
netlist from 6,770.5 to 16,626.5 ns, at one visibility every 4 cycles. The
slice takes 57.71 mW, made up as below.

================================================== =====
Part                                               mW
================================================== =====
Clock network cells                                3.21
Sequential cells                                   6.29
Combinational cells                                9.10
SRAMs by their typical Liberty (1.82 to 2.77 each) 19.11
SRAMs, 2.5 mW each added by the limits             20.00
Total                                              57.71
================================================== =====

The power computed from Liberty, the first four rows (37.71 mW), splits by
kind as below. The 20 mW that the limits add is not split.

================================================== =====
Kind                                               mW
================================================== =====
Internal                                           28.43
Switching                                          8.14
Leakage (SRAMs 1.03, cells 0.12)                   1.15
================================================== =====

The logic, the first three rows, takes 18.60 mW against the goal of
19.0 mW. With facets 4 to 7 disabled (``+test=workload_half``, activity
from 6,910.5 to 16,766.5 ns) the slice takes 47.98 mW, 17.61 mW of it in
the logic and 30.37 mW in the SRAMs with their allowance, the four
disabled SRAMs 0.129 mW each by Liberty. The slice has one supply, so VDD
and VSS carry the same current, 82.4 mA (57.71 mW over 0.7 V). The SRAM
figures are estimates, and so is every figure below that includes them.

4.2 Bumps and static drop
-------------------------

The drop analysis feeds each rail at the M9 straps under the bump pads, with
the pads in the alignment of section 1.2. The feed points are generated
from the layout's straps and compared with the sign-off configuration in
every run, and in run 022 they matched. The static drop at the workload's
power is given below. 3% of 0.7 V is 21 mV, and the drops of the two levels
add, so the chip's bumps and grid down to these feed points must stay within
what is left, 3% less the slice's drop.

===== ==== =========== ================= ======================================= =================
Rail  Pads Feed points Drop              Worst at                                Left for the chip
===== ==== =========== ================= ======================================= =================
VDD   12   36          1.71% (11.95 mV)  lane 0 clock buffer, (131.00, 91.53) um 1.29% (9.05 mV)
VSS   8    22          1.80% (12.58 mV)  lane 0 clock buffer, (131.00, 91.26) um 1.20% (8.42 mV)
===== ==== =========== ================= ======================================= =================

The worst point of both rails is a leaf buffer of lane 0's clock tree
(``clkbuf_leaf_20_g_lane_0__u_lane__00667_``) at the south end of the
channel between tiles 0 and 1. VSS, with fewer pads and feed points over
the die, drops 0.09 point more than VDD. With facets 4 to 7 disabled the
drop is 1.69% and 1.77% at the same buffer.

These are the figures of releases 3.1 and 3.2. Section 4.3 gives those of
each build of release 4.0.

4.3 Drop of each build
----------------------

A chip carries one build of release 4.0, and its bumps and grid down to
the feed points of section 4.2 must stay within 3% less that build's drop,
at that build's current. The current per rail is the workload power over
0.7 V, the same on VDD and VSS, since the slice has one supply. Each build's
figures are given below, with those of release 3.2 and the estimate of the
ram32 build that was made on release 3.1's layout before its own layout
(specification, section 17.4).

=============================== ======= ======= ======= ======= ======= =======
Build and layout                Power   Current VDD     VSS     Left    Left
                                (mW)    per     drop    drop    for the for the
                                        rail                    chip,   chip,
                                        (mA)                    VDD     VSS
=============================== ======= ======= ======= ======= ======= =======
Releases 3.1, 3.2 (run 022)     57.71   82.4    1.71%   1.80%   1.29%   1.20%
ram32 estimate (run 026)        82.51   117.9   1.85%   2.16%   1.15%   0.84%
Release 4.0, ram64 (run 028)    57.86   82.7    1.28%   1.62%   1.72%   1.38%
Release 4.0, ram32 (run 028)    78.96   112.8   1.08%   1.39%   1.92%   1.61%
ram64 after 4.0 (run 031)       57.87   82.7    2.02%   1.86%   0.98%   1.14%
ram32 after 4.0 (run 031)       78.91   112.7   1.00%   1.37%   2.00%   1.63%
=============================== ======= ======= ======= ======= ======= =======

The estimate gave each 64-bit macro the allowance of a tile's two 32-bit
macros and the gated macros' own power, on release 3.1's grid without the
denser straps over the tiles of the ram32 build. Its worst VSS point is at
tile 6's macro. A chip grid sized for release 3.2's 82.4 mA with 1.20% of
VSS drop to spare would drop about 1.20 x 117.9 / 82.4 = 1.72% at the ram32
build's current, more than twice the 0.84% that the estimate leaves. The
same bump array and grid therefore do not serve both builds as they stand.
The signed-off layouts of run 028 give the same answer. A chip grid that
drops 1.38% on VSS at the ram64 build's 82.7 mA drops about
1.38 x 112.8 / 82.7 = 1.88% at the ram32 build's 112.8 mA, against the
1.61% that the ram32 build leaves. The ram32 build's own drop is lower than
the ram64 build's, since its denser straps over the tile rows also serve the
lanes' clock branches at the rows' edge, where both builds' worst points
lie, but its current is 36% higher.

The ram64 layout of run 031 drops 2.02% on VDD, against 1.28% in release
4.0 at the same current. Its worst point is a run of lane 0's clock leaf
buffers at the east end of a row at (131.2, 91.5) um, where the row's rails
are fed from one side, and the drop there is 2.01% at half the workload
too. A chip that carries this layout has 0.98% of VDD drop left for its own
grid. The ram32 layout's worst points stay at lane 1's clock branch and at
tile 6's Q macro.

5 Resets and registers
======================

Both resets are asserted asynchronously at their ports and synchronized
inside the slice, and each must be held for at least 40 ns. The
specification, section 10.2, gives the effect of each reset alone and
derives that length from both clocks' synchronizers, the clock gate's latch
cycle and the crossing's handshake. ``s_axis_vis_tready`` and
``m_axis_tile_tvalid`` fall with ``rst_n``, and ``apb_pready`` with
``presetn``, through a gate at the port, so an upstream keeps the beat that
it offers during the reset, and an APB access held across ``presetn`` is
never completed while it is asserted.

After ``rst_n`` the slice clears its tiles for 256 ``clk`` cycles, with
``s_axis_vis_tready`` low, before it accepts a visibility. An APB access
while the ``clk`` domain is in reset ends with ``apb_pslverr``. The
testbench applies each reset at 40 ns, alone and together, and checks the
three handshakes at every edge of each reset. That run passed in run 031 on
the RTL and on both netlists of both builds. The register map and the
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
flops but the 128 spare flops. These stay out of the chains while their
clock pins are tied, and a fix that uses one stitches it into a chain
(section 8.4). Chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``. The
chains are stitched by placement, and those on ``clk`` again after the
clock tree, one clock branch at a time and inside it from the latest leaf
to the earliest. Shift runs at 100 MHz, with both clocks at 10 ns in the shift
constraints. In run 022 the scan flush simulation shifted through all 16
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

In release 3.2 the tile clear's request register, a spare flop, stands at
position 557 of chain 2, between ``drain_request_q`` and ``pause_q``
(section 8.6). Chain 2 then has 773 flops, so its ``scan_out`` is inverted
against the bit shifted in, and the layout's chain file of the fixed
layout lists it. The other chains are unchanged. In release 4.0 the
request register is an ordinary flop of the sources and is stitched by
placement like any other.

6.2 Scan enable
---------------

``scan_en`` reaches every flop through a buffer tree of its own, with a root
at the port, a buffer for each chain and a leaf for each run of 32 flops,
395 buffers in all. In the Liberty view its pin loads the chip with 4.16 fF
at SS. While it is high every SDFH flop takes its scan input, the clock
gates' test enable holds every gate open, and the SRAM chip enable is held
off. The SRAMs are in no chain, and a shift does not change their contents.

7 Views
=======

7.1 Files
---------

``make views RUN=022`` writes the hand-off views and their manifest into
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
``frg_slice_spares.csv``                the ECO stage's database, one line for each spare cell (section 8.5)
``manifest.csv``                        size, SHA-256, commit and run of each file
======================================= ====================================================================

The manifest names run 022 and commit eba23d2, not 3ba47a1, and marks the
commit dirty. The views were written just after eba23d2, which follows
3ba47a1 and changes only the script of the layout picture, while the work
tree held uncommitted changes. The RTL, testbench, constraints and design
file that the sign-off command read match both commits, and the manifest's
GDS is the one that the sign-off command read.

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
  scan inputs reads up to 4.9 ps short (section 2.3). The block meets its
  budgets, which count from the mean register arrival.
- The view lumps each scan input net into a pin load of 0.7 to 14.6 fF
  (``scan_in[5]``) at SS, which the top's driver sees without the wire's
  resistance.
- The port delays of the two SDC files name an internal register as their
  reference, so they serve flat timing only.
- A chip that times the slice flat reads its hold a few ps worse than the
  slice alone, so the ECO aims at 6 ps of hold margin at both corners. The
  sign-off command measured a worst hold slack of 4.4 ps at FF, on a write
  data input of tile 0's SRAM (section 9.1), while the flow's own timing
  put the worst at 6.1 ps.

8 Spare cells and metal-only fixes
==================================

The layout holds 64 groups of 17 spare cells (78 in the ram32 build of
release 4.0, section 16), so that a later functional fix can be made in the
metal and via layers alone, with every cell, fill cell and placement of the
base layers unchanged. The spares are 1,088 cells and 152.1 um2, 0.58% of
the core. They drive nothing and draw leakage alone. The starting
utilization counts them and is 53.3% against the limit of 54.0% (52.7% at
the floorplan, before they are made).

8.1 Group
---------

Each group holds the cells below, all LVT (``_ASAP7_75t_L``), in two
abutting rows. Most are at the smallest drive that the flow allows, and the
NAND2x2 and the BUFx4 are there for a fix whose spare must drive the wire
back from its group. A group covers 2.376 um2.

========= ===== ======================= ============
Cell      Count Roles                   Row
========= ===== ======================= ============
SDFHx1    2     ``flop0``, ``flop1``    lower
ICGx1     1     ``gate``                lower
TIELOx1   1     ``tielo``               lower
INVx1     2     ``inv0``, ``inv1``      lower, upper
BUFx2     1     ``buf2``                lower
BUFx4     1     ``buf4``                upper
TIEHIx1   1     ``tiehi``               upper
NAND2x1   1     ``nand2``               upper
NAND2x2   1     ``nand2x2``             upper
NOR2x1    2     ``nor0``, ``nor1``      upper
NAND3x1   1     ``nand3``               upper
AOI22x1   1     ``aoi22``               upper
OAI22x1   1     ``oai22``               upper
XOR2x1    1     ``xor2``                upper
========= ===== ======================= ============

Each spare is named ``spare_<region>_<group>_<role>``, with its region from
section 8.2 and its group numbered from 0 inside the region (for example
``spare_lane1_0_nand2``). Every input of a group, the flops' clock, data,
scan-in and scan-enable pins and the clock gate's pins included, is on the
net of the group's own TIELO (``spare_<region>_<group>_low``), and every
output is left open, the TIEHI's too. No spare output toggles, and the
spare flops are no clock sinks, timing endpoints or chain members. The
gates, the tie cells and the tie nets are dont_touch, so that no repair
sizes or removes them. The flops and the clock gate are not, because the
tree builder stops at a dont_touch register. Every spare is fixed.

8.2 Where the groups stand
--------------------------

The groups are shared out over eleven regions by area, less the fences and
macros inside each region. Each fence holds at least four groups and each
tile channel at least one, and the groups left over go to the largest
remainders. From release 4.0 a region whose share by area falls below its
floor takes the floor, and the other regions share the rest by area. No
floor binds in the ram64 build, so the shares in the table below stand. The
regions are the three fences, the four tile channels (numbered from west to
east, the north row first) and four parts of the open core: west of the
state file over the core's whole height, north and south of it up to the
tiles, and east of the lanes between the tile rows.

Inside a region the groups stand in lines across or along it, whichever
gives the smaller windows, and every window of a region has the same
half-perimeter. Each group stands at the free site nearest its window's
centre, which was at most 1.9 um from it in trial 020a, the first layout
with the groups. It keeps clear of the taps and of the fences of other
regions, stays 6 um from every signal pin, so that the port registers keep
their places beside the pins, and 3 um from the planned place of each
buffer of the clock trunk. The macros' halos hold no rows, so no group
stands in one. The regions are listed below, with the largest
window of each in um, x by y.

============ ======================================= ========== ====== ==============
Region       Place                                   Area (um2) Groups Largest window
============ ======================================= ========== ====== ==============
``west``     west of the state file                  6,111.8    19     17.6 x 22.0
``north``    north of the state file                 2,228.0    7      21.5 x 22.8
``south``    south of the state file                 2,216.5    7      21.4 x 22.7
``east``     east of the lanes, between the rows     1,658.3    5      21.3 x 23.9
``state``    state-file fence                        1,651.2    5      23.6 x 20.4
``lane0``    lane 0 fence                            1,697.4    5      15.0 x 22.7
``lane1``    lane 1 fence                            1,692.5    5      14.9 x 22.7
``channel0`` north row, west channel                 756.0      2      18.0 x 21.0
``channel1`` north row, east channel                 756.0      3      18.0 x 14.0
``channel2`` south row, west channel                 756.0      3      18.0 x 14.0
``channel3`` south row, east channel                 756.0      3      18.0 x 14.0
Total                                                20,279.7   64
============ ======================================= ========== ====== ==============

With 320.8 um2 of the core's standard-cell area to each group, whole lines
of windows cannot tile every region at 18 um, so most windows are longer
than that on one side. The bound that matters to a fix is the distance from
a cell to its nearest group, Manhattan from the cell's centre to the group's
box, which must not exceed 20 um. In run 022 the largest is 16.7 um, at a
repair buffer (``rebuffer486``, an INVx5) at (90.045, 68.175) um, just
east of the state-file fence, whose nearest group is ``spare_state_4``.

The groups are made in the hook after global placement, fixed on the free
sites where they are made, and the placed cells are legalized around them,
so that each group abuts and stays at its site. They are fixed again in the
hook after the detailed placement, which records the place and orientation
of every spare. The spare report (``make spare-report``) holds the final
database to that record.

8.3 Slack that a fix needs
--------------------------

A fix that puts a spare in series on a path adds the wire to the group and
back. ``make spare-delay`` measures that cost on a scratch copy of the
final database, which it never writes. It puts a spare NAND2x1 in series on
12 paths, with its B input on the group's TIEHI, on nets whose driver and
load both stand about 20 um from the group, routes and extracts the copy
again and times it at SS. It was run on trial 020a, the first layout with
the groups, and again on run 022. The figures are given below in ps.

============================== ========== ===== ====== ===== =====
Figure                         Layout     Least Median Mean  Most
============================== ========== ===== ====== ===== =====
Delay at the load's pin        trial 020a 32.4  52.7   56.8  117.1
Delay at the load's pin        run 022    18.7  53.1   52.0  106.2
Setup slack lost               trial 020a 20.0  47.7         121.0
Setup slack lost               run 022    22.1  48.9         109.1
============================== ========== ===== ====== ===== =====

The largest delays are behind weak drivers, a full adder's sum output in
lane 0 (117.1 ps in trial 020a) and the APB read path into the facet
table's read data (99.8 ps in trial 020a, 106.2 ps in run 022). The routed
stage's power recovery keeps 60 ps of setup slack at SS on every path
(``ECO_RECOVER_MARGIN``), the mean delay of trial 020a rounded up, and run
022's mean of 52.0 ps stays under it. On these layouts the repair step took
the recovery at 60 ps back whole, because ends stayed under the margin
(trials 020b and 020c). The ECO stage therefore first repairs the ends
under 60 ps to 65 ps and then tries the recovery. In run 022 that repair
resized 85 cells (36 up, 9 down and 40 to SLVT), and the recovery found
nothing to give back, so no path was recovered. The worst setup slack at SS
is +62.3 ps in the flow's own timing and +70.1 ps in the sign-off
command's, and the logic power at the workload is 18.60 mW, against
18.47 mW in release 3.0.

The setup slack of the 38,550 endpoints at SS, in the ECO stage's own
extraction, is given below by bin, for run 022 and for trial 020a, whose
recovery margin was 25 ps.

============ ================ ================
Slack (ps)   Margin 25 ps     Margin 60 ps
             (trial 020a)     (run 022)
============ ================ ================
Under 20     0                0
20 to 30     20               0
30 to 40     53               0
40 to 50     61               0
50 to 60     57               0
60 to 80     161              106
80 to 100    249              146
100 to 150   4,469            5,300
150 to 200   8,369            7,393
200 to 300   3,460            3,437
300 and more 21,651           22,168
============ ================ ================

A fix with a spare NAND2x1 from a group 20 um away needs about 60 ps of
setup slack at SS on its path. Behind a weak driver, such as a full adder's
sum output or an x1 gate, it needs up to about 120 ps. There the fix should
drive the wire with the group's NAND2x2 or BUFx4, or take the net from a
stronger driver.

8.4 Spare flops
---------------

A fix that adds a state bit uses a spare flop in the steps below, so that
the flop is reset like every other flop and stays in full scan.

1. A flop that loads in every cycle, as the tile clear's request register
   does, is clocked directly from a free leaf of the ``clk`` tree, the leaf
   of the register that it stands beside. A flop that must hold its value
   is clocked from its group's clock gate (``spare_<region>_<group>_gate``),
   whose CLK is connected in metal to the nearest free leaf and whose SE to
   the nearest ``scan_en`` net. A gated leaf, such as a table word's, never
   serves, because its flop would load only when that word is written.
2. Behind the gate, its ENA takes the OR of the fix's enable and the
   ``clk`` domain's synchronized reset, as ``frg_clock_gate`` does, because
   the design's resets are synchronous and a flop under a closed gate never
   loads its reset value. The flop's D takes the fix's next state with its
   reset term.
3. The leaf is chosen by its arrival at SS, so that the new sink stays
   inside the present insertion range and the skew does not grow, and this
   is checked before routing.
4. The flop's SE is connected to ``scan_en``, and the flop is stitched in
   metal into the chain of its own leaf. Its SI takes the QN of the flop
   before it, and its QN drives the SI of the flop after it.
5. ``scan_chains_tree.txt`` is written again with the flop in its place.
   The chain is one flop longer, so its ``scan_out`` changes polarity
   against the bit shifted in (section 6.1).

The chain check, the scan flush, the clock check, the state-file report and
the register map of the equivalence proof leave out a spare flop only while
its CLK is on its group's TIELO. Once clocked, it must be in a chain and in
the register map, or these checks fail. The spare report fails on every
spare that drives a load or has an input off its tie net unless the fix's
list of used spares names it, and on a listed spare whose inputs are all
still on its tie net. The list also names a tie cell that a fix leaves
driving a used gate's input.

8.5 How a fix reaches the spares
--------------------------------

The hand-off views list every spare in ``frg_slice_spares.csv``
(section 7.1), which the manifest lists with the other files. The file has
a header line and one line for each spare, sorted by name, with the columns
below. The views of a fixed layout add a last column, ``fix``, with the name
of the fix that uses the spare, empty for the others.

================== ==============================================================
Column             Content
================== ==============================================================
``name``           instance name, ``spare_<region>_<group>_<role>``
``cell``           cell, for example ``NAND2x1_ASAP7_75t_L``
``x_um``, ``y_um`` lower left corner in um from the die's southwest corner, in
                   the slice's unmirrored frame
``orientation``    orientation of the cell, that of its row (R0 or MX)
``group``          ``spare_<region>_<group>``
``region``         region of section 8.2
``fix``            fixed layouts only: the fix that uses the spare
================== ==============================================================

A fix is made on the release's final database and changes no cell, fill
cell or placement. The router reroutes neighbouring nets on any layer, with
fixed wires and dont_touch nets alike, and an incremental route removes
every wire of a changed net before it routes the net again, so the changed
nets' old segments on M4 to M7 would move or vanish. A fix is therefore
routed as below, which is how the tile clear of release 3.2 was made
(``make clear`` with ``eco/clear.mk``, the stage scripts
``eco/clear_*.tcl`` and ``eco/clear_def.py`` of commit 319524d).

1. The spares are connected by query in a session on the final database.
   Each used input leaves its tie net, and each existing load that moves to
   a new net is listed as a cut. Each new load of an existing net is listed
   as a branch to a tap, the wired pin of that net nearest to the spare.
   Each path that the fix joins is timed at SS and FF from placement before
   and after the change, and the new sink's clock arrival is read, before
   anything is routed.
2. The cuts are made in the DEF, on M1 to M3 alone. The via or wire on the
   leaving pin is removed, with what is left hanging back to the next
   junction, and a wire under a via of V3 or above stays, so that the via
   keeps its pad. A cut that would reach V3 fails the stage.
3. In a scratch session read from that DEF, every existing shape is held as
   a special wire of exactly its own size, those of the changed nets
   included. Only the branches, each a net from its new pin to its tap, and
   the fix's new nets are routed, on M2 and M3 above the pins.
4. The branches' wiring is spliced into the DEF as wiring of the nets that
   they join, and every pin of each changed net is checked to be joined.
   The layers from V3 up are compared with the release's DEF, shape by
   shape and net by net, before any timing.
5. The database is read from the spliced DEF, the spares' dont_touch is set
   again, and the router's rule check runs over every pin of the fix and
   5 um around them. It is written as ``6_1_fill.odb`` with its constraints,
   in a flow variant of its own, and the flow's final report and GDS steps
   (``make do-6_report do-gds``) run on it. The timing of the joined paths
   and of the whole design is then read from its extraction.

The fix's own sign-off configuration keeps the limits and adds a [frozen]
table, as below. ``start`` names the release's final DEF, which the
release's own sign-off read. ``base_layers`` keeps the same cells in the
same places, fill included, ``pins`` keeps the pin shapes and ``outline``
the die and core. ``layers`` lists the layers that must stay unchanged,
every layer from V3 up, so that the fix changes at most five masks (M1, V1,
M2, V2 and M3). The sign-off command compares each layer listed and
requires it unchanged. The fix's goals hold the added, removed, moved and
resized cells at 0. This is ``signoff/frg_slice_clear.toml`` of commit
319524d.

::

    [frozen]
    start  = "build/flow/eco/frg_slice.def"
    keep   = ["base_layers", "pins", "outline"]
    layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

8.6 The tile clear as a fix
---------------------------

Release 3.2 adds CTRL.CLEAR (specification section 9.6) to release 3.1 in
this way. The request register and five gates come from one group,
``spare_west_15``, 11.1 um from ``drain_request_q``, and no other spare is
used. The table below gives each used spare, its function and its delay in
series at SS in run 024, with the wire into it and out to its load.

========================= ======= ================================================ =======
Spare                     Cell    Function                                         SS (ps)
========================= ======= ================================================ =======
``spare_west_15_nand3``   NAND3x1 CTRL write, data bit 2 and ``write_allowed``     15.3
``spare_west_15_nor0``    NOR2x1  that term and the reset, into the request's D    17.7
``spare_west_15_flop0``   SDFHx1  request register, on ``drain_request_q``'s leaf,
                                  scan enable and chain
``spare_west_15_nand2x2`` NAND2x2 reset or request, into the reset input of the    119.4
                                  gate before ``clearing_q``, 104 um away
``spare_west_15_nand2``   NAND2x1 ``pause`` or ``clearing_q``                      27.0
``spare_west_15_inv0``    INVx1   its complement, into the start block             22.8
========================= ======= ================================================ =======

The gates beside their loads cost 15 to 27 ps. The NAND2x2 drives a branch
of 103.6 um on M2 and M3 alone, which costs 119.4 ps, so a fix whose
spare must drive a long wire under these limits needs about twice the
60 ps that section 8.3 gives. The path through it keeps 430.4 ps of slack.
Of the 1,088 spares, 1,082 are left: 11 in ``spare_west_15``, 17 in each of
the other 63 groups, and every region keeps all its groups.

Release 4.0 has the CLEAR function in the sources of both builds, with no
patch, and its request register is an ordinary flop beside
``drain_request_q``, so no spare of release 4.0 is used. Release 3.2's fix
stage (``eco/clear_*.tcl``, ``eco/clear.mk`` and ``eco/clear_def.py``) and
its configuration ``signoff/frg_slice_clear.toml`` are no longer in the
sources. They are in release 3.2's commit 319524d, from which release 3.2
is rebuilt.

9 Known limitations
===================

9.1 Sign-off of run 022
-----------------------

The sign-off command passed 28 checks in run 022. Six checks had nothing to
judge (``frozen``, ``rebuilt``, ``faults``, ``antenna``, ``levels`` and
``record``, whose 20 figures were written to the run table uncompared).
The ECO stage repaired the ends under 60 ps of setup slack to 65 ps, tried
the power recovery at 60 ps, which recovered nothing, and then repaired
hold where it missed its 6 ps margin, in one round. Of the 836 hold
buffers, 8 come from the ECO stage and 828 from the tree stage.

In release 3.1 the tree stage's hold repair pads only the ends under its
9 ps margin. Before that change it also padded ends that already met the
margin, and in run 021, the first whole sign-off of release 3.1, it put in
1,053 hold buffers, 1,060 in all against the limit of 1,000. With the
change the count fell to 836. The worst hold at FF, +4.4 ps, is on a write data input of
tile 0's SRAM (``g_tile[0].u_tile.result_q[63]`` to ``wd_in[63]`` of its
macro), where the tree stage now pads only to its margin on placement
wires. The worst hold at SS, +11.8 ps, is on the path from ``scan_in[2]``
to its first flop.

The equivalence of the final netlist with the RTL is not a full proof. The
command proved all 165 outputs, every register's clock and reset, the 600
SRAM inputs and 11,497 of the 11,665 registers' next states. The other 168
of its 35,744 compare points rest on 20,000 random cycles, in 64 runs with
no difference. All of them are in the geometry unit, in its product
registers (90) and in the high and low parts of its ratio registers (38 and
40). The final netlist was proved equal to the synthesized one at every
register.

9.2 What the checks left out
----------------------------

The sign-off command noted the points below in run 022.

=============== ==========================================================================
Check           Note
=============== ==========================================================================
``rtl``,        compared with ``scan_en`` = 0 only, without the 16 scan outputs, which
``equiv``       rest on the scan flush simulation
``slack``       the paths through the SRAMs are estimates
``corners``     one set of RC rules serves the slow and the fast corner
``power``       no glitch power, and SRAM power only as Liberty and the limits state it
``ir``          static, with ideal supplies at the feed points
``drc``         59 of the die's 294 windows, and 61,764 markers in 13 rules that stock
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

9.3 Verification gaps
---------------------

The Moonsnail-FRG verification, section 4, lists what the top-level
testbench does not cover. The tile forwarding path is built only at L = 4,
so the delivered slice has none, and it is exercised by the unit test alone.
Throughput is measured at the built L = 2. The SATS counter reaches its
limit in a unit test only, the phasor and visibility saturations rest on the model's
self-test, and the coordinate wrap at 4,096 cells is reached by one
baseline.

9.4 Sign-off of the fix (run 024)
---------------------------------

The sign-off command ran on the fixed layout with the fix's configuration,
``signoff/frg_slice_clear.toml`` of commit 319524d, which includes the same
limits and bumps,
takes the patched copy's design and bench, and adds the [frozen] table of
section 8.5 and the goals that hold the cells at 0. It passed 29 checks in
run 024. ``frozen`` passed 17 of 17 items: the cells, fill and places, the
pins, the outline and each layer from V3 to Pad are unchanged. 18 nets were
rerouted: the 10 existing nets that gained a branch, the 6 new nets, and
the two that only lost a load, ``net2050`` at the AO221 before
``clearing_q`` and the group's tie net; a comparison of the two DEFs net by
net finds the same 18. Four checks
had nothing to judge (``rebuilt``, ``faults``, ``antenna`` and ``levels``).

The notes of section 9.2 stand for the fix, with these changes.

=============== ==========================================================================
Check           Note
=============== ==========================================================================
``rtl``         213 of the 35,747 compare points rest on 20,000 random cycles, against 168
                of 35,744 in run 022: 212 in the geometry unit (96 product, 80 ratio and
                36 row-sum bits) and one bit of the facet table's read data register
                (``u_facet_table.rdata_q[6]``). Release 3.1's netlist, checked again in
                run 024, left the same 213 open, so the count varies between runs and
                is not the fix's doing
``mutants``     28 of 30 caught (20 of 20 in control) on the patched RTL with the copy's
                bench, the same two survivors as run 022
``coverage``    99.7% of lines and 97.4% of branches of the patched RTL
=============== ==========================================================================

The fix's own checks of sections 6 and 8 passed on the fixed layout:
the spare report with the fix's list, the scan flush and chain trace, the
clock check with the new sink, the state-file report, the LEF against
release 3.1's, the views check and the equivalence proof of the fixed
netlist with the patched RTL (Moonsnail-FRG verification, section 8).

The fix's measures left two weak points. The flag's set is driven by a
NAND2x2 across 103.6 um of M2 and M3, which costs 119.4 ps, about twice the
60 ps reserve of section 8.3; it keeps 430.4 ps of slack only because that
path had 490.2 ps. And the router's first branch to ``clearing_q``'s
inverted net ended on a pin that it found walled in by other wiring and
shorted a neighbour; the stage of commit 319524d takes a list of such pins
and taps the next nearest (run 024's record, trial 024a).

10 Changes from release 1.0
===========================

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

11 Changes from release 2.0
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

12 Changes from release 2.1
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

13 Changes from release 2.2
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

14 Changes from release 3.0
===========================

Release 3.1 (run 022) is release 3.0 laid out again with 64 groups of 17
spare cells for metal-only fixes (section 8). The function, register map,
rate, die, pins, pin order, clock entry, port budgets, limits and the views'
format are those of release 3.0, and the LEF abstract is byte for byte that
of release 3.0 (``make lef-same``), which is release 2.2's. The routed
stage's power recovery keeps 60 ps of setup slack at SS, the delay of a
spare in series, in place of 25 ps, and the ECO stage first repairs the ends
under 60 ps to 65 ps before it tries the recovery (section 8.3). The tree
stage's hold repair pads only the ends under its margin (section 9.1). The
bench gains three cases in its twelfth run, an APB read aborted by
``rst_n``, tile 0's Q saturation and ``presetn`` during an ENABLE write. The
views gain the list of spares (section 7.1). The changes that a chip team
sees are listed below, for release 3.0 at run 018 and release 3.1 at run
022. Power and drop are estimates in both.

=========================== ===================================== =====================================
Item                        Release 3.0                           Release 3.1
=========================== ===================================== =====================================
Pins, die, LEF, budgets,    as sections 1 and 3                   unchanged, with an identical LEF
register map, rate
Views and their format      the files of section 7.1              unchanged, and the spare list
                                                                  ``frg_slice_spares.csv`` added
Spare cells                 none                                  64 groups, 1,088 cells, 152.1 um2
Starting utilization        52.7%                                 53.3% with the spares
Recovery margin             25 ps                                 60 ps, ends under it first
                                                                  repaired to 65 ps
Tree-stage hold repair      also pads ends that meet its 9 ps     pads only the ends under its 9 ps
                            margin                                margin
Hold buffers                963                                   836
SLVT share                  6.6%                                  10.1%
``clk`` insertion delay     236.3 to 304.2 ps (SS),               242.7 to 308.3 ps (SS),
                            142.1 to 188.3 ps (FF)                152.9 to 189.7 ps (FF)
``clk`` skew, SS and FF     61.0, 42.2 ps                         60.1, 34.2 ps
Worst setup at SS           +30.8 ps                              +70.1 ps
Worst hold at FF            +6.9 ps                               +4.4 ps (tile 0's SRAM write data)
Placed cells, taps aside    48,041                                48,728 with the spares
Workload power              57.58 mW (logic 18.47)                57.71 mW (logic 18.60)
Power, facets 4 to 7        47.86 mW                              47.98 mW (logic 17.61)
disabled
Static drop, VDD and VSS    1.41%, 1.52%                          1.71%, 1.80%
Bench runs                  11                                    12, with ``read_abort``,
                                                                  ``saturation_q`` and
                                                                  ``enable_presetn`` in the last
Mutants, ``--seed 2`` draw  29 of 30, 17 of 20 in control         30 of 30, 18 of 20 in control
=========================== ===================================== =====================================

The worst setup and hold are the sign-off command's in both releases. The
SLVT share rose because release 3.0's recovery swapped 1,037 cells back to
LVT, which at the 60 ps margin no longer happens, and the repair to 65 ps
swapped 40 more to SLVT. The drop rose by 0.3 point on each rail, and
both rails are now worst at the same clock leaf of lane 0 (section 4.2).

15 Changes from release 3.1
===========================

Release 3.2 (run 024) is release 3.1's routed layout with CTRL.CLEAR, the
clear of the tiles on request (specification section 9.6, interface
sections 5.3 and 6.4), made in the metal and via layers alone with six of
its spare cells (section 8.6). Release 3.1's RTL, scripts and layout are
unchanged, and the fix is patches of a copy of the sources and a scripted
stage on release 3.1's final database. The changes that a chip team sees
are listed below, for release 3.1 at run 022 and release 3.2 at run 024.
Power and drop are estimates in both.

=========================== ===================================== =====================================
Item                        Release 3.1                           Release 3.2
=========================== ===================================== =====================================
Register map                CTRL bit 2 ignored                    CTRL.CLEAR, taken while PAUSED and
                                                                  IDLE, reads 0
Pins, die, LEF, budgets,    as sections 1 and 3                   unchanged, with an identical LEF
rate
Cells, fill and places      48,728 placed, 1,088 spares           unchanged; 6 spares in use, 1,082
                                                                  left
Masks                                                             V1, M2, V2 and M3 changed; M1 and
                                                                  every layer from V3 up unchanged
Nets                                                              18 rerouted, 6 of them new
Scan chains                 chain 2: 772 flops, ``scan_out`` of   chain 2: 773 flops with the request
                            the same polarity                     register, ``scan_out`` inverted
Views                       the files of section 7.1              unchanged in kind; the spare list's
                                                                  ``fix`` column marks the six used
``clk`` insertion delay     242.7 to 308.3 ps (SS),               unchanged; the new sink at 284.4 ps
                            152.9 to 189.7 ps (FF)                (SS) and 173.0 ps (FF)
``clk`` skew, SS and FF     60.1, 34.2 ps                         60.1, 34.3 ps
Worst setup at SS           +70.1 ps                              +70.1 ps, the same path
Worst hold, FF and SS       +4.4, +11.8 ps                        +4.4, +11.6 ps, the same paths
Hold buffers                836                                   836
Workload power              57.71 mW (logic 18.60)                57.71 mW (logic 18.60)
Power, facets 4 to 7        47.98 mW (logic 17.61)                47.99 mW (logic 17.62)
disabled
Static drop, VDD and VSS    1.71%, 1.80%                          1.71%, 1.80%
Bench runs                  12                                    12 in the copy, with eight clear
                                                                  cases in the last
=========================== ===================================== =====================================

The worst setup and hold are the sign-off command's in both releases. The worst hold at SS, from
``scan_in[2]`` to its first flop, moved by 0.2 ps, and the logic power by
0.002 mW. The fix's own paths keep 222.5 ps or more of setup slack at SS
and 21.7 ps or more of hold at FF (section 8.6).

16 The ram32 build
==================

16.1 Macros and layout
----------------------

The ram32 build of release 4.0 holds each tile in two of the kit's
``fakeram7_256x32`` in place of one ``fakeram_256x64``. The macro is
8.36 x 42.0 um, with 75 signal pins on M4 at its west edge and its supply
stripes on M4, and its Liberty is typical only, with the timing and the
energy per clock edge of the 64-bit macro. A tile's two macros stand behind
the same wrapper module, one holding the I half of each word and the other
the Q half, and they are clocked only in the cycles of an access, through a
clock gate on the chip enable (specification, section 17.2). Each tile's I
macro stands west of a 9 um logic channel of the tile's own and its Q macro
east of it. A row is then 102.88 um wide, as in the ram64 build, so the
regions and fences west of the tiles are those of the ram64 build
(specification, section 17.3).

16.2 What differs for a chip
----------------------------

Both builds fit the same slice plan and spine, and a chip carries one of
them. The items that a chip team sees are listed below for each build.

=========================== ===================================== =====================================
Item                        ram64 build                           ram32 build
=========================== ===================================== =====================================
Cell, die, pins, LEF        as section 1                          the same, with an identical LEF
Function, registers, rate   release 3.2's, L = 2                  the same
Clock entry, port budgets   as sections 2 and 3                   the same
Tile macros                 8 ``fakeram_256x64``                  16 ``fakeram7_256x32``
SRAM clock pins             8, a buffer each on the tile's        16, a buffer each behind the tile's
                            gated clock                           SRAM clock gate (an ``ICGx4``)
Clock tree (after 4.0)      the builder's own leaf slew aim, a    a leaf slew aim of 40 ps, a tile's
                            tile's registers one buffer later     registers one buffer later below
                            below 3 ps of macro offset            10 ps of macro offset
Spare groups                64, 1,088 cells, regions              78, 1,326 cells, regions
                            ``channel0`` to ``channel3``          ``channel0`` to ``channel7``
Grid over the tiles         the core grid                         M5, M6 and M7 straps twice as dense,
                                                                  M8, M9 and the bump straps unchanged
Supply current and drop     section 4.3                           section 4.3, about 43% more current
                                                                  by the estimate
Sign-off configuration      ``signoff/frg_slice.toml``            ``signoff/frg_slice_ram32.toml``
Views                       ``build/views``                       ``build/ram32/views``
=========================== ===================================== =====================================

16.3 Views and supply
---------------------

``make views MEMORY=ram32`` writes the files of section 7.1, with the same
names, into ``build/ram32/views``, and ``make lef-same MEMORY=ram32`` holds
its LEF to release 2.2's. The GDS holds the sixteen SRAMs as empty cells,
since the kit has no layout for ``fakeram7_256x32`` either. As section 7.2
states for the ram64 build, every figure that rests on the SRAM's
typical-only Liberty is an estimate. The netlist, SPEF, Liberty, SDC,
state-file report, spare list and chain file belong to the build's own
layout, so a chip takes every view from the build that it carries.

The ram32 build took about 118 mA per rail at the workload in its estimate,
against 82.4 mA, because the tile rows carry sixteen allowances of 2.5 mW
and the macros' own power rises from 19.1 to about 24 mW. A chip that
carries it sizes its bumps and grid from that build's row of section 4.3,
not from the ram64 build's.

17 Changes from release 3.2
===========================

Release 4.0 (run 028) has release 3.2's function in its sources and is
synthesized and laid out again from them in two builds. The function,
register map, rate, die, pins, pin order, clock entry, port budgets and
limits are those of release 3.2, and both builds' LEF abstracts are byte
for byte release 2.2's (``make lef-same``). The changes that a chip team
sees are listed below, for release 3.2 at run 024 and for release 4.0.
Each build's supply current and drop are in section 4.3.

=========================== ===================================== =====================================
Item                        Release 3.2                           Release 4.0
=========================== ===================================== =====================================
Builds                      one, eight ``fakeram_256x64``         ram64 as before, and ram32 with
                                                                  sixteen ``fakeram7_256x32``
                                                                  (section 16)
CLEAR                       a metal-only fix with six spares on   in the sources of both builds, no
                            release 3.1's layout                  patch
Request register            ``spare_west_15_flop0``, position     an ordinary flop beside
                            557 of chain 2                        ``drain_request_q``, stitched by
                                                                  placement
Spares in use               6 of 1,088                            none, in both builds
Layout                      release 3.1's, with the fix           both builds laid out again
Tile clock branch           word gates on the tile gate, with or  every load of the tile gate but the
                            without a buffer between, as the      macros behind a ``BUFx12f`` of its
                            tree builder chose                    own
Spare shares by region      floors raised after the share by      a region below its floor takes it,
                            area                                  the rest shared by area; the same
                                                                  shares in the ram64 build
Grid check                  macros legal and supplies connected   also at least two M5 straps of each
                                                                  net across every macro
Views                       ``build/views``                       ``build/views`` and
                                                                  ``build/ram32/views``
Fix stage                   in the sources (``eco/``,             in commit 319524d alone
                            ``signoff/frg_slice_clear.toml``)     (section 8.6)
=========================== ===================================== =====================================

Release 3.2's chain file, spare list with its ``fix`` column and figures
of sections 8.6 and 9.4 describe the fixed layout of release 3.1 and do not
apply to release 4.0.

18 Changes after release 4.0
============================

The sources after release 4.0 gate the stream handshakes and
``apb_pready`` with their reset ports, and both builds are synthesized and
laid out again from them and signed off in run 031, on the layout and
sign-off inputs of commit 2de0a13. The function in normal operation,
register map, rate, die, pins, pin order, clock entry, port budgets and
limits are those of release 4.0, and both LEF abstracts are still byte for
byte release 2.2's. The changes that a chip team sees are listed below.

=========================== ===================================== =====================================
Item                        Release 4.0                           After it (run 031)
=========================== ===================================== =====================================
Handshakes in a reset       high at up to three edges after the   ``s_axis_vis_tready`` and
                            reset port falls                      ``m_axis_tile_tvalid`` low with
                                                                  ``rst_n``, ``apb_pready`` with
                                                                  ``presetn`` (section 5)
Paths from the reset ports  to the synchronizers alone            also to the three handshakes, bounded
                                                                  as section 3.1 gives
Clock and state-file        the routed layout before the ECO      the ECO stage's layout, as handed off
figures                     stage                                 (section 2.1)
ram32 clock tree            the builder's own leaf slew aim       a 40 ps aim, registers later below
                                                                  10 ps of macro offset (section 16.2)
Drop, ram64                 VDD 1.28%, VSS 1.62%                  VDD 2.02%, VSS 1.86% (section 4.3)
Hold at FF                  +5.7 ps (ram64), +5.3 ps (ram32)      +2.9 ps (ram64), +3.7 ps (ram32)
Setup at SS                 +66.5 ps (ram64), +66.6 ps (ram32)    +69.6 ps (ram64), +44.9 ps (ram32)
=========================== ===================================== =====================================

The ram32 layout's setup slack of +44.9 ps at SS is below the 60 ps that
section 8.3 gives a fix made with the spares, at the worst endpoints. The
figures of sections 8.2 to 8.5 (spare distance, fix slack, histogram) are
still those of release 3.1's layout.
