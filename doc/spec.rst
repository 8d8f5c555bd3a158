.. ===========================================================================
.. spec.rst
.. Moonsnail-FRG slice specification
.. ===========================================================================

=======================================
Moonsnail-FRG slice ``frg_slice``
=======================================

1 Design
========

``frg_slice`` is the facet phase rotator and regridder slice of the survey
imager. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each
visibility into eight facet frames and adds it into the nearest cell of each
facet's 16 x 16 subgrid tile. The tiles are read out on a second 128-bit
AXI4-Stream. The slice is hardened flat in ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), as one level of about 50,000 placed cells and
eight 256 x 64 SRAM macros, or sixteen 256 x 32 macros in the ram32 build
(section 17). The imager carries 16 identical slices.

The lane count ``LANES`` (L) sets size and rate. Every visibility is gridded
into all eight facets, so the slice takes one visibility every 8/L cycles.
L must divide eight, so 1, 2 and 4 are legal. The slice is built with L = 2,
and section 16 gives the size of each lane count.

Release 2.2 adds the facet enable register ENABLE (section 9.5), with which
software leaves facets out of the gridding. It is release 2.1's routed
layout changed by a functional ECO, so its pins, outline and rate are those
of release 2.1. Release 2.1 does not have the register.

Release 3.2 adds CLEAR, bit 2 of the control register (section 9.6), with
which software zeroes every tile without a reset or a drain. It is release
3.1's routed layout changed in the metal and via layers alone, with its spare
cells, so its cells, pins, outline and rate are those of release 3.1.
Release 3.1 ignores the bit.

Release 4.0 has CLEAR in its sources and is laid out again from them in two
builds. The ram64 build holds one ``fakeram_256x64`` a tile, as every
earlier release did. The ram32 build holds two ``fakeram7_256x32`` a tile
for a chip that takes only 32-bit macros. Both have the pins, outline,
register map and rate of release 3.2 (section 17).

The port and register view, fully enough to verify from, is in the
Moonsnail-FRG interface specification. This document gives the function, the
numerics, the cycle schedule, the units and the physical plan.

2 Data flow
===========

The units and their share of the work are listed below.

=================== ============================================================
Unit                Function
=================== ============================================================
``frg_vis_in``      AXI4-Stream slave, FIFO of 2L + 2 beats, baseline framing
``frg_geometry``    3 x 3 rotation, channel scaling, folded CORDIC, seed buffer
``frg_state_file``  per-facet phasors, step phasor, coordinates and increments
``frg_lane`` (x L)  phasor advance, visibility rotation, coordinate step, cell
``frg_tile`` (x 8)  SRAM read-modify-write, saturation, forwarding, clear
``frg_drain``       tile read-out sequence, AXI4-Stream master
``frg_ctrl``        slot schedule, baseline tracking, re-seed writes, pause,
                    drain and clear sequencing, status
``frg_apb``         APB3 slave in the ``pclk`` domain, request side of the
                    crossing
``frg_facet_table`` serving side of the crossing, control and facet registers,
                    facet enable, counters
``frg_sram_256x64`` wrapper of ``fakeram_256x64``, or of two
                    ``fakeram7_256x32`` in the ram32 build
``frg_clock_gate``  wrapper of the kit's integrated clock gate
``frg_sync``        two-flop synchronizer
=================== ============================================================

A header beat opens a baseline. The input unit frames the stream and holds
up to 2L + 2 beats. The geometry unit looks ahead into that FIFO, computes
each facet's coordinates, step values and exact phasors, and holds one seed
set at a time. The control unit issues one channel per slot to the lanes and
writes each seed set into the state file in the cycles given in section 6.
Each lane visits its facets one per cycle, rotates the visibility, advances
the phasor and the coordinates, and sends an update to the facet's tile if
the facet is enabled. A drain reads every tile out and leaves it cleared.

3 Numerics
==========

3.1 Formats
-----------

All arithmetic is two's complement. The formats below are used throughout.
Qm.n has m integer bits, sign included, and n fraction bits.

=========================== ======= ========= =====================================
Quantity                    Bits    Format    Unit
=========================== ======= ========= =====================================
u, v, w (header)            24      Q24.0     wavelengths at channel 0
matrix coefficient m[r][k]  24      Q1.23     row 0, 1: cells per wavelength,
                                              row 2: turns per wavelength
tile origin ou, ov          12      Q12.0     cells
channel step ratio r        24      unsigned  2^-32 per channel
visibility I, Q             16      Q16.0     
phasor, step phasor         16 + 16 Q2.14     
phase angle                 32      unsigned  2^-32 turn, modulo one turn
coordinate U, V, dU, dV     24      Q12.12    cells, modulo 4,096 cells
rotated visibility          18 + 18 Q18.0     
accumulator I, Q            32 + 32 Q32.0     saturating
=========================== ======= ========= =====================================

A complex value is packed with its real part (I or cosine) in the low half
and its imaginary part (Q or sine) in the high half.

Two rounding functions are used. ``rne(x, k)`` divides by 2^k and rounds to
the nearest integer, ties to even. ``sat(x, n)`` clamps to the n-bit signed
range. ``x >>> k`` is an arithmetic shift, which rounds toward minus infinity.

3.2 Geometry
------------

For facet f and row r the geometry unit forms the exact dot product

  S_r = m[r][0] u + m[r][1] v + m[r][2] w      (50 bits)

and derives, with r the channel step ratio,

=========== ==================================================================
Value       Definition
=========== ==================================================================
A_u         S_0 >>> 11, 40 bits signed (exact)
A_v         S_1 >>> 11, 40 bits signed (exact)
A_p         S_2 taken modulo 2^40 as 40 bits signed
U0          (A_u - ou x 2^12) modulo 2^24
V0          (A_v - ov x 2^12) modulo 2^24
dU          ((A_u x r) >>> 32) modulo 2^24
dV          ((A_v x r) >>> 32) modulo 2^24
phi0        (A_p x 2^9) modulo 2^32
dphi        ((A_p x r) >>> 23) modulo 2^32
=========== ==================================================================

A_p keeps the phase row within plus or minus 2^16 turns at channel 0. A
larger phase wraps, which changes dphi, so the facet table must keep the
phase row inside that range. The coordinates wrap at 4,096 cells, so the
table must keep U and V within plus or minus 2,048 cells of the tile origin
for every channel of a baseline.

The phase of channel c is phi(c) = phi0 + c dphi modulo 2^32, and its
coordinates are U0 + c dU and V0 + c dV modulo 2^24.

3.3 CORDIC
----------

``cordic(a)`` turns a 32-bit phase angle into a phasor. It is defined
exactly, so that the reference model and the RTL agree bit for bit.

1. q = ((a + 2^29) >> 30) modulo 4, the nearest quadrant.
2. z = (a - q x 2^30) taken as 32 bits signed, then >>> 8, giving a 24-bit
   residual in units of 2^-24 turn.
3. x = 159,188 (K x 2^18), y = 0, both 20 bits signed.
4. For i = 0 to 15: if z >= 0, then x' = x - (y >>> i), y' = y + (x >>> i)
   and z' = z - T[i]; otherwise x' = x + (y >>> i), y' = y - (x >>> i) and
   z' = z + T[i].
5. By q, (c, s) = (x, y), (-y, x), (-x, -y) or (y, -x) for q = 0, 1, 2, 3.
6. cos = sat((c + 8) >>> 4, 16) and sin = sat((s + 8) >>> 4, 16).

The angle table T[i] = round(atan(2^-i) / 2 pi x 2^24) holds the values
below.

=== ========= === ======= === ====== === =====
i   T[i]      i   T[i]    i   T[i]   i   T[i]
=== ========= === ======= === ====== === =====
0   2,097,152 4   166,669 8   10,430 12  652
1   1,238,021 5   83,416  9   5,215  13  326
2   654,136   6   41,718  10  2,608  14  163
3   332,050   7   20,860  11  1,304  15  81
=== ========= === ======= === ====== === =====

K x 2^18 = 159,188 is the CORDIC gain of 16 iterations, pre-applied.

3.4 Seeds
---------

A seed set holds, for each facet, the entries below. A first set opens a
baseline. A later set re-seeds the phasors at channel c0 = 32, 64 and so on.

=============== ============================== =================================
Field           First set (c0 = 0)             Later set (c0 = 32 k)
=============== ============================== =================================
P0              cordic(phi0)                   cordic(phi0 + c0 dphi)
P1              cordic(phi0 + dphi)            cordic(phi0 + (c0 + 1) dphi)
S2              cordic(2 dphi)                 not written
U, V            U0, V0                         not written
dU, dV          dU, dV                         not written
=============== ============================== =================================

The coordinate recurrence is an exact modular addition, so it never drifts.
A later set therefore writes the phasors alone. Rewriting U and V there would
store the value that the state file already holds.

3.5 Lane arithmetic
-------------------

A visit to facet f for channel c reads the phasor P = P(c mod 2), the step
S2 and the coordinates. With P = (pr, pi), S2 = (sr, si) and the visibility
(vi, vq), the lane computes

=================== =================================================================
Result              Definition
=================== =================================================================
advanced phasor     (rne(pr sr - pi si, 14), rne(pr si + pi sr, 14)), each sat 16 bits
rotated visibility  (rne(vi pr - vq pi, 14), rne(vi pi + vq pr, 14)), each sat 18 bits
next coordinates    U + dU and V + dV, modulo 2^24
cell                cu = (U + 2^11) >>> 12 and cv = (V + 2^11) >>> 12, U and V signed
=================== =================================================================

The products and sums are exact (33 bits) before rounding. The advanced
phasor is written back as P(c mod 2), the phasor of channel c + 2.

The cell lies inside the tile when 0 <= cu <= 15 and 0 <= cv <= 15. The
update then goes to word cv x 16 + cu of the facet's tile. Otherwise the
visibility is dropped for that facet and the facet's drop counter counts it.
A disabled facet sends neither the update nor the drop (section 9.5).

3.6 Accumulation
----------------

A tile word holds I in bits 31:0 and Q in bits 63:32. An update adds the
sign-extended rotated I and Q to them and saturates each sum to 32 bits. An
update in which either sum saturates counts once in the facet's saturation
counter. The updates of one facet are applied in channel order, so the
saturated result is defined.

4 Facet schedule
================

4.1 Slots
---------

The lanes advance on a free-running slot of 8/L cycles. At each slot
boundary the control unit either issues the next channel or leaves the whole
slot empty. A stall therefore never shifts a lane by part of a slot.

Lane l serves facets l x 8/L to (l + 1) x 8/L - 1. For a channel issued in
the cycle I, lane l reads its k-th facet in the cycle

  R(l, k) = I + D + 4 l + k,   with D = 5 at L = 1 and D = 1 at L = 2 and 4.

Lane l thus runs 4 l cycles behind lane 0 on the same visibility. The lead D
puts every re-seed write of section 6 at or after the issue cycle.

4.2 Lane pipeline
-----------------

The lane pipeline is listed below, by cycle after the read cycle t.

===== ======================================================================
Cycle Work
===== ======================================================================
t     state-file read of P, S2, U, V, dU, dV, registered with the visibility
t + 1 coordinate add and write-back, cell and bounds, multiply stage 1
      (Booth recoding and compression)
t + 2 multiply stage 2 (final adders)
t + 3 rounding and saturation, phasor write-back, registered update and
      drop, both masked by the facet's enable bit (section 9.5)
t + 4 tile read (the update is presented to the tile)
t + 5 tile read data registered
t + 6 saturating add, with forwarding
t + 7 tile write
===== ======================================================================

The phasor loop is four cycles from read to write-back. The same phasor is
read again 16/L cycles later, which closes the loop for every legal L with no
bypass. The coordinate loop is two cycles and the next read of a facet's
coordinates comes 8/L cycles later.

4.3 Tile port
-------------

An update reads the word in cycle t + 4 and writes it in t + 7. Updates of
one tile come at least 8/L cycles apart and always on slot boundaries, so at
L = 4 reads fall on even and writes on odd cycles, even across stalls.

At L = 4 an update can read a word that the previous update writes one cycle
later. The add stage then takes the previous result from the tile's result
register in place of the read data whenever the previous update of that tile
was read two cycles earlier and addressed the same word. At L = 1 and 2 the
next read comes after the write, so this forwarding is built only at L = 4.
The unit test counts reads that meet a write in flight at every L and
requires none at L = 1 and 2.

5 State file
============

The state file holds, for each of the eight facets, the fields below.

========= ===== ===============================================
Field     Bits  Written by
========= ===== ===============================================
P0        32    lane phasor port (even channels), re-seed port
P1        32    lane phasor port (odd channels), re-seed port
S2        32    re-seed port (first set)
U, V      48    lane coordinate port, re-seed port (first set)
dU, dV    48    re-seed port (first set)
========= ===== ===============================================

That is 192 bits a facet, 1,536 in all, in flip-flops grouped by facet. P0,
P1, U and V of a facet share one clock gate. S2, dU and dV change only with
a whole-entry re-seed, so they have a second gate whose enable is that
write, and need no hold multiplexer. The state file has no reset, since
every entry is seeded before it is read.

Each lane has a phasor read port (P and S2, 64 bits), a coordinate read port
(96 bits), a phasor write port and a coordinate write port. The geometry unit
writes through the re-seed port. That gives two read and three write buses at
L = 1, and four read and five write buses at L = 2, the built value. Reads are
combinational from the flip-flops and are registered in the lane. A write in cycle W is seen by a read in W + 1.

When the re-seed port and a lane port write the same field of the same facet
in one cycle, the re-seed port wins. This happens in every re-seed, by
design, because the re-seed replaces the lane write-back of that cycle.

6 Re-seeding
============

6.1 Windows
-----------

A facet's even phasor may be re-seeded only between the write-back of
channel c0 - 2 and the read of channel c0, and its odd phasor only between
the write-back of c0 - 1 and the read of c0 + 1. A first set must also land
after the last read of the previous baseline's S2 and coordinates.

6.2 Write cycles
----------------

A seed set is written when the channel c0 that it serves is issued, in the
cycle I. Facet f = l x 8/L + k is written in the cycles below.

======= ========================== ============================= ===========
L       Even write (P0 and, in a   Odd write (P1)                Port cycles
        first set, S2, U, V, dU,
        dV)
======= ========================== ============================= ===========
1       I + k (whole entry)        same write                    8
2       I + 4 l + k (whole entry)  same write                    8
4       I + 4 l + k                I + 4 l + k + 2               16
======= ========================== ============================= ===========

At L = 1 and L = 2 the even and odd windows meet in the cycle in which the
lane writes back channel c0 - 1. That cycle is R(c0 - 1) + 3 = I + 4 l + k
(L = 2) or I + k (L = 1), and the whole entry is written there. At L = 4 the
windows are single cycles, the write-backs of c0 - 2 and c0 - 1, and the
two halves are written separately. With the lanes 4 l cycles apart, the port
writes once a cycle for 8 cycles (L = 1 and 2) or 16 cycles (L = 4).

When the slot before c0 was empty, the write-backs of c0 - 1 and c0 - 2 came
earlier, and the writes above still fall inside the windows. The same
schedule therefore serves a re-seed point, a baseline boundary and the first
baseline after reset or an idle gap, where no write-back exists. At L = 1
and L = 2 the cycles of facets 0 to 7 are I to I + 7, for every case.

The control unit gives the geometry unit the facet one cycle ahead of each
write, and the geometry unit registers the selected entry, so the write data
comes from a flip-flop.

6.3 Seed readiness
------------------

A channel c0 is issued only when its set is complete in the seed buffer. The
geometry unit may refill the buffer from the cycle after the last write of
the set.

A set that no channel uses comes from a header followed at once by another
header. The geometry scan then waits at the second header, which the control
unit cannot yet read. The control unit also sees the entry at the scan
pointer, and releases the unused set unwritten when that entry is a header
and no entry lies between its read pointer and the scan pointer.

7 Geometry unit
===============

7.1 Look-ahead
--------------

The geometry unit reads the input FIFO through a scan pointer of its own,
which runs ahead of the control unit's read pointer and behind the write
pointer. An entry is freed only when the control unit has read it. For each
entry at the scan pointer the geometry unit does the following.

- A header resets its channel count and starts a first set from u, v and w.
- A data beat whose first channel c0 is a non-zero multiple of 32 starts a
  later set for c0.
- Any other data beat is passed at once.

A set is started only when the seed buffer is free and no pause is in
effect, so the scan pointer waits at that entry. A set that started before
the pause took effect is computed again at resume (section 7.4). Holding new
sets back keeps the slice idle while software rewrites the table, so a
header that arrives during the rewrite cannot make a table write fail. The geometry unit keeps the last header and each
facet's phi0 and dphi for the later sets of its baseline. The control unit
can use an entry only after the scan pointer has passed it.

7.2 Set budgets
---------------

A set is started when its entry reaches the scan pointer, the seed buffer
is free and no pause is in effect. It must be complete when the control unit
would select its first facet for writing, one cycle ahead of the issue cycle
I of channel c0 (section 6.2). The budget of a set is the time between these
two events, and its latency the time from its start to the first cycle in
which it is complete.

At L = 2 the tightest case is a run of back-to-back 32-channel baselines,
which is part of the workload run. The 6-beat input FIFO lets the next header
reach the scan pointer about 46 cycles after channel 0 of the current
baseline is issued, and channel 0 of the next baseline is due 128 cycles
after that channel 0. The buffer is already free by then, since the current
set's last write falls 7 cycles after its issue. A first set therefore has
82 cycles from its start to its first select. A later set for c0 = 32 k is
started as soon as the FIFO holds the data beat of channel c0, which is also
82 cycles ahead of its select. The budgets at each lane count, measured on
the workload run, are given below. The unit test of the geometry unit holds
each set's latency to them.

===== ==================== ==================== ====================
L     Slot (cycles)        First set budget     Later set budget
===== ==================== ==================== ====================
1     8                    102                  102
2     4                    82                   82
4     2                    47                   47
===== ==================== ==================== ====================

At L = 4 the last write of a set falls at I + 15 (section 6.2), so the
buffer is free from I + 16 and the next set's select is due at I + 63. The
first set of section 7.3 takes 64 cycles and misses its budget by 17, and
since slots are 2 cycles long, the next channel 0 is issued at I + 82. A
back-to-back 32-channel baseline therefore takes 82 cycles in place of 64,
18 more, or 2.56 cycles a visibility. The workload run, with baselines of
mixed length, measures 2.47 cycles a visibility against the 2 that the
limit of 8 cycles and lanes allows. L = 4 therefore remains correct but is
not a grade that can be released with this geometry unit. L = 1 and L = 2
hold full rate.

7.3 Folded datapath
-------------------

The geometry unit's work is sized to the budgets of L = 2. A first set needs
the nine matrix products of each facet, six ratio products (A_u, A_v and A_p
times r for U, V and phase rows, of which dU, dV and dphi are used) and 24
CORDIC angles (P0, P1 and S2 of each facet). A later set needs 16 angles and
no products, since phi0 + c0 dphi is kept by addition in the phase registers.

The CORDIC is folded into eight iteration units in four registered stages,
two dependent iterations a stage. An angle passes through the four stages
twice, running iterations 0 to 7 on the first pass and 8 to 15 on the
second, so the unit accepts one angle every two cycles. Two iterations are
the most that one stage holds. An iteration is a 20-bit add or subtract of x
and y chosen by the sign of z, beside a 22-bit add of z whose sign steers the
next iteration, about 260 ps at SS for the z carry chain and the select.
With the pass select of each shift and constant and the ring's entry select,
two iterations come to about 600 ps, inside the 715 ps of a stage
(section 14) and further inside the geometry unit's own clock branch. Should
placed timing show otherwise, the fallback is eight one-iteration stages with
two passes, which completes a first set in about 75 cycles.

An entry register ahead of the first stage makes the ring five registers
long. New angles enter on alternate cycles, and each returning second pass
takes the cycle in between, so the two never meet as long as the angles of a
set keep one parity. The angle sequence issues every other cycle from the
set's first angle, and a set starts only when the ring is empty.

The matrix rows are computed on three 24 x 13 signed multipliers, one for
each coefficient. A row takes two cycles, the unsigned low halves of u, v and
w in the first and the signed high halves in the second, and the two partial
sums are added exactly. The ratio product takes two cycles on one 40 x 12
multiplier, the low half of r and then the high half. A facet's three rows therefore take
six cycles, which is the CORDIC's rate of three angles a facet. The rows of a
facet are taken in the order phase, U and V, so that each facet's phi0 and
dphi are ready for its angles while its coordinate rows are still being
computed.

The schedule of a first set is given below in cycles after its start, for
facet f.

============================ ==============================
Event                        Cycle
============================ ==============================
phase row issued             1 + 6 f
dphi known                   6 + 6 f
angles P0, P1, S2 issued     7 + 6 f, 9 + 6 f, 11 + 6 f
last angle issued            53
set complete                 64
============================ ==============================

A later set issues its 16 angles from cycle 1 and is complete at 42. At
every L a first set's latency is therefore 64 cycles and a later set's 42,
which leaves 18 and 40 cycles of the budgets at L = 2 and 38 and 60 at
L = 1. A deeper input FIFO would widen both budgets by 16 cycles a
beat, at about 130 flops a beat, and is kept in reserve.

7.4 Pause
---------

A pause takes effect at a baseline boundary. The waiting baseline's first set
may already be computed from the old table. When the pause ends, the geometry
unit therefore computes a held first set again from the table as it stands,
so every baseline is gridded with the table in force when it started in the
lanes. A header that reached the scan pointer during the pause starts its
set in the cycle in which the pause ends, and the refresh of the next cycle
starts it again, which costs one cycle.

8 Tiles, drain and clear
========================

Each tile is one ``fakeram_256x64`` behind ``frg_sram_256x64``, or two
``fakeram7_256x32`` behind the same module in the ram32 build
(section 17.2). Tile f holds facet f. The macro's chip enable is held off
while ``scan_en`` is high.

The drain reads two tiles a beat and writes zero into each word in the cycle
after its read. It alternates between two tile pairs, so each macro sees a
read and a write in alternate cycles. The beat order and data layout are
given in the interface specification. The read data passes through each
tile's read register and a four-entry output buffer, so a stalled
``m_axis_tile_tready`` stops the reads without losing a beat.

After ``rst_n`` the control unit writes zero into every word of every tile
in 256 cycles, because the SRAM has no reset. The clear counts as busy, the
visibility input is not ready during it, and a drain request waits for it to
end. Software can run the same clear while the slice is paused and idle by
writing CTRL.CLEAR (section 9.6).

The clear and every drain act on all eight tiles whatever ENABLE holds, and
a drain always sends 1,024 beats. A disabled tile that holds data from before
it was disabled is therefore read out and cleared by the next drain like any
other. The tile's clock gate is enabled by an update arriving from its lane,
an update still in the tile's read, add or write stage, a drain read or
write, and the clear, and it is forced on in reset and in scan shift
(sections 10.2 and 11). A disabled tile receives no update, so in
functional operation its gate stays off outside reset, the clear and a
drain.

9 Control
=========

9.1 Baselines
-------------

The input unit accepts a header at any time. It opens a baseline and resets
the channel count. Data beats outside a baseline, which includes every beat
after a reset until the first header, are accepted and discarded. The beat
with ``tlast`` closes the baseline. A header that arrives while a baseline is
open closes it and opens the next. Data beats after the 1,024th of a baseline
are discarded until the baseline closes.

A baseline has started in the lanes once its channel 0 is issued. It has
ended once its last channel is issued (channel 4,095 where 1,024 data beats
arrive without ``tlast``), or once the next header reaches the control unit.

9.2 Pause
---------

The pause bit resets to 1. While it is set, no baseline starts in the lanes.
A baseline that has started completes. The pause is in effect when the bit is
set and no baseline is open in the lanes. Beats keep entering the FIFO until
it is full.

9.3 Idle and table writes
-------------------------

The slice is idle when no baseline is open in the lanes, no lane or tile
update is in flight, the geometry unit is not computing, and no clear or
drain is pending or running. Writes to the facet table, the step ratio, the
counters and ENABLE are accepted only while the pause is in effect and the
slice is idle. A drain alone never permits them.

9.4 Drain
---------

A drain request waits for the end of the open baseline, for the lanes and
tiles to empty and for a clear to end. The control unit then lowers
``s_axis_vis_tready``, starts the drain, and raises it again when the last
beat has been accepted. No baseline starts while a drain is pending. A
request made while a drain is pending or running has no effect.

9.5 Facet enable
----------------

ENABLE holds one bit per facet, bit f for facet f. It is eight flops in
``frg_facet_table`` on ``clk``, loaded through a clock gate of its own whose
enable is an accepted write to 0x014, like the other table words. The gate
is forced on in reset (section 10.2), so the flops take 0xFF.

Each lane masks its update strobe and its drop strobe with the enable bit of
the visit's own facet, read at t, whose index travels with the visit and is
taken where the update and the drop are registered at t + 3 of section 4.2. With no
update, the facet's saturation counter cannot count either. The tile, its
clock gate and the slot schedule are unchanged. The lanes still visit a
disabled facet, and its phasors and coordinates advance and are re-seeded as
in sections 4 and 6, so the rate does not change.

ENABLE changes only under the write rule of section 9.3. Every baseline is
therefore gridded with the value in force when it started in the lanes, and
no update in flight sees a change.

9.6 Clear on request
--------------------

A CTRL write with CLEAR set starts the clear of section 8. Let T be the
``clk`` cycle in which ``frg_facet_table`` serves the write. The request is
taken only if the pause is in effect and the slice is idle in cycle T,
which is the write rule of section 9.3. Otherwise the bit is dropped without
an error, and the PAUSE and DRAIN fields of the write act as usual. The
cycles of a clear that is taken are given below.

================ ============================================================
Cycle            Event
================ ============================================================
T                the write is served, PAUSE and DRAIN are written
T + 1            the request register beside the drain request register is 1
T + 2 + k        the clear writes zero into word k of every tile (k = 0 to
                 255), with BUSY 1 and IDLE 0
T + 3 to T + 258 ``s_axis_vis_tready`` is low
T + 258          the clear has ended, BUSY falls unless a drain is pending
================ ============================================================

The control unit sets its clear flag (``clearing_q``) from the request in
the flag's next state alone. The clear address (``clear_addr_q``) wraps to 0
at the end of every clear and counts under the same condition as the flag,
reset or a clear in progress, so that condition must not include the
request. With the request in it the address would reach 1 by T + 2, and word
0 of every tile would keep its old value.

The visibility input's ready comes from a flop, so it follows the clear one
cycle late, as it follows a drain, and a beat taken at T + 2 waits in the
FIFO. The clear flag blocks the start of a baseline as a pending drain does.
No baseline starts even where the same write cleared PAUSE, because the
pause is still seen in T + 1. No other access is served before T + 2, since
the crossing's handshake must complete first. A drain requested by the same
write is pending from T + 2 and waits for the clear to end, so it sends
1,024 beats of zero words.

The clear writes only the tiles. The facet table, the step ratio, ENABLE,
the counters and the baseline count keep their values, and the pause bit
holds the value written. An ``rst_n`` during the clear drops the request and
starts the clear after reset from word 0. A ``presetn`` during the CTRL write
follows section 10.3: the ``clk`` side serves the whole held write or none of
it, so the clear, the pause and the drain take effect together or not at
all.

10 Clocks, resets and crossings
===============================

10.1 Clocks
-----------

The clocks in each mode are listed below.

========= ============================= ========= ========= ===================
Clock     Source                        func      shift     Loads
========= ============================= ========= ========= ===================
``clk``   port, southwest corner        1.0 ns    10 ns     compute flops, SRAMs
``pclk``  port, south edge              10 ns     10 ns     APB side
========= ============================= ========= ========= ===================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup and
hold are signed off in both modes at SS and FF with 5% OCV.

Insertion delay is the late arrival of the clock's rising edge at a sink,
derates included. Skew is the spread, over all sinks of one clock, of the
arrival midway between early and late, because the clock's on-chip variation
is budgeted apart from it (section 14). Sinks are the registers' clock pins
and the SRAMs' clock pins. The limits are 350 ps of insertion delay and
80 ps of skew at every sink.

10.2 Resets
-----------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. ``rst_n`` reaches the ``clk`` domain through
``frg_sync`` and ``presetn`` reaches the ``pclk`` domain the same way. Each
clock gate is forced on while its domain's synchronized reset is asserted,
so every gated flop sees the reset. The SRAM gate of the ram32 build is
the one exception (section 17.2).

A synchronized reset is asserted two edges after its port and takes effect
at the third, so the handshakes are gated at the ports as well. ``s_axis_vis_tready`` and
``m_axis_tile_tvalid`` fall with ``rst_n``, and ``apb_pready`` with
``presetn``, so no transfer is taken at any edge while the reset is asserted.

The effect of each reset alone is given below.

=========== ================================================================
Reset       Effect
=========== ================================================================
``rst_n``   The FIFO, lanes, geometry unit, control unit, drain and counters
            return to reset. The facet table, step ratio and counters read
            0, ENABLE reads 0xFF and the pause bit reads 1. The tiles are
            cleared in the 256 cycles after the reset ends. An APB access
            during the reset ends with ``apb_pslverr``, or with its true
            result if it completed before the reset reached the ``pclk``
            side.
``presetn`` The APB slave and the request side of the crossing return to
            reset, with ``apb_pready`` low. The compute side finishes its
            handshake and drops it. A write that was in flight may or may
            not take effect. Nothing else changes, so the facet table and
            ENABLE keep their values and a running baseline grids the same
            facets.
=========== ================================================================

The minimum length of each reset is given below. It covers both clocks'
synchronizers, the clock gate's latch cycle and the handshake.

=========== ========= ==============================================================
Reset       Minimum   Derivation
=========== ========= ==============================================================
``rst_n``   40 ns     two ``clk`` synchronizer cycles and the gate's latch cycle
                      (3 ns), and three ``pclk`` cycles for the ``pclk`` side to
                      see it (30 ns), with one ``pclk`` cycle of phase
``presetn`` 40 ns     two ``pclk`` synchronizer cycles, one cycle for the slave's
                      state, and one ``pclk`` cycle of phase
=========== ========= ==============================================================

10.3 The register crossing
--------------------------

APB accesses reach the ``clk`` domain through one four-phase request and
acknowledge handshake with held address, data and direction (a qualified
crossing). The ``clk`` side serves the request, holds the read data and the
error flag, and raises the acknowledge. The ``pclk`` side synchronizes the
acknowledge and then captures the held data. The held read data and error
flag have no reset and no reset-forced clock enable, so that a ``clk`` reset
that lands while the acknowledge crosses cannot change what the ``pclk`` side
captures. The ``pclk`` side's read data register is cleared by ``presetn``
and by an access that ends because the ``clk`` domain is in reset, so every
read that ends with ``apb_pslverr`` returns zero.

After its reset, the ``clk`` side waits for the request to fall before it
serves one, so a request that was answered with an error during the reset is
not served again. After ``presetn`` the ``pclk`` side waits for the
acknowledge to fall before it raises a new request. The ``pclk`` side also
synchronizes ``rst_n``, and an access that finds the ``clk`` domain in reset
ends with ``apb_pslverr``. There is no other crossing.

11 Test
=======

Full scan uses ``SDFH`` flops, whose output is inverted, so the stitching
follows each chain's polarity. There are 16 chains, 15 on ``clk`` and one on
``pclk``, stitched by placement. After the clock tree the 15 chains on
``clk`` are stitched again, one clock branch at a time and inside a branch
from the leaf with the latest clock to the earliest, in 15 runs of equal
count, so that a shift link between leaves launches on the later clock. No
chain ends on a synchronizer's first stage. Clock gates are ``ICG`` cells behind ``frg_clock_gate``, with the test
enable tied to ``scan_en``. The gated groups are listed below. A word that
loads on a condition known early in the cycle has a gate of its own, so
that its flops need no hold multiplexer. Inside the gated geometry unit the
word's gate also takes the unit's enable, so every register loads in
exactly the cycles in which it loaded behind a multiplexer.

=================== ==========================================================
Unit                Gated groups
=================== ==========================================================
``frg_vis_in``      each FIFO entry
``frg_geometry``    the unit, each seed buffer field of each facet, each
                    facet's phase and step, and the header, origin, scaled,
                    ratio and seed output words
``frg_state_file``  each facet's P0, P1, U and V, and its S2, dU and dV
``frg_lane``        each lane
``frg_tile``        each tile, with its macro, and under it each pipeline
                    word: read address, update data, add stage, read data
                    and result
``frg_drain``       each output queue slot
``frg_facet_table`` each table word, the ratio and ENABLE
``frg_sram_256x64`` in the ram32 build, the tile's two macros, never forced on
                    (section 17.2)
=================== ==========================================================

A tile word's gate is enabled in the cycle before the edge that loads it, by
the condition that selected its new value in the hold multiplexer of
release 2.2: an update or drain read for the read address, an update for
the update data, the read stage's valid for the add stage, a pending read
for the read data, and the add stage's valid for the result. The clear and
the drain's zero writes take their address and zero data straight to the
macro, so they load no word. The macro takes the tile's gated clock above
the word gates, because it reads and writes in different cycles, through a
buffer of its own beside its clock pin. The output register of
the drain keeps its multiplexer, because its load depends on
``m_axis_tile_tready``, which arrives late. The SRAM chip enable is held off
while ``scan_en`` is high.

The 128 spare flops (section 12.2) are in no chain while their clock pins
are on their groups' TIELO, and a fix that uses one clocks it from its
group's clock gate, connects its scan enable to ``scan_en`` and stitches it
in metal into a chain on its own clock leaf, with the chain file written
again (integration notes, section 8.4).

12 Floorplan
============

12.1 Regions
------------

Data flows from west to east. The outline was set from the synthesis at the
lane count's choice (section 16) and is frozen since the RTL freeze. The die
is 202.77 x 136.08 um (27,593 um2) and holds a core of 198.45 x 131.76 um
(3:2, wider east-west) inside a 2.16 um margin. The core was sized for a
starting utilization of 54%. Its north and south edges lie on multiples of
2.16 um, the least common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um), so that the tile rows stand flush with them and the SRAM pins on
M4 fall on tracks. The regions are listed below.

=================== ======================== ============================================
Region              Place                    Contents
=================== ======================== ============================================
Input and geometry  west band, upper part    ``frg_vis_in``, ``frg_geometry``, table
Registers           west band, lower corner  ``frg_apb``, crossing, reset synchronizers
Lane 0              middle band, north of    ``frg_lane`` 0, facets and tiles 0 to 3
                    the state file
Lane 1              middle band, south of    ``frg_lane`` 1, facets and tiles 4 to 7
                    the state file
State file          middle band, centre      ``frg_state_file``, one fenced region
North tiles         east, north edge         tiles 0 to 3
South tiles         east, south edge         tiles 4 to 7
Drain               east, between the rows   ``frg_drain``, tile buses
=================== ======================== ============================================

Each tile row is two mirrored pairs. The west macro of a pair is flipped (MY)
so that its pins face east, the east macro is unflipped (R0) with its pins
facing west, and the pair's two tiles share the logic channel between them.
The channel also holds the hold buffers on the SRAM inputs. The east macro of
each row is flush with the core's east edge, and the rows are flush with the
north and south edges.

The visibility pins are on the west edge around mid-height. The tile drain
pins are on the east edge between the tile rows. ``clk``, ``rst_n``,
``pclk``, ``presetn``, APB and scan pins are on the south edge within 45 um
of the southwest corner, with ``clk`` nearest the corner.

Each lane sits between the state file and the tile row that it feeds, so
that its two read and two write ports and its tile updates run on short
wires. Each lane is fenced in the middle band east of the state file,
lane 0 from the state file's mid-height to the north row and lane 1 from
the south row to that line, at 55% of its area with the flops at scan size.
Without the fences the placer put lane 0 south of lane 1, across each
other's tile buses. The floorplan check holds each lane's centre of area
between the state file's mid-height and its row. The state-file fence starts at a fifth of the core's width, as
at L = 1. With the area that the geometry unit gave back, a fence 6 um
further west (run 009's record) reached global route with less setup slack
and more cells, because the lanes then stand further from the east tiles,
so the fence was left where it was.

The state file's instances stay in one contiguous region beside the lanes,
with a bounding box under 15% of the core.

12.2 Spare groups
-----------------

The placement holds 64 groups of 17 spare LVT cells (``SPARE_GROUPS``), 78
in the ram32 build (section 17.6), so that a later fix can be made in the
metal and via layers alone. The cells of a group abut in two rows, every
input is on the group's own TIELO and every output is open. The integration
notes, section 8, list the cells and the recipe for a fix. The groups are
shared out over the regions by area, less the fences and macros inside each
region, with at least four in each fence (``SPARE_FENCE_MINIMUM``) and one
in each tile channel (``SPARE_CHANNEL_MINIMUM``). A region whose share by
area falls below its floor takes the floor, and the other regions share the
rest by area. The shares are rounded down and the groups left over go to the
largest remainders. No floor binds in the ram64 build. The open core counts
as four regions, west of the state file, north and south of it up to the
tiles, and east of the lanes between the tile rows.

A region's groups stand in lines across or along it, whichever gives the
smaller windows, and lines with more windows are made deeper, so that every
window of a region has the same half-perimeter. Each group stands at the
free site nearest its window's centre, clear of the taps and of the fences
of other regions. It keeps 6 um from every signal pin
(``SPARE_PIN_KEEPOUT``), so that the port registers keep their places
beside the pins, and 3 um from the planned place of each buffer of the
clock trunk (``SPARE_TRUNK_KEEPOUT``). The macros' halos hold no rows. A
group inside a fence is a member of that fence's group. No standard cell
may stand more than 20 um (Manhattan, from its centre to the group's box)
from its nearest group. At 320.8 um2 of standard-cell area a group, whole
lines of windows cannot tile every region at a pitch of 18 um, so the
windows are up to 23.9 um long. The largest distance in the layout of
run 022, the sign-off of release 3.1, is 16.7 um.

The groups are made in the hook after global placement, so that the placed
design that CI checks holds them. Each is fixed on free sites where it is
made and the placed cells are legalized around it, so that its cells abut
and stay at their site. The gates, tie cells and tie nets are dont_touch.
The flops and the clock gate are not, because the tree builder stops at a
dont_touch register. The detailed placement's improvement and mirroring
move dont_touch cells too, so every spare is fixed again in the hook after
it, and its place and orientation are recorded there for the spare report.
A spare is named ``spare_<region>_<group>_<role>`` and its group's tie net
``spare_<region>_<group>_low``, with the regions ``west``, ``north``,
``south``, ``east``, ``state``, ``lane0``, ``lane1`` and ``channel0`` to
``channel3`` (``channel7`` in the ram32 build), the channels numbered from
west to east with the north row first, and the groups numbered from 0 in
each region.

13 Power
========

Rails are M1 and M2 followpins. The grid has vertical M5 straps, which also
cross the macros' M4 supply stripes, horizontal M6 straps, vertical M7
straps and a top mesh of horizontal M8 and vertical M9 straps. The M7 straps
join the lower grid to the top mesh. Signals are routed on M1 to M7 only.
The core grid's straps of each net have a pitch of 5.4 um on M5 and M6 and
10.8 um on M7, and the M8 and M9 straps are 1.7 um wide at 5.4 um a pair.
In the ram32 build the M5 to M7 straps over the tiles are twice as dense
(section 17.4).

The slice is fed from the chip's bump array. VDD and VSS bumps each lie on a
50 um grid, offset by 25 um from each other, and each bump is a 16 um pad
over the M9 straps. The bump grid's origin is fixed relative to the slice's
die origin: VDD pads are centred at (25 + 50 i, 25 + 50 j) um and VSS pads
at (50 + 50 i, 50 + 50 j) um, and every copy of the slice keeps that
alignment. The M9 straps
under each pad are the feed points for the drop analysis. Static IR drop is
at most 3% per rail at the workload's power, with 2.5 mW added for each SRAM
macro.

14 Timing budgets
=================

The register-to-register budget at SS for one 1.0 ns cycle, between gated
branches of the clock tree, is given below.

======================================================= ======
Item                                                    ps
======================================================= ======
Clock period                                            1,000
Setup uncertainty                                       30
Flop clock to output and setup, scan flop               110
5% OCV on the data path                                 40
Skew between branches, with clock OCV on unshared tree  105
Logic and wire                                          715
======================================================= ======

Each lane multiply takes two stages, both inside one lane's clock branch. The
SRAM read path (240 ps with the 10% derate, plus the wire to the read
register) fits one stage. The SRAM's 50 ps hold applies at every corner, so
hold is repaired at SS and FF. At the ports, 400 ps of input delay leaves
about 500 ps to the first flop, so every visibility input goes straight to a
flop, and the tile outputs come straight from flops.

The clock tree runs a trunk from the southwest pin to the core's centre and
a balanced tree from there, with each SRAM clock pin on its tile's gated
clock above the word gates. The macros are clocked ahead of the registers
that drive their inputs, which sit under the word gates, by an offset of 3
to 15 ps at FF. Where the tree builder puts the word gates varies from tile
to tile and run to run, so the tree stage measures each tile's offset on
placement parasitics. A tile under the window puts every other load of its
gate behind a ``BUFx12f`` (``CLOCK_TILE_BUFFER``), about 13 ps later at FF,
or behind two where one would not reach 3 ps, and a tile over it puts its
macros' clock behind one. A tree with the word gates straight on the tile
gate and no such buffer about doubled the hold buffers on the SRAM inputs,
to 633 in the ram64 build and 1,123 in the ram32 build, and a buffer in
every tile of the ram64 build widened the skew to 83.6 ps, since two of its
tiles already had their macros 16 to 24 ps ahead. The input FIFO's
entry gates take the clock one tree level above the leaf that the tree
builder gives them, so that the entries capture the visibility ports
earlier, and no hold delay stands on a port's net ahead of its input buffer,
where every path from the port would pass it. The tree stage repairs hold
with a 9 ps margin, the 6 ps that the routed stage keeps for a chip that
times the slice flat and 3 ps for the change from placement wires to routed
wires at FF (1% of the ends under 30 ps, measured on release 2.1's layout),
and pads only the ends under that margin. The global route repairs nothing,
and the routed stage recovers power on paths with more than 60 ps of setup
slack before its last hold repair. That margin is the delay of a spare gate
put in series from a group 20 um away (integration notes, section 8.3), and
the ends under it are first repaired to 65 ps. Insertion delay at every sink
must stay within 350 ps and skew within 80 ps. SLVT is limited to 35% of
cells, and LVT is the default.

15 Memories
===========

The eight tiles use the kit's ``fakeram_256x64``, 16.72 x 42.0 um, with all
signal pins on M4 at the west edge. Its Liberty is typical only (218 ps clock
to output, 50 ps setup and hold), so it is timed with a 10% derate, and every
figure that rests on it is an estimate. The testbench uses a model of the
project's own with plain writes.

The ram32 build uses the kit's ``fakeram7_256x32``, 8.36 x 42.0 um, with its
75 signal pins on M4 at the west edge and its supply stripes on M4. Its
Liberty is typical only like the other's, with the same timing and the same
energy per clock edge, and its testbench model
(``tb/fakeram7_256x32.sv``) is also the project's own.

16 Size
=======

The requirement estimated the slice at 50,000 cells for the planned L = 2.
The first synthesis at L = 2 placed at about 57,600 cells (run 001), most of
the excess in the geometry unit, so release 1.0 was built with L = 1 (53,294
placed cells at run 002). It takes one visibility every 8 cycles, 125 million
a second, which the requirement accepts for L = 1 to 4. Release 2.0 is the
planned L = 2, one visibility every 4 cycles, 250 million a second, in the
same die, with the geometry unit folded to its work (section 7.3). Release
2.1 is the same grade with clock gates in place of the hold multiplexers of
its widest loaded words (sections 11 and 16.1). Release 2.2 is release 2.1
changed by the functional ECO of section 1. Release 3.0 is the function of
release 2.2 in a new synthesis and layout, with the tile words on gates of
their own and the clock, scan and repair changes of sections 11 and 14, for
less power in the same place on the chip. Release 3.1 is release 3.0 laid
out again with the spare groups of section 12.2. Release 4.0 is release
3.2's function synthesized and laid out again from the sources, in the
ram64 and ram32 builds of section 17.

16.1 Area of the two-lane grade
-------------------------------

The die is frozen, so the grade must start at no more than 54.0% of the
26,148 um2 core, a design area (cells and macros at the floorplan) of at
most 14,120 um2. Release 1.0 started at 14,118 um2 (54.0%, run 007). With the
unfolded geometry unit, L = 2 started at 15,191 um2 (58.1%): the second lane,
the FIFO's two more beats and the state file's second set of ports added
1,073 um2. The state file keeps its size, because each lane's read selects
narrow from eight entries to four.

The fold of section 7.3 gave back 582 um2 at synthesis, where the unit fell
from 2,908 to 2,326 um2 (19,443 to 16,436 cells, 3,987 to 3,083 flops), and
647 um2 at the floorplan, where its flops take their scan size. Release 2.0
started at 14,635 um2 (56.0%, run 010).

At run 010 the flops were 47% of the standard-cell area at the floorplan,
and 7,684 of the 11,649 register bits loaded on a condition through a hold
multiplexer in front of each flop, 841 um2 of gates in all (294 um2 in the
geometry unit, 213 in the tiles, 126 in the state file, 93 in the input FIFO
and 69 in the drain). Clock gates on those words (section 11) remove the
multiplexers everywhere but in the tiles, and release 2.1 starts at 13,994
um2 (53.5%, run 012). The table below gives the standard-cell area of each
unit at the floorplan, with the flops at scan size.

=============== ========== ========== ===========================================
Unit            Run 010    Run 012    Change
=============== ========== ========== ===========================================
Input FIFO      518.5      394.5      six entry gates
Geometry        2,551.4    2,198.8    seed buffer, phase, step and words gated
State file      995.7      902.4      S2, dU, dV gated apart
Lanes (2)       1,867.9    1,861.9
Tiles (8)       1,235.9    1,224.7    unchanged RTL
Drain           366.5      311.8      three queue slot gates
Control         111.6      110.1
Registers       1,262.5    1,264.8    APB, facet table and synchronizers
Other           103.3      103.3      taps
Total           9,016.9    8,376.0
=============== ========== ========== ===========================================

The input FIFO keeps its 2L + 2 = 6 beats. At L = 2 the same bench measured
4.42 cycles a visibility with 4 beats and 4.00 with 5, so the sixth beat is
the margin of the first-set budget (section 7.2), not rate, and it costs
about 47 um2 at the floorplan now that the entries need no multiplexer.

The geometry unit's storage is unchanged. The parts of the unit are given
below, at synthesis, before the fold and at run 010.

=================================== ============== ==============
Part                                Before         After
=================================== ============== ==============
Seed buffer, phase and step,        2,240 flops    2,240 flops
selected entry
CORDIC                              1,037 flops,   318 flops,
                                    664 um2        454 um2
Matrix and ratio pipeline           510 flops      306 flops
Multipliers and their adders        about 920 um2  about 488 um2
Control                             56 flops       75 flops
=================================== ============== ==============

The requirement's estimate of 5,000 cells for the unit is not reachable,
because the unit must hold a whole seed set for eight facets (1,536 bits),
the phase and step of every facet for the later sets (512 bits) and the
selected entry (192 bits). These 2,240 flops and the eight-way read select
of the 192-bit entry come to about 3,000 cells by themselves, and the rest
of the unit, mostly the multipliers and the CORDIC, to about 9,000 more
(12,142 cells at the floorplan of run 012). The CORDIC cannot fold
further, since one angle every two cycles is what the first-set budget
needs. The seed set cannot be written as it is computed, because all eight
facets are re-seeded within eight consecutive cycles (section 6.2) while the
CORDIC takes 42 to 64 cycles to compute a set.

At L = 2 the state file has two phasor and two coordinate read ports, two
phasor and two coordinate write ports, and the re-seed port.

The requirement's estimates are compared below with the placed cells of
each unit in the final layout of each release (runs 007, 010 and 012,
counted by ``flow/unit_cells.py``). The planned size of each unit at L = 2
is that of run 012.

=============================== ========== ========= ========= ========= ==============================
Unit                            Estimate   Placed    Placed    Placed    Main cause of the difference
                                (L = 2)    1.0       2.0       2.1       from the estimate
=============================== ========== ========= ========= ========= ==============================
Lanes                           32,000     5,959     11,922    11,874    radix-4 Booth multipliers
State file                      8,000      5,588     5,714     4,533     1,600 flops, muxes of
                                                                         four entries a port
Geometry                        5,000      18,872    16,213    11,881    seed buffer, phase registers,
                                                                         folded CORDIC
Input, drain and control        5,000      4,851     5,988     3,762     FIFO of 2L + 2 beats
Tiles (8)                                  7,631     7,542     7,338     accumulators, macro port
APB, facet table, top level                5,694     5,697     5,708     facet table flops, read muxes
Hold, clock, repair and scan               5,814     6,721     5,899     added by the layout
enable buffers
Taps                                       3,334     3,334     3,334     one per 30 um of row
Total                           50,000     57,743    63,131    54,329
=============================== ========== ========= ========= ========= ==============================

The sign-off command counts 54,409 (release 1.0), 59,797 (release 2.0) and
50,995 (release 2.1) placed cells in the same layouts, taps aside.

The forwarding select of the tiles, which acts only at L = 4, and the odd
re-seed strobe, which only L = 4 separates from the even one, are built only
at that lane count. Together with the removal of register bits that nothing
read, this took 1,388 cells from the synthesized netlist as synthesis counts
them (50,351 at run 006 to 48,963 at run 007), 720 of them in the tiles.

17 The ram32 build
==================

17.1 Builds
-----------

Release 4.0 is built in two ways from one source tree. The ram64 build holds
one ``fakeram_256x64`` a tile, and the ram32 build two ``fakeram7_256x32`` a
tile, for a chip that takes only 32-bit macros. The make variable ``MEMORY``
selects the build (``make MEMORY=ram32 ...``), and ram64 is the default.
Both builds are the level ``frg_slice``, with the same cell name, function,
register map, rate, die, pins, pin order, clock entry and port budgets, so
that the chip's slice plan and spine serve either. Their LEF abstracts are
identical. A chip carries one build or the other, and the ram32 build draws
more supply current (section 17.4).

The items that differ between the builds are listed below.

====================== ============================== ================================
Item                   ram64                          ram32
====================== ============================== ================================
Tile macros            8 ``fakeram_256x64``           16 ``fakeram7_256x32``
Wrapper file           ``rtl/frg_sram_256x64.sv``     ``rtl/ram32/frg_sram_256x64.sv``
Design description     ``design.json``                ``design_ram32.json``
Sign-off configuration ``signoff/frg_slice.toml``     ``signoff/frg_slice_ram32.toml``
Build folder           ``build/``                     ``build/ram32/``
Tile channel           18 um, two tiles               9 um, one tile
Tile strap density     1                              2
Spare groups           64                             78
====================== ============================== ================================

``design_ram32.json`` is generated from ``design.json`` by
``scripts/design_ram32.py`` (``make design-ram32``) and differs from it in
the wrapper's file and the macro's name alone. ``flow/memory.mk`` selects the
design description, the build folder and the sign-off configuration. A flow
setting that differs between the builds takes its value from a setting
named for the build, ``NAME_ram64`` or ``NAME_ram32`` in
``flow/config.mk``. The ram32 build's limits are the ram64 build's, with
the SRAM allowance of 2.5 mW named for ``fakeram7_256x32``, so the
allowance is counted sixteen times.

17.2 Memory wrapper
-------------------

The ram32 wrapper keeps the module name ``frg_sram_256x64`` and its ports.
``u_macro_i`` takes word bits 31:0 (the I accumulator) and ``u_macro_q``
bits 63:32 (Q). The two macros share the address, the write enable and the
chip enable, which is ``ce & ~scan_en`` as in the ram64 build. The tile, its
read register, the accumulate and the forwarding are unchanged.

The macro's Liberty charges its energy on every clock edge, enabled or not,
and at L = 2 a tile's macros are accessed in two cycles of four. Both
macros are therefore clocked through an ``frg_clock_gate``
(``u_clock_gate``) whose enable is the chip enable and whose test enable is
``scan_en``. The macro has no reset, so this gate is never forced on. The
clear after ``rst_n`` writes through the chip enable, which opens the gate
in each of its cycles. The gate's enable path from the tile's access terms
is timed like the chip enable itself.

17.3 Floorplan
--------------

The I and Q halves of a tile share only the address and control, since
their accumulate paths are separate. Each tile's I macro therefore stands
west of a logic channel of the tile's own, flipped (MY) so that its pins
face east, and its Q macro east of the channel, unflipped (R0) with its
pins facing west. The tile's I logic is placed beside the I macro and its Q
logic beside the Q macro. Neighbouring tiles stand back to back across
their macros' pinless edges. The tiles keep their rows and order, the row's
east macro is flush with the core's east edge, and the rows are flush with
the north and south edges.

With a channel of w = 9 um (``TILE_CHANNEL_WIDTH``), a tile is 2 x 8.36 + 9
= 25.72 um wide and a row 4 x 25.72 = 102.88 um, exactly the ram64 build's
2 x (2 x 16.72 + 18) um. The west band, the state-file fence and the lane
fences are therefore those of the ram64 build. The sixteen macros cover
5,617.9 um2, as the eight do. Each macro's 1 um row halo holds no rows, so a
channel has 7 um of rows for one tile's logic, where an 18 um channel has
16 um for two tiles. A channel edge faces 75 macro pins against 139, so the
pins per um of channel rise only from 7.7 to 8.3.

The channel width was set from the global route's usage over the eight
channels (``make channel-congestion``), after the grid of section 17.4 was
fixed, since its straps take channel tracks. The usage at the two widths
tried is given below in percent of each layer's tracks.

====== ===== ===== ===== ===== ===== ===== ========
Width  M2    M3    M4    M5    M6    M7    Overflow
====== ===== ===== ===== ===== ===== ===== ========
9 um   57.1  51.5  46.7  54.6  60.7  61.1  none
10 um  55.7  51.1  46.7  55.4  60.7  61.8  none
====== ===== ===== ===== ===== ===== ===== ========

A 10 um channel frees only 1.4 points on M2 and makes each row 4 um wider,
which would move the west band and the fences, so the channel is 9 um.

17.4 Power grid and drop
------------------------

The drop follows the current near its worst point, and the tile rows carry
the macros' own power and their allowances. In the ram32 build the sixteen
allowances give 40 mW against 20 mW. The macros' own power would be about
36.6 mW with every macro clocked each cycle, and is about 24 mW behind the
wrapper's gate, against 19.1 mW for the eight 64-bit macros of release 3.1.
The workload then takes about 83 mW, or 118 mA per rail at 0.7 V, against
57.7 mW and 82.4 mA.

Before any layout the drop was estimated with the sign-off command's drop
check on release 3.1's routed database, in a scratch configuration
(``runs/estimates/ram32_drop.toml``). Each 64-bit macro stood for a tile's
two 32-bit macros with an allowance of 5.6 mW, two allowances of 2.5 mW and
0.6 mW more, which brings the eight macros' own 19.1 mW to the gated
estimate of 24 mW. The estimate is compared below with release 3.1's
sign-off.

=================== ==================== =========================
Figure              Release 3.1          ram32 estimate on
                                         release 3.1's layout
=================== ==================== =========================
Workload power      57.7 mW              82.5 mW
Current per rail    82.4 mA              117.9 mA
VDD drop            1.71%                1.85%
VSS drop            1.80%                2.16%, at tile 6's macro
=================== ==================== =========================

The estimate kept both rails under 3% on release 3.1's grid. The grid over
the tiles is still strengthened, because an 8.36 um macro under M5 straps
at 5.4 um can be crossed by a single strap of a net. The M8 mesh is full and
the M9 straps are the LEF's supply pins, so the change is made on M5 to M7
(``TILE_GRID_DENSITY`` = 2, 1 in the ram64 build). Over the tiles' span,
from the west edge of the tile columns to the core's east edge, added M5
straps stand between the core grid's, so each net's pitch falls from 5.4 to
2.7 um there, and added M7 straps take it from 10.8 to 5.4 um. The M6
straps are doubled over the height of each tile row, across the core's
width. M8, M9 and the bump straps are unchanged, so the LEF abstract is
still release 2.2's (``make lef-same``).

At a pitch of 2.7 um every macro is crossed by at least three M5 straps of
each net. The floorplan's grid check fails any macro that is crossed by
fewer than two, and a floorplan of the ram32 build at density 1 failed it
with 16 faults, macros crossed by one strap. The static drop must stay at
most 3% per rail, and the integration notes, section 4.3, give each build's
current per rail, its drop and the share of the 3% left to the chip.

17.5 Clocking
-------------

The macro clock pins are taken off the clock net before the tree is built,
as in the ram64 build, and each gets a ``BUFx12f`` of its own beside it
afterwards. The tree builder leaves each wrapper gate as a leaf of its
tile's gated branch. The gate is then moved to the top of that branch, the
net that the tile gate drives, sized to ``ICGx4`` (``CLOCK_SRAM_GATE``) and
placed between its two macros' clock pins, and the branch's buffers left
without a load are removed. Each macro clock pin loads about 25 fF, and an
``ICGx4`` that drove both pins directly took 44 ps at FF, so each pin keeps
its buffer.

A macro of the ram32 build is thus clocked one gate later than one of the
ram64 build, and every tile of the build falls under the offset window of
section 14, so each puts its registers one buffer later, and a tile more
than 13 ps under it two. The 16 SRAM clock pins are sinks under the same
limits of 350 ps insertion delay and 80 ps skew. The SRAMs' 50 ps hold
binds at every corner, and the address, chip enable and write enable of a
tile now reach two macros, where a hold buffer ahead of the split serves
both. The hold buffers must stay at most 1,000 in all, which the 1,123 SRAM
hold buffers of a tree without the later registers exceed, and a single
buffer in every tile left 1,004 (run 027).

17.6 Spares
-----------

The ram32 build has 78 groups (``SPARE_GROUPS``), with at least two in each
of its eight channels (``SPARE_CHANNEL_MINIMUM``). A 9 x 42 um channel's
share by area is below two groups, and one group at its centre leaves the
cells at the macros' clock and enable pins about 20.6 um away, beyond the
20 um bound, while the groups of the neighbouring channels are two macros
away. The channels therefore take their floor, sixteen groups in all, and
the other 62 are shared by area over the fences and the open core. The
build has 14 groups more than the ram64 build, so that the windows of the
open regions stay near the ram64 build's, at most about 19 x 23 um. The
groups are 1,326 cells and 185.3 um2.
In a trial layout of the build the largest distance from a cell to its
nearest group was 14.7 um.

17.7 Sign-off and views
-----------------------

The ram32 build is signed off with its own configuration against every
target of the ram64 build: setup and hold in both modes at SS and FF,
insertion delay, skew, SLVT, drop, the state file's region and port report,
logic power at most 19.0 mW, hold buffers, starting utilization, rate, die
area, spare distance and the LEF. Its views, the same files as the ram64
build's, are written into ``build/ram32/views``.
