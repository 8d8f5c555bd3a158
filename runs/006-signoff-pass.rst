.. ===========================================================================
.. 006-signoff-pass.rst
.. Whole sign-off run that passed
.. ===========================================================================

==========================================
Run 006: whole sign-off, SIGNOFF PASS
==========================================

The whole sign-off command ran on the routed and ECO-checked layout of
commit 7982116 (15 minutes with 12 cores) and passed every check that
applies. Its closing lines are below.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 396 of 35553 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below, with the worst path of each slack item.

============================ ================ ==================================================
Figure                       Value            Where
============================ ================ ==================================================
Setup, func, SS              +45.3 ps         ``u_geometry.header_q`` to ``product_low_q`` (matrix)
Setup, func, FF              +278.2 ps        ``m_axis_tile_tready`` to ``u_drain.queue_count_q``
Hold, func and shift, FF     +8.2 ps          CORDIC scan path ``tag_q`` to ``z_q`` SI
Hold, func and shift, SS     +19.3 ps         ``u_geometry.seed_s2`` to ``u_ctrl.phase_q`` SI
Setup, shift, SS             +5,022.8 ps
Clock latency, skew          252.8 ps, 19.8 ps sign-off's mean arrival and skew at SS
Clock slew at TT             29.1 ps          limit 60 ps
IR drop, VSS and VDD         1.82%, 0.80%     tile 5 macro, south row
Power, workload              44.1 mW          30.1 mW of it the SRAMs (2.5 mW each, estimate)
Placed cells                 58,813           50,343 synthesized
Utilization                  57.7%            core 198.45 x 131.76 um
Router violations, DRC       0, 0             49,372 markers in rules that stock blocks break
Coverage                     99.7% lines,     
                             97.0% branches
Mutants                      27 of 30,        
                             19 of 20 control
============================ ================ ==================================================

The own scripts ran on the same layout. The clock check measured insertion
delays of 262.5 to 304.4 ps at SS and 156.9 to 181.9 ps at FF, with 39.4
and 23.2 ps of skew, the SRAM clock pins included
(``runs/reports/clock_check.txt``). The state-file port
report is ``runs/reports/state_file_ports.txt``.

The SRAM has a typical-only Liberty view, so every figure that rests on it
(the SRAM paths' slack, power and drop) is an estimate.

``make signoff`` was then run from a clean checkout of commit 159f32a, in
19 minutes with 12 cores. It rebuilt every stage from synthesis to the ECO
stage's GDS in 87 s, regenerated the same feed points, and gave SIGNOFF
PASS with the same figures and the record check passing against
``runs/signoff.csv``. All eleven steps of the script passed, the own checks
included (clock check, state-file ports, scan flush through 16 chains, SLVT
share, outline, floorplan and the four-state reset check).
