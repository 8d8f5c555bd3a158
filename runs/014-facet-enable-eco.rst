.. ===========================================================================
.. 014-facet-enable-eco.rst
.. Facet enable register as a functional ECO on release 2.1
.. ===========================================================================

=======================================
Run 014: facet enable ECO (release 2.2)
=======================================

Release 2.2 adds the ENABLE register of specification section 9.5 to release
2.1 without a new synthesis or layout. The RTL, model, bench and case changes
are the patches in ``eco/``, which ``make eco-source`` applies to a copy of
the sources under ``build/eco/src``. The synthesis of that copy is only the
reference of the equivalence check. ``eco/facet_enable.tcl`` changes release
2.1's routed database (run 012, commit d3bfcc4) at named points, and
``signoff/frg_slice_eco.toml`` signs the result off with the same limits, a
frozen table on release 2.1's DEF and goals of its own. Runs 014a to 014c
were trials of the stage, and run 014 (commit 75ac957) is the layout of
release 2.2.

1 The change
============

The patched synthesis has 45,781 cells against release 2.1's 45,581, and
copying the fan-in of every register whose next state changes would have
brought in the facet table's read select, the DROPS counters and the tiles'
load selects. The ECO instead adds 58 cells at points that it finds from
register names, because the gates and nets between registers carry
generated names.

=========================== ======================================================
Point                       Cells added
=========================== ======================================================
ENABLE register             eight scan flops named as synthesis names them, their
                            clock gate, and a NAND per bit for the reset value
Decode of word 0x014        serve, address and write terms (7 cells); the gate
                            enable is an accepted write or reset (AO21)
Read data                   a NOR and an OR per bit ahead of ``rdata_q[7:0]``,
                            since the old read word is zero at 0x014
Error                       an OA21 ahead of ``error_q`` clears the unmapped error
                            for a read or an allowed write of ENABLE
Lanes                       per lane, the enable bit of the stage-2 facet (two
                            inverters, two AO22, an AOI22) and an AND ahead of
                            ``upd_valid_q`` and ``drop_valid_q``
=========================== ======================================================

``write_allowed`` is held in no register, so the stage takes the one net that
the control unit drives into the cone of ``error_q``. The reset comes from
the reset synchronizer's output. The eight flops join scan chain 0 after
``rdata_q[0]``, which keeps the chain's polarity. Fillers in a window around
each group give way, every start cell is locked, and the legalizer puts the
new cells on the freed sites. Fillers that no new cell took are put back.
The stage's log shows what this record first left out: the legalizer moved
12 of the 58 new cells by up to 12 rows from the points where the stage put
them, one of them (the AND ahead of lane 0's ``upd_valid_q``) by 28.4 um.
The change is routed and extracted before repair, so that the repair judges
every path on the layout's own wires.

2 Runs
======

Run 014a repaired on global-route estimates. Its hold at FF read 1.3 ps
there, and the repair put 48 hold buffers on paths that the ECO had not
touched (visibility-input entries, geometry seeds, the drain), because
untouched paths read worse on those estimates than on their extracted
wires. It added 108 cells. That trial sets the cell goal at twice its count,
216, under 1% of release 2.1's 50,995 placed cells (510).

Run 014b routed and extracted first and then found six ends under the 6 ps
margin, the ENABLE flops' data pins, at +2.4 to +5.9 ps at FF. The repair
still added 63 buffers, since it pads ends that already meet the margin.
With the repair told to pad only the ends that miss the margin (run 014c,
the option is set in the tools' make include and quoted in their log
excerpts of run 014) it added one buffer, 59 cells in all.

Run 014c signed off (SIGNOFF PASS, 29 checks), but its clock gate hung on the
clock leaf of ``rdata_q[0]``. Its flops were clocked after every other sink,
the skew rose from 30.1 to 64.5 ps, and the new scan hop from ``rdata_q[0]``
to ``enable_q[0]`` became the worst hold end at FF.

::

    clk    slow     11586     252.3     323.3     269.7     271.4     283.1  pass
    clk slow insertion: shortest 252.3 ps at u_vis_in.scan_pointer_q[0]$_DFFE_PP_/CLK,
      longest 323.3 ps at u_facet_table.enable_q[3]$_SDFF_PP1_/CLK
    slack | hold/func/FF | 0.008455 ns, u_facet_table.rdata_q[0]$_DFFE_PP_/QN to
      u_facet_table.enable_q[0]$_SDFF_PP1_/SI

In run 014 the gate takes the net above the leaf buffer and stands in its
place, so its flops are clocked with the leaves. No hold end is under the
margin and the repair adds nothing, so 58 cells are added.

3 Result
========

The whole sign-off of the ECO configuration with ``--record`` gave
``SIGNOFF PASS frg_slice_eco-workload: 29 passed``. The second workload
(``-D workload=workload_half``, facets 4 to 7 disabled) passed its bench,
power and drop checks. The frozen check kept ports, pins, pin order,
outline, placement and the clock tree, with the eight flops and the gate
listed as its exceptions. ``runs/reports/eco`` holds the stage's report, the
sign-off lines and the own scripts' reports.

The table below compares run 014 with run 012, release 2.1's layout. Setup
and hold are the sign-off command's, over both modes. The worst paths through
the new cells are the stage's own extraction.

=============================== ============================== ==============================
Figure                          Run 012 (release 2.1)          Run 014 (release 2.2)
=============================== ============================== ==============================
Cells added, removed, resized,  n/a                            58, 0, 0, 0 (goals: 216, 0,
moved                                                          0)
Nets rerouted                   n/a                            111
Frozen items                    n/a                            ports, pins, pin order,
                                                               outline, placement, clock
                                                               tree: 0 changes
Placed cells, taps aside        50,995                         51,053
Registers                       11,649                         11,657
Setup at SS                     +57.5 ps                       +57.4 ps (geometry unit)
Hold at SS and FF               +26.8 ps, +8.8 ps              +26.8 ps, +8.8 ps
Shift setup at SS               +5.01 ns                       +5.01 ns
Through the new cells, setup    n/a                            +44.6 ps (APB address to
at SS                                                          ``rdata_q``, maximum delay),
                                                               +238.1 ps on ``clk``
Through the new cells, hold at  n/a                            +61.8 ps, +26.9 ps (reset to
SS and FF                                                      ``enable_q``)
Insertion at SS                 251.7 to 284.2 ps              252.0 to 285.6 ps
Insertion at FF                 152.7 to 177.6 ps              152.7 to 177.6 ps
Skew at SS and FF               30.1 ps, 22.8 ps               30.9 ps, 22.8 ps
Utilization, routed             55.8%                          55.8%
Drop, VDD and VSS               1.62%, 1.75%                   1.62%, 1.75%
Power, every facet enabled      59.9 mW (SRAMs 39.1)           59.87 mW (SRAMs 39.13)
Power, facets 4 to 7 disabled   n/a                            49.05 mW (SRAMs 30.37), drop
                                                               1.40% and 1.71%
SLVT share                      7.4%                           7.4%
Hold buffers                    2,072                          2,072 (none added)
LEF                             n/a                            equal to release 2.1's
=============================== ============================== ==============================

The power check adds the limits' 2.5 mW to every macro whatever it does, so
the macros' own figures are given below (``runs/reports/eco/power_by_macro.txt``).
A disabled tile's clock gate stays off, and its macro keeps only its 0.13 mW
of leakage. The macros' own power falls from 19.13 to 10.37 mW and the
slice's from 59.87 to 49.05 mW. All SRAM figures rest on the macro's
typical-only Liberty view and are estimates.

::

    Macro                              all enabled  4 to 7 off  allowance
    g_tile[0].u_tile.u_sram.u_macro          1.819       1.819        2.5
    g_tile[4].u_tile.u_sram.u_macro          2.269       0.129        2.5
    g_tile[7].u_tile.u_sram.u_macro          2.271       0.129        2.5
    Macros, own power                       19.126      10.372       20.0

The own scripts passed on the layout: clock check (insertion and skew
above), state-file ports at SS and FF (worst setup +102.5 ps, hold +14.5 ps
against +14.4 ps in release 2.1), scan flush of all 16 chains (11,657 flops), SLVT share,
outline (53.5% at start, 55.8% routed), views with ``make views-check`` and
``make check-lef``, the LEF equal to release 2.1's, hold-buffer and unit
counts, the four-state reset check and the unit test on the patched RTL.
The nine hand mutants of ``make eco-patch-mutants`` were all caught.

4 Visibility-input setup slack
==============================

The worst setup slack from the visibility inputs at SS fell from +160.2 ps
(run 010) to +100.7 ps (run 012) and is the same in run 014. The worst path
is the same in both runs, ``s_axis_vis_tuser`` through the input buffer and
the write-pointer and full logic to ``u_vis_in.tready_q``, a flop without a
clock gate. Run 012 replaced the FIFO's hold multiplexers by clock gates, so
the input buffer now drives the six ``entry_header_q`` flops directly. The
clock tree stage's hold repair restored their hold delay with three buffers
on the pin's stem, ahead of the input buffer, where every path from the pin
passes them. Run 010 had one there and one on the branch to the entries.
These buffers are needed (without them the header flops miss hold at FF by
about 16 ps), but their place on the stem costs the setup path 42.4 ps. The
ungated input flops are also clocked 15.0 ps before the mean register
arrival, against 2.5 ps in run 010, which costs 10.2 ps, and the input
buffer's larger load and the logic cost 7.1 ps. Derate and uncertainty are
the same in both runs.

============================================ ========== ==========
Part of the worst path at SS, ps             Run 010    Run 012
============================================ ========== ==========
Reference register clock, late               289.97     267.94
Hold buffers on the ``tuser`` stem           29.88 (1)  72.24 (3)
Input buffer                                 34.01      37.76
Logic, wires and port pin                    286.23     289.61
Capture clock at ``tready_q``, early         245.52     213.32
Slack                                        160.15     100.67
============================================ ========== ==========

The slack stays inside the 400 ps budget with room, and no change was made.
The repair's choice of the stem over the branch was not traced.

5 What was not done
===================

- The equivalence checker of CI was not run on the ECO's netlist. Its
  equivalence rests on the sign-off command's ``equiv`` check against the
  patched synthesis (11,665 registers proved) and its ``rtl`` check against
  the patched RTL, which leaves 218 of 35,744 compare points, among them the
  read data registers, to 20,000 random cycles.
- The ENABLE cases run at L = 2 only.
- The bench sweeps ``presetn`` across an access for RATIO alone, so
  ``presetn`` during an ENABLE write rests on the shared crossing.
- The SATS counter of a disabled facet is shown holding a value, not at its
  limit, which takes about 450,000 cycles more.
