.. ===========================================================================
.. 003-first-route.rst
.. First clock tree, routing and GDS at L = 1
.. ===========================================================================

==========================================
Run 003: clock tree, routing and GDS
==========================================

The L = 1 netlist was taken from global placement through the clock tree,
global and detailed routing, fill and GDS, with 8 threads, in about two
minutes in all (commit a123470 for the final form of the clock scripts).

The clock tree is a fixed trunk of three BUFx16f buffers from the southwest
``clk`` pin to the core centre, routed on M6 and M7 at double width and
spacing, and a tree balanced below it. Each SRAM clock pin has its own leaf
buffer. Three ideas were tried and dropped on the way, listed below.

================================================ ===========================================
Tried                                            Outcome
================================================ ===========================================
tree built net by net on each gated branch       gated branches 136 to 464 ps, 190 ps skew
five trunk buffers at 50 um                      143 ps in the trunk, against 92 ps for three
SRAM clock pins on the nearest shared leaf       34 ps of wire and 91 ps of slew at the pins
================================================ ===========================================

The figures by stage are given below, at SS and FF in the functional mode.

====================== ============ ============== ============= ==================================
Stage                  Cells        Setup WNS (ps) Hold WNS (ps) Other
====================== ============ ============== ============= ==================================
clock tree, repaired                +28.7 / +231.4 +20.5 / +10.0 3,455 hold buffers
global route           58,697       +29.9 / +245.9 +25.5 / +10.0 no overflow after two passes
detailed route, fill                                             0 router violations, 0 antenna
final, extracted                    +34.4 / +254.4 +22.2 / +7.8  no slew, load or fanout miss
====================== ============ ============== ============= ==================================

The clock check on the extracted layout gave the insertion delays below.

====== ====== ================ ========= ====================
Clock  Corner Insertion (ps)   Skew (ps) SRAM clock pins (ps)
====== ====== ================ ========= ====================
clk    SS     275.4 to 325.1   47.5      308.1 to 325.1
clk    FF     168.7 to 194.2   24.5      182.6 to 194.2
pclk   SS     81.8 to 83.2     1.2
pclk   FF     45.6 to 47.0     1.3
====== ====== ================ ========= ====================

The SRAM inputs carry 825 hold buffers, at most three on any one input, and
keep +55.0 ps of hold at SS and +11.4 ps at FF.

The first sign-off subset on this layout failed hold in the shift mode
(-115 ps at SS on 1,292 endpoints), all on the ``pclk`` to ``clk``
handshake paths, because the shift SDC lacked the crossing bounds of the
functional one. The shift SDC now has them (commit 56c1fce).
