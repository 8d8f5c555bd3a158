.. ===========================================================================
.. 027-ram32-layout.rst
.. Floorplan, grid and clock of the ram32 build, and both builds' trees
.. ===========================================================================

=========================================================
Run 027: floorplan, grid and clock of the ram32 build
=========================================================

The ram32 build holds each tile in two ``fakeram7_256x32``. Its floorplan,
grid and clock were set in the trials below, all on 8 threads except where
said, each from synthesis to the ECO stage in a build folder of its own.
The ram64 build, laid out again from the sources with CLEAR, took part from
trial 027f on, since the same clock step serves both. Figures are those of
the flow's own extraction and the project's clock check and hold-buffer
report, unless said otherwise.

1 Grid first
============

The grid over the tile rows was fixed before the channel width (DR-43).
With the core grid's M5 pitch of 5.4 um a net, an 8.36 um macro can be
crossed by one M5 strap of a net. The grid check of the floorplan now fails
a macro that is crossed by fewer than two straps of either net, and a
floorplan of the ram32 build at the core grid's density failed it::

    Error: pdn.tcl, 9 check_grid: 16 faults: g_tile\[1\].u_tile.u_sram.u_macro_i is crossed
    by 1 M5 straps of VDD; g_tile\[1\].u_tile.u_sram.u_macro_i is crossed by 1 M5 straps of VSS; ...

At ``TILE_GRID_DENSITY`` = 2 the straps added over the tiles' span and
rows halve the M5, M6 and M7 pitches there, and every macro is crossed by
at least three straps of each net::

    Grid: 19 added M5 straps of each net from 100.200 um
    Grid: 8 added M6 straps of each net from 3.213 um
    Grid: 7 added M6 straps of each net from 95.013 um
    Grid: 9 added M7 straps of each net from 103.600 um
    Grid check: 16 macros legal, VDD and VSS connected, at least 3 M5 straps of each net across every macro

2 Channel width
===============

The first cut was w = 9 um, which keeps the rows at 102.88 um, those of
the ram64 build. A trial at 10 um (on 4 threads, with the tree step as it
stood then) followed. The table below gives the global route's usage over
the eight channels, all layers, from ``make channel-congestion``.

====== ======== ===== ===== ===== ===== ===== =====
Width  Overflow M2    M3    M4    M5    M6    M7
====== ======== ===== ===== ===== ===== ===== =====
9 um   none     57.1  51.5  46.7  54.6  60.7  61.1
10 um  none     55.7  51.1  46.7  55.4  60.7  61.8
====== ======== ===== ===== ===== ===== ===== =====

No channel overflowed at 9 um, and the fullest layers, M6 and M7, hold the
added straps and do not change with the width. A 10 um channel gains 1.4
points on M2 only and would widen the rows by 4 um, so 9 um stands and the
west band and fences are those of the ram64 build.

3 Spares
========

Two groups in each of the eight channels are above their share by area.
With 64 groups the floors took 68 (``spare_cells: the floors take 68
groups, more than 64``), and with a share that leaves the floors' groups to
the rest, the open regions' windows grew to 23.2 x 23.2 um. The allocation
now pins a region whose share falls under its floor to the floor and shares
the rest by area, which changes nothing where no floor binds, and the ram32
build has 78 groups, whose windows are at most 20.3 x 13.6 um in the fences
and about 19 x 23 um in the open regions.

4 Clock and hold
================

The first cut (027a) passed routing and timing but missed the clock and
hold-buffer limits. The trials that followed are in the table below, SS
figures but the FF offset.

====== ============================================== ========== ======== ========== ============ ==========
Trial  Clock of the macros                            Insertion  Skew     SRAM offset SRAM hold   Hold
                                                      SS (ps)    SS (ps)  FF (ps)     buffers     buffers
====== ============================================== ========== ======== ========== ============ ==========
027a   wrapper gate where the placer put it,           267.6-     85.6     -31.5 to   2,950 (1)    3,340
       a buffer on each pin                            360.1                -40.5
027b   gate at the top of the tile's branch,           267.4-     65.1     -9.9 to    1,966        2,417
       ICGx4 driving both pins                         333.5                -28.2
027c   as 027b, gate moved between the pins            268.8-     65.9     -12.4 to   1,752        2,219
                                                       335.8                -26.1
027d   as 027c, a BUFx12f on each pin again            268.6-     40.5     -13.6 to   1,123        1,592
                                                       310.8                +1.7
027e   as 027d, every tile's registers one buffer      263.8-     58.2     -8.3 to    516          991
       later                                           327.1                +9.3
====== ============================================== ========== ======== ========== ============ ==========

(1) by unit; the class table of that run was not kept.

In 027a the placer had put each wrapper gate among its tile's registers,
30 um from its macros in tile 0, and the tree left it a leaf of the tile's
gated branch, so the macros came 57 to 81 ps after the registers that drive
them at SS. In 027b the gate moved to the net that the tile gate drives,
but an ICGx4 into two macro clock pins of about 25 fF each took 44.4 ps at
FF::

    2   51.4   77.1   44.4  188.7 ^ g_tile[6].u_tile.u_sram.u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)

With a buffer beside each pin again (027d) the macros stood one gate later
than the single macro of the ram64 build, and the tree placed the word
gates right on the tile gate in most tiles, so the registers that drive the
macros were clocked with them or before them.

The ram64 build, laid out again from the sources with release 3.1's clock
step (027f), then held 1,226 hold buffers, 633 of them at the SRAM inputs,
against 836 and 320 in release 3.1: its tree too hung the word gates on the
tile gate, where release 3.1's had a buffer between them. The SRAM offset is
therefore set by the tree step itself. Putting every tile's registers one
buffer later (027e on the ram32 build, 027g on the ram64 build) cut the
ram64 build's hold buffers to 563 but failed its skew, 83.6 ps at SS, since
tiles 1 and 5 already had their macros 24 and 16 ps ahead at FF and their
macros then stood 46.6 ps before the latest registers.

The step now measures each tile's offset at FF after the tree, on
placement parasitics, and moves only what is outside a window of 3 to
15 ps: a tile under it puts its registers one buffer later, or two where
one would not reach 3 ps, and a tile over it puts its macros one buffer
later. Trial 027h gave the figures below on both builds.

============================== ============= ============= ===============
Figure                         ram64 (027h)  ram32 (027h)  ram32 (027i)
============================== ============= ============= ===============
Tiles, registers later         6             8             8 (2 with two)
Tiles, macros later            1             0             0
Insertion at SS (ps)           242.1-309.1   263.8-327.0   264.3-336.1
Skew at SS / FF (ps)           61.3 / 36.8   58.2 / 38.5   66.9 / 41.7
SRAM offset at FF (ps)         +0.1 to +9.3  -6.7 to +10.6 -7.2 to +10.6
Hold buffers (SRAM inputs)     726 (-)       1,004 (514)   865 (357)
Setup SS / hold SS, FF (ps)    +60.2 / +16.9, +58.3 / +18.9, +59.6 / +20.6,
                               +6.3          +6.4          +6.3
============================== ============= ============= ===============

In 027h the ram32 build's tiles 2, 3 and 7 still had their macros 6 to 7 ps
after their drivers at FF, since their tile gates stand one tree level
deeper than the others', and the build held 1,004 hold buffers, four over
the limit. Trial 027i puts a second buffer on the registers of a tile more
than 13 ps under the window, tiles 2 and 7 here, which brought the hold
buffers to 865 (357 at the SRAM inputs) and widened the skew at SS from
58.2 to 66.9 ps. The clock check's offset of tiles 2 and 3 stays near
-7 ps at FF, since their earliest drivers are the clear and drain address
registers outside the tile's branch. These settings are those of the
release, whose layouts are run 028's.

5 Sign-off of the first cut
===========================

The whole sign-off command ran on trial 027e's layout of the ram32 build
(``signoff/frg_slice_ram32.toml``), to find what the new configuration
fails before the release run. Every check that ran passed, among them the drop and the power (logic 18.77 mW, the 16 macros' own power 20.18 mW), and the run was stopped during its gate-level runs and mutants, once the clock step had changed, so it gave no verdict.

The ram64 build's layout of trial 027f, with release 3.1's tree step,
passed every check of the command but ``record`` (28 passed), whose two
failing figures had moved with the new layout (``excepted_endpoints`` 9,456
against 9,452, ``wire_length_um`` 350,370 against 341,970), with setup
+70.8 ps and hold +5.1 ps, 57.82 mW and a logic power of 18.71 mW. It then
failed the own hold-buffer limit with 1,226.
