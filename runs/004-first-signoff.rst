.. ===========================================================================
.. 004-first-signoff.rst
.. First whole sign-off run
.. ===========================================================================

==========================================
Run 004: first whole sign-off
==========================================

The whole sign-off command ran on the routed layout of run 003, before the
clock buffers were renamed (commit 56c1fce, ten minutes with 10 cores). It
ended in SIGNOFF FAIL with 20 checks passed. The report's lines are below.

::

    ERROR rtl          yosys exited with 1: final.v:83570: ERROR: Cannot add cell
                       `\clock_sram_0' because a signal with the same name was already created
    FAIL  parasitics   396 of 62868 loaded nets have no or partial parasitics:
                       clock_sram_0, clock_sram_1, clock_sram_2, ...
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for frg_slice

Every netlist check (rtl, equiv, structure, crossings, gatesim, power and
ir) stopped on the same fault. The clock-tree script gave each trunk and
SRAM leaf buffer the name of the net it drives, which the netlist reader
refuses. The buffers are now named ``clock_trunk_buffer_N`` and
``clock_sram_buffer_N`` (commit a123470), and the layout was rebuilt from
the clock tree on.

The timing figures of this run were setup +41.6 ps and hold +5.3 ps, over
every mode and corner, with 48,086 timed endpoints and 20 exceptions.
