.. ===========================================================================
.. integration.rst
.. Notes for placing the slice in the imager
.. ===========================================================================

================================
Moonsnail-FRG integration notes
================================

1 Placement
===========

The imager carries 16 copies of ``frg_slice``. Each copy is placed unrotated
(R0) or mirrored about its vertical axis only if its pins are then re-timed,
because the pin sides of the slice follow its data flow. The visibility
input is on the west edge, the tile drain on the east edge, and ``clk``,
``rst_n``, ``pclk``, ``presetn``, APB and scan on the south edge near the
southwest corner.

The compute clock must arrive at the ``clk`` pin from the chip spine. The
slice's insertion delay is at most 350 ps at every sink, matched across the
16 copies.

2 Power and bumps
=================

The slice's power grid ends in horizontal M8 and vertical M9 straps. It is
fed from the chip's bump array, VDD and VSS bumps each on a 50 um grid and
offset 25 um from each other, each bump a 16 um pad over the M9 straps.

The drop analysis of the slice assumes one bump alignment. VDD pads are
centred at (25 + 50 i, 25 + 50 j) um from the slice's die origin and VSS pads
at (50 + 50 i, 50 + 50 j) um. Every copy must be placed so that the bump
grid keeps that alignment. A copy placed with another alignment needs its
own drop analysis. The static drop of the slice is budgeted at 3% per rail,
so the chip-level grid above the bumps has its own budget on top.

3 Port timing
=============

The port budgets are taken from the mean clock arrival at the slice's
registers. The budgets below are those the slice is signed off with.

==================== =========== ============ ==============================
Interface            Input delay Output delay Reason
==================== =========== ============ ==============================
``s_axis_vis_*``     400 ps      400 ps       correlator output stage adjacent
``m_axis_tile_*``    500 ps      500 ps       DMA engine across the die
``apb_*``            4.5 ns      4.5 ns       ``pclk`` at 100 MHz
every port, shift    4.5 ns      4.5 ns       shift clock at 10 ns
==================== =========== ============ ==============================

Inputs are driven by ``BUFx2_ASAP7_75t_L`` in sign-off. Outputs see 4 fF,
and 10 fF on the tile drain.

4 Resets
========

``rst_n`` and ``presetn`` are asynchronous and synchronized inside the slice.
Each must be held low for at least 40 ns. The effect of each reset alone is
given in the specification's reset section.

5 Test
======

The slice has 16 scan chains on ``scan_in`` and ``scan_out``, 15 on ``clk``
and one on ``pclk``, shifted at 10 ns with ``scan_en`` high. The SRAMs are
not in the chains, and their chip enable is held off during shift.

6 Views
=======

The hand-off views are the GDS, the LEF abstract, the sign-off netlist, the
SDC of each mode, Liberty timing views at SS and FF written one corner a
session, the SPEF of each corner, and the state-file report. Figures that
rest on the SRAM's typical-only Liberty are estimates.
