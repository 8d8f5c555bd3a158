.. ===========================================================================
.. 028-signoff.rst
.. Sign-off of both builds of release 4.0
.. ===========================================================================

=============================================
Run 028: sign-off of both builds (release 4.0)
=============================================

Run 028 laid out both builds from the sources with CLEAR, at the settings
that run 027 ended on, and signed off each with the whole sign-off command
and ``--record``, which wrote their figures to ``runs/signoff.csv``. The
layout and sign-off inputs are those of commit 27fd82a; the ram32 build's
layout is trial 027i's, byte for byte, and the ram64 build's differs from
trial 027h's only in the names of the tree stage's added buffers, with the
same figures. Run 022, the sign-off of release 3.1, is the baseline of both
builds. Every figure below is of the routed and extracted layout, and
power, drop and every figure of an SRAM path rest on the SRAMs'
typical-only models and are estimates.

1 Verdicts
==========

Both configurations gave ``SIGNOFF PASS``, with the record written::

    SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frg_slice_ram32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts (clock check, state-file report, scan flush and chain trace,
SLVT share, outline, floorplan, LEF and LEF against release 2.2, views
check, hold-buffer report, repair-buffer report, spare report and its
faulty copy, unit count, the final netlist's equivalence proof with its
register map and its faulty copy, power by part) passed on both builds.
The final netlists were proven equivalent to the RTL::

    final: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    PASS  register map: 11658 RTL register bits in 466 registers, each with one netlist flop of its name;
          128 spare flops left out, their clock on their group's tie net          (ram64; 156 in ram32)

2 Before and after
==================

The table below compares both builds with run 022.

============================== ================= ================= =================
Figure                         Run 022 (3.1)     ram64 (run 028)   ram32 (run 028)
============================== ================= ================= =================
Setup, func SS                 +70.1 ps          +66.5 ps          +66.6 ps
Hold, worst of SS and FF       +4.4 ps (FF)      +5.7 ps (FF)      +5.3 ps (FF)
Shift setup, SS                +5.07 ns          +5.11 ns          +5.08 ns
Insertion at SS                242.7-308.3 ps    242.1-309.1 ps    264.3-336.1 ps
Skew at SS / FF                60.1 / 34.2 ps    61.3 / 36.8 ps    66.9 / 41.7 ps
SRAM offset at FF              -0.7 to +13.0 ps  +0.1 to +9.3 ps   -7.2 to +10.6 ps
Hold buffers                   836               726               865
of them at SRAM inputs         320               123               357
SLVT share                     10.1%             8.9%              9.2%
Start utilization              53.3%             53.4%             53.7%
Placed cells                   48,728            48,817            49,604
Cell area                      8,686 um2         8,704 um2         8,770 um2
Wire length                    341,972 um        353,348 um        358,015 um
Power, workload                57.71 mW          57.86 mW          78.96 mW
Macros with allowances         39.11 mW          39.10 mW          60.18 mW
Logic power (limit 19.0)       18.60 mW          18.75 mW          18.78 mW
Power, facets 4 to 7 off       47.99 mW          48.15 mW          69.22 mW
VDD / VSS drop                 1.71 / 1.80%      1.28 / 1.62%      1.08 / 1.39%
Largest distance to a spare    16.7 um           16.7 um           14.7 um
============================== ================= ================= =================

The ram64 build keeps release 3.1's figures within a few ps and 0.15 mW.
Its tree stage put six tiles' registers one buffer later and one tile's
macro one buffer later, which took the SRAM hold buffers from 320 to 123
and left the skew near release 3.1's. Its drop fell, since the tree's
buffers moved from the mouth of a tile channel (VSS 1.80% at run 022) to
lane 1's branch.

The ram32 build meets every target of release 3.1 with its sixteen
macros. Its worst hold path at FF is a data input of tile 4's I macro
(+5.3 ps), and its logic power is 0.03 mW above the ram64 build's, the
wrapper gates and the second buffer of two tiles' registers against fewer
SRAM hold buffers. The macros' own power is 20.18 mW, not the 24 mW that
the plan estimated, since each gate opens only in a tile's access cycles.
Although its current is 36% above the ram64 build's, its drop is lower on
both rails, since the denser M5 to M7 straps over the tile rows also serve
the lanes' branches at their edge, where both builds' worst points now
are.

3 Drop of the two builds
========================

The table below gives each build's current per rail (power over 0.7 V)
and drop, and the share of the 3% left to the chip's grid at that current.

================== ======= ========== ======= ======= ========== ==========
Build              Power   Current    VDD     VSS     Left, VDD  Left, VSS
================== ======= ========== ======= ======= ========== ==========
Release 3.1        57.71   82.4 mA    1.71%   1.80%   1.29%      1.20%
ram64, run 028     57.86   82.7 mA    1.28%   1.62%   1.72%      1.38%
ram32, run 028     78.96   112.8 mA   1.08%   1.39%   1.92%      1.61%
================== ======= ========== ======= ======= ========== ==========

The sign-off lines::

    ram64  drop/VDD  1.2797 % (at most 3), 8.96 mV at clkbuf_3_3__f_g_lane_1__u_lane__00667_ (130.41, 44.55)
    ram64  drop/VSS  1.6231 % (at most 3), 11.4 mV at clkbuf_leaf_22_g_lane_1__u_lane__00667_ (130.464, 44.28)
    ram32  drop/VDD  1.079 % (at most 3), 7.55 mV at clkbuf_0_g_lane_1__u_lane__00667_ (133.272, 44.55)
    ram32  drop/VSS  1.3876 % (at most 3), 9.71 mV at clkbuf_leaf_5_clock_trunk_2 (133.434, 24.3)

With facets 4 to 7 disabled the ram64 build draws 48.15 mW (VDD 1.22%, VSS
1.44%) and the ram32 build 69.22 mW (VDD 0.92%, VSS 1.05%), logic 17.79 mW
in both.

4 Not run
=========

Releases before 4.0 were not rebuilt from their commits. The ram32 build's
unit tests of the control unit, tile and pause were not run, since they read
the 64-bit macro's array; its wrapper has its own unit test.
