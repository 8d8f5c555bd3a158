.. ===========================================================================
.. 002-lane-count.rst
.. Placement at L = 1 and the lane count
.. ===========================================================================

==========================================
Run 002: placement at L = 1
==========================================

Run 001 placed 57,589 cells at L = 2, against a plan of about 50,000. One
lane is about 6,000 cells and the state file's second lane ports a few
hundred more, so the same RTL was synthesized and placed at L = 1.

The placed cells by unit are listed below (``make place-report``).

=============== ====== ====== ========
Unit            Cells  Flops  Area um2
=============== ====== ====== ========
u_geometry      19,292 3,988  3,188.8
g_tile (8)      8,348  1,848  1,322.5
g_lane[0]       5,979  671    937.3
u_state_file    5,591  1,544  993.5
u_facet_table   2,320  2,320  837.7
u_drain         2,153  572    365.8
u_vis_in        2,097  541    344.0
u_ctrl          618    139    94.5
other           6,896  81     731.5
Total           53,294        8,816
=============== ====== ====== ========

The table below compares the two lane counts at global placement.

======= ============ ========= ========== =====================
L       Placed cells WNS (ps)  TNS (ps)   Cycles per visibility
======= ============ ========= ========== =====================
2       about 57,600 0         0          4
1       53,294       -14.1     -18.1      8
======= ============ ========= ========== =====================

L = 1 is nearest to the planned 50,000 cells and is kept. The worst path
is a CORDIC iteration in the geometry unit
(``u_cordic.g_iteration[7].x_q[8]`` to ``g_iteration[8].y_q[19]``), 14 ps
short at placement, within the 50 ps allowed at this stage. The bench's
workload run measures 8.0 cycles per visibility at L = 1, so the
specification's product of cycles and lanes stays at 8.
