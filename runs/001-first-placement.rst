.. ===========================================================================
.. 001-first-placement.rst
.. First synthesis and placement at L = 2
.. ===========================================================================

================================================
Run 001: first synthesis and placement, L = 2
================================================

The first full-size netlist, at the planned two lanes, was synthesized and
placed through global placement on the designed floorplan, with scan flops
swapped in, 16 chains stitched by placement, clock gates, 5% derates and
30 ps of setup uncertainty.

Synthesis gave 57,589 cells, of which 12,569 are registers, 100 clock gates
and 8 SRAMs, for 8,771 um2 of cells without the SRAMs. The core came out at
206.17 x 138.24 um, 53.7% full at the start and 55.1% after placement, with
6.7% of cells SLVT. The state-file fence is 42.6 x 42.7 um, 6.4% of the core.

The worst functional paths at SS after placement are listed below.

========================================================== ========
Path                                                       Slack ps
========================================================== ========
``g_lane[1].u_lane.step0_q[7]`` to ``sum1_q[18]`` (stage 1) +10.4
``u_geometry.ratio_part_q[1][41]``                          +19.4
``u_geometry.product_high_q[2][34]``                        +21.1
register crossing, 825 of 970 ps                            +145
========================================================== ========

A trial global route used 17.4% of the routing resources with no overflow
left, the tightest spot at 78%, at (140, 102) um.

The geometry unit came out at 19,178 cells against 5,000 estimated, so the
slice as a whole is 15% over the planned 50,000 cells at L = 2. Run 002
takes the lane count from this.
