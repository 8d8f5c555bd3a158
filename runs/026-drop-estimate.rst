.. ===========================================================================
.. 026-drop-estimate.rst
.. Drop of the ram32 build, estimated on release 3.1
.. ===========================================================================

=================================================
Run 026: drop estimate of the ram32 build
=================================================

The ram32 build holds each tile in two ``fakeram7_256x32`` macros, so the
tile rows carry sixteen SRAM allowances of 2.5 mW where the present build
carries eight. Before any layout of that build, its static drop was
estimated with the sign-off command's drop check on release 3.1's routed
database, run 022's layout as rebuilt in run 025.

1 Method
========

The scratch configuration ``runs/estimates/ram32_drop.toml`` holds the
limits of the slice but for the SRAM allowance, and runs only the power
and drop checks. Each ``fakeram_256x64`` stands for a tile's two
``fakeram7_256x32`` with an allowance of 5.6 mW, two allowances of 2.5 mW
and 0.6 mW for the second macro's own power. That 0.6 mW brings the eight
macros' own 19.1 mW of run 022 to about 24 mW, the estimate of the
wrapper's gated clock (architecture section 15.4), so the tile rows carry
about 64 mW against 39 mW in release 3.1. The grid is release 3.1's,
without the denser straps of the ram32 build.

It ran from a checkout of release 3.1's commit (6509cbf) with that
release's routed database in its build folder::

    signoff run runs/estimates/ram32_drop.toml --only power,ir -j 4

2 Result
========

The table below compares the estimate with run 022's sign-off of release
3.1 on the same layout.

===================== ============== ============================
Figure                Run 022        Estimate (run 026)
===================== ============== ============================
Power                 57.71 mW       82.51 mW
Macros and allowances 39.1 mW        63.91 mW
VDD drop              1.71%          1.85%, at a lane 0 leaf
                                     buffer (131.0, 91.5)
VSS drop              1.80%          2.16%, at tile 6's macro
                                     (157.5, 22.9)
===================== ============== ============================

The check's own lines::

    PASS  power        4 of 4 items passed, 608 s
    PASS  ir           2 of 2 items passed, 872 s
    drop/VDD  1.8513 % (at most 3), 13 mV at clkbuf_leaf_20_g_lane_0__u_lane__00667_ (131.004, 91.53)
    drop/VSS  2.1616 % (at most 3), 15.1 mV at g_tile[6].u_tile.u_sram.u_macro (157.53, 22.944)
    SIGNOFF PARTIAL frg_slice_ram32_drop (not signed off): 2 passed

The total rises by 43%, and the VSS drop by 20%, since most of the new
current is drawn in the tile rows, where the worst point already was. The
estimate stays under the 3% limit with release 3.1's grid. The ram32
build still strengthens M5 to M7 over the tile rows, since each 8.36 um
macro would otherwise be crossed by only one M5 strap of a net in some
places (run 027), and its own drop is judged at its sign-off.

3 Not covered
=============

The estimate keeps release 3.1's macros, whose M4 stripes are twice as
wide as one ``fakeram7_256x32``'s and whose current enters at one place a
tile. The allowance is the limits' figure and the macros' own power rests
on a typical-only Liberty, so the estimate is an estimate of an estimate.
