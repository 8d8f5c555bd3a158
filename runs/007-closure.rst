.. ===========================================================================
.. 007-closure.rst
.. Frozen outline, review fixes and a new whole sign-off
.. ===========================================================================

===================================================
Run 007: frozen outline, review fixes, SIGNOFF PASS
===================================================

Run 007 is the whole sign-off (``make signoff``, 12 cores) of commit
4236042, with the clock check of commit 59c455d. It took 15 minutes and gave
SIGNOFF PASS with all fifteen steps passing. The command ran with
``--record``, since the changes below move the recorded figures, and
``runs/signoff.csv`` holds its figures.

::

    PASS  rtl          7 of 7 items passed, 402 s
            note: not a full proof: 350 of 35561 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 148 s
    PASS  ir           2 of 2 items passed, 670 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    15 passed, 0 failed

1 What changed from run 006
===========================

- The outline is frozen at run 006's die, 202.77 x 136.08 um, in the flow's
  settings. The die-area goal passes at 27,593 um2.
- Array reads past the end of the drain queue and the facet table's
  coefficient words now select among real entries only, and a read that ends
  with an error returns zero. The equivalence proof no longer treats an
  unknown value of the RTL as don't-care.
- Register bits that nothing read are gone from the RTL (the geometry's low
  ratio-product bits, the CORDIC's last residuals, the APB side's byte offset
  and data bits 31:24). Every RTL register bit has one netlist flop of its
  name, 11,596 in all.
- The tiles' forwarding compare and select, and the odd re-seed strobe, are
  built only at L = 4, the one lane count that uses them.
- Scan chains walk each clock branch before the next, and the SRAM clock
  leaf buffers take the largest tree buffer (section 3).
- The M8 and M9 straps over the tile rows are 1.7 um wide, not 2 um.
- The ECO stage repairs hold to a 6 ps margin at both corners. In run 007 it
  found hold at FF already at 6.6 ps and changed nothing.

2 What failed on the way
========================

The router's violation report of run 006 listed 66 spacing violations on
M8, each between a VDD and a VSS strap of the tile bands. Straps of 1 um or
wider need 1 um of spacing along their length, and the 2 um straps at 5.4 um
a pair stood 0.7 um apart. The run 006 record gave the router's count as 0,
which was wrong; the sign-off command's routing and DRC checks passed on
that layout. With 1.7 um straps the router reports none, and the route
stage now stops on any violation.

A first whole run of this closure, on commit a6b10ec, failed two checks of
the command.

::

    FAIL  rtl          5 of 6 items passed
            note: 216 registers of the RTL have no partner: u_geometry.product_low_q[106], ...
            note: 216 registers of the final netlist have no partner: u_geometry.product_high_q[0][0], ...
    FAIL  record       19 of 21 items passed

The command names the flops of an unpacked array by flat bit index, while
synthesis keeps the array index, so the 216 flops of the geometry's
products found no partner and the 50 row-sum flops that they feed failed.
The products are now packed vectors, whose flops take the same names in
both. The record check failed on the synthesized cells and cell area, which
the RTL changes moved by more than 2%. The second run recorded them.

3 Hold buffers by class
=======================

``make hold-report`` follows every hold buffer of the final layout to the
pins it drives. The table below gives run 006, a trial pair built from one
snapshot that differs only in the chain order, and run 007.

================= ======== =============== =============== ========
Class             Run 006  Old chain order New chain order Run 007
================= ======== =============== =============== ========
SRAM inputs       1,313    1,606           1,716           1,120
Scan shift paths  3,020    3,405           374             392
Crossings         13       4               17              3
Functional        501      386             440             425
Total             4,847    5,401           2,547           1,940
================= ======== =============== =============== ========

The 1,940 buffers of run 007 are 3.6% of the placed cells, taps aside,
against 8.2% at run 006.

Two classes came from choices of the flow.

- Scan shift paths. The old order cut each domain into bands by location,
  so 2,468 links joined flops of different gated branches and crossed the
  skew between them (one read before repair: 35 ps of skew against 30 ps of
  data). The chains now walk a branch to its end before the next, with 99
  changes of branch on ``clk``, the fewest possible. Links between branches
  of one unit fell from 2,468 to 48, links between units from 584 to 7, and
  the shift paths' buffers from 3,405 to 374. About 300 remain on links inside one branch, where leaves differ by up
  to 31 ps at FF.
- SRAM inputs. Each macro's clock leaf buffer was the smallest tree buffer,
  which clocked the macro about 35 ps after the registers that drive it at
  FF. With the largest tree buffer the class fell from 1,716 to 1,120
  buffers, about 140 a macro, or two on each of its 74 inputs on average.

Of the functional class, 391 buffers sit on paths from the visibility
inputs. The port budget counts the input's minimum delay from the mean
clock arrival, and the input flops at the west edge are clocked up to
30 ps after it. This class is left as it is: only an earlier clock at those
flops would remove it. The buffers by unit are in
``runs/reports/hold_buffers.txt``.

4 Figures before and after
==========================

The main figures of the two runs are compared below. Slack is the sign-off
command's, insertion delay and skew are those of the project's clock check
at every sink, SRAM clock pins included.

============================== ================== ==================
Figure                         Run 006            Run 007
============================== ================== ==================
Setup, func, SS                +45.3 ps           +47.5 ps
Hold, both modes, SS           +19.3 ps           +19.9 ps
Hold, both modes, FF           +8.2 ps            +8.1 ps
Setup, shift, SS               +5,022.8 ps        +5,050.4 ps
Synthesized cells              50,343             48,955
Placed cells, taps aside       58,813             54,409
Hold buffers                   4,847              1,940
Insertion delay, clk, SS       262.5 to 304.4 ps  258.9 to 281.2 ps
Insertion delay, clk, FF       156.9 to 181.9 ps  159.5 to 176.9 ps
Skew, clk, SS and FF           39.4, 23.2 ps      20.8, 15.5 ps
IR drop, VDD and VSS           0.80%, 1.82%       0.91%, 2.11%
Power at the workload          44.1 mW            43.8 mW
SLVT share                     6.7%               6.8%
Utilization, start and final   54.5%, 57.7%       54.0%, 56.3%
============================== ================== ==================

Run 006's clock check mixed late and midpoint arrivals in its skew column,
so its skew figures are those it printed. The drop on VSS rose with the
narrower straps and stays 0.9 points under the limit. The SRAM has a
typical-only Liberty view, so the SRAM paths' slack, the power and the drop
are estimates.

The placed cells by unit are given below (``make unit-cells``).

============================== ========
Unit                           Cells
============================== ========
Input                          2,094
Geometry                       18,872
Control                        605
Lane                           5,959
State file                     5,588
Tiles (8)                      7,631
Drain                          2,152
APB, facet table, top level    5,694
Hold buffers                   1,940
Clock tree                     448
Port and repair buffers        3,046
Scan enable buffers            380
Taps                           3,334
Total                          57,743
============================== ========

``007-density.png`` is the placement density of the same layout, cell area
over row area in 2.7 um bins.

5 Own checks
============

Every own step of ``make signoff`` passed: the clock check
(``runs/reports/clock_check.txt``), the state-file region and port report
(``runs/reports/state_file_ports.txt``; the region is 42.4 x 42.7 um, 6.9%
of the core), the scan flush through 16 chains of 11,596 flops, the SLVT
share, the outline, the floorplan check, the LEF check, the views check
(worst difference 3.3 ps, ``runs/reports/views_check.txt``), the hold-buffer
report, the unit count and the four-state reset check.

The register-transfer check's random part covers 350 of 35,561 compare
points: the geometry unit's products (192), row sums (37) and ratio parts
(120), and one bit of the facet table's held read data. The 64 random runs
of 20,000 cycles found no difference.
