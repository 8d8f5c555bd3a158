.. ===========================================================================
.. 005-ir-drop.rst
.. Static drop on VSS at the south tile row
.. ===========================================================================

==========================================
Run 005: drop on VSS at the south tile row
==========================================

With the buffers renamed (commit 953e138), the whole sign-off command ran
through every check and failed one, the static drop on VSS.

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.4973 % (at most 3), 24.5 mV at g_tile[6].u_tile.u_sram.u_macro (157.53, 22.944)
            note: static, with ideal supplies: VDD at the 18 points of power.sources; VSS at the 10 points

The worst point is the middle of a south-row macro. VDD pads sit at
y = 25 um, right over that row, but the nearest VSS pads sit at y = 50 um,
27 um north of the macros' centres. The SRAMs draw 2.5 mW each on a 16.72
x 42 um footprint, and the current climbs the grid and runs north on M9
straps of 1.6 um at a 10.8 um pitch for each rail.

The kit allows at most 2 um on M8 (a first try at 3.2 um stopped with
PDN-0107). The tile bands therefore take 2 um straps on M8 and M9 at half
the pitch, 5.4 um, which gives each rail 2.5 times the top-mesh
conductance over the tiles. The feed points were regenerated from the new
straps: 27 on VDD and 12 on VSS.

The table below compares the two runs.

=========== ================ ================
Rail        Before           After (run 006)
=========== ================ ================
VDD         passed           0.80%, 5.6 mV
VSS         3.50%, 24.5 mV   1.82%, 12.8 mV
=========== ================ ================

Setup and hold moved by less than 4 ps, since the signal routing kept to
M1 to M7.
