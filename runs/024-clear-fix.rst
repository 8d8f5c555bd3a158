.. ===========================================================================
.. 024-clear-fix.rst
.. Tile clear as a fix in the metal layers of release 3.1 (release 3.2)
.. ===========================================================================

=====================================================
Run 024: the tile clear as a metal-only fix (3.2)
=====================================================

Release 3.2 adds CTRL.CLEAR, a clear of the tiles on request, to release
3.1's routed layout with six of its spare cells, in the metal and via
layers alone. Trial 024a was the first build of the fix stage, whose branch
to a walled-in tap failed the rule check; run 024 is the whole sign-off of
both configurations on the stage as it now stands. Run 022, the sign-off of
release 3.1, is the baseline. Every figure below is of the routed and
extracted layout unless said otherwise. Power and every figure of an SRAM
path rest on the SRAM's typical-only model and are estimates.

1 Gates and spares
==================

The stage counts the gates from release 3.1's final netlist by query. The
nets below survived synthesis, so each term of the fix joins an existing
net and needs no decode of its own.

================== ==================================== ============================================
Point              Net or pin in release 3.1            Use
================== ==================================== ============================================
CTRL write         ``_07394_``                          request term
``write_allowed``  ``_02536_``                          request term (PAUSED and IDLE)
data bit 2         ``_04827_``                          request term
reset              ``g_tile[5].u_tile._0729_``          request register's reset
reset, inverted    ``net2061``                          term of the flag's set
``pause``          ``_02315_``                          start block
``clearing_q``,    ``net2407``                          start block
inverted
clock leaf         ``clknet_leaf_66_clock_trunk_2``     request register's clock, the leaf of
                                                        ``drain_request_q``
scan enable        ``net1370``                          request register's SE
flag's set         ``u_ctrl._1124_/C``                  input of the AO221 before ``clearing_q``'s D
start block        ``u_ctrl._0640_/A``                  the AND5 of the start block
chain successor    ``pause_q``'s SI                     request register stitched before it
================== ==================================== ============================================

One group, ``spare_west_15``, 11.1 um from ``drain_request_q``, gives all
six spares. The request is a NAND3 of the three terms and a NOR2 with the
reset into the flop's D, the flag's set a NAND2x2 of the inverted reset and
the flop's QN into the AO221's input that held the reset, and the start
block a NAND2 of the pause and ``clearing_q`` with an inverter into the
AND5's input that held the pause. The AO221 and AND5 keep their other
inputs, so ``clearing_q``'s shared load condition is untouched.

2 Trial 024a: a walled-in tap
=============================

The first build took ``u_ctrl._0618_/A``, the pin of ``net2407`` nearest to
the group, as the tap of the start block's branch. The router warned that
the pin was walled in by other wiring, and the branch that it routed to it
shorted a neighbouring wire, so the rule check of the database stage
failed the stage. The logs of that build were not kept. The stage now takes
a list of pins that the router found walled in (``CLEAR_WALLED_IN`` in
``eco/clear.mk``), and the branch takes the next nearest pin of the net,
``u_ctrl._0608_/C``. Nothing else changed.

3 The fix stage (run 024)
=========================

The stage (``make clear``) ran on release 3.1's final database of run 022,
rebuilt byte for byte. Its report is in ``runs/reports/r32/clear_stage.txt``.

Before routing, each joined path was timed at SS and FF from placement,
before and after the change. The estimate is that of the placed spares with
wire by placement.

========================= ================= ======== ========= ============
Path                      Release 3.1,      Placed   Fixed,    Fixed,
                          routed            (ps)     placed    routed
                          (ps)                       (ps)      (ps)
========================= ================= ======== ========= ============
``clearing_q`` set, SS    490.2             445.6    400.6     430.4
start block, SS           353.0             334.3    197.3     222.5
start block, FF hold      77.1              79.3     98.6      99.7
request D, SS             none              none     511.4     513.1
request D, FF hold        none              none     75.6      73.1
scan link in, FF hold     none              none     21.2      21.7
scan link out, FF hold    18.8              19.1     23.5      22.7
========================= ================= ======== ========= ============

Every joined path keeps more than the 60 ps reserve at SS, and hold at FF
is met on the new data and shift links without a buffer. The clock arrival
at SS from placement was 242.4 ps at the request flop and 241.9 ps at
``drain_request_q`` on the same leaf, so the flop is clocked directly.

The 17 cuts removed 17 shapes on the leaving pins and 21 left hanging back
to the next junction; 14 of the cuts are the used spares' pins on their
group's tie net. In the scratch session 1,039,964 shapes
were held and 16 nets routed on M2 and M3. The router left 22 rule markers
there, on the held shapes that a scratch session reads as special wires;
the database's rule check over the fix's pins and 5 um around them then
found none. The splice joined 10 branches to their nets and added 6 new
nets, and the comparison of the held layers with release 3.1's DEF found
no shape removed or added from V3 to Pad, with the components, special
nets, pins and die area unchanged.

Each spare's delay in series at SS, with the wire into it and out to its
load, is below.

===================== =============== ======== ======== ========== ========
Spare                 Cell            Wire in  Cell     Wire out   In all
===================== =============== ======== ======== ========== ========
``nand3``             NAND3x1         1.0      14.2     0.1        15.3
``nor0``              NOR2x1          0.1      17.5     0.1        17.7
``nand2x2``           NAND2x2         6.4      74.2     38.8       119.4
``nand2``             NAND2x1         6.9      19.9     0.2        27.0
``inv0``              INVx1           0.2      22.2     0.4        22.8
===================== =============== ======== ======== ========== ========

The NAND2x2 drives a branch of 103.6 um on M2 and M3 to the AO221 in the
control unit, which costs 119.4 ps, about twice the 60 ps reserve of
release 3.1, and the path keeps 430.4 ps. The flow's own timing of the
fixed database gave 62.3 ps of setup and 13.4 ps of hold at SS and 6.1 ps
of hold at FF.

4 Sign-off (run 024)
====================

The stage, views and sign-off ran on commit 61654e8, on 8 threads, after
``make signoff``'s release 3.1 part on commit b29c43c, whose sign-off
command wrote release 3.1's figures to ``runs/signoff.csv`` unchanged
(SIGNOFF PASS, 28 passed). The fix's configuration then gave
``SIGNOFF PASS`` with ``--record`` (32 minutes), and its 20 figures were
written to ``runs/signoff.csv`` for the first time. An excerpt is in
``runs/reports/r32/signoff_024.txt``.

::

    PASS  frozen       17 of 17 items passed
    PASS  goals        8 of 8 items passed
            note: nets_rerouted = 18, with no bound
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 213 of 35747 compare points rest on 20000 random cycles
            (u_facet_table.rdata_q[6], u_geometry.product_q[100], u_geometry.product_q[101] and 210 more)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frg_slice_clear-workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` compared the fixed DEF with release 3.1's final DEF: the cells,
fill and places (``base_layers``), the pins, the outline and each of the 14
layers from V3 to Pad, each with 0 changes. Its figures are 0 cells added,
removed, resized and moved, and 18 nets rerouted, which a comparison of
the two DEFs net by net confirms: the 10 existing nets that gained a
branch, the 6 new nets, ``net2050`` and the group's tie net, which only
lost pins. The masks that changed are V1, M2, V2 and M3; M1 and every
layer from V3 up are unchanged (the stage's layer report, in
``runs/reports/r32/clear_stage.txt``).

The second workload ran with ``-D workload=workload_half --only
bench,power,ir`` beside it on 4 threads. The own scripts then ran on the
fixed layout (``runs/reports/r32/``), and each passed: the clock check,
state-file report, scan flush and chain trace with their bad cases, spare
report with its bad case, equivalence proof with its bad case, LEF against
release 3.1's, hold-buffer report, SLVT share, outline and power by part.
``make clear-mutants`` caught 10 of 10 mutants of the patch and
``make clear-mutants-bad`` failed on the empty edit, as it must. The
pause unit test with its new case, ``rst_n`` on the request's cycle,
passed on its own in the copy at both seeds (one request cycle in reset in
each). The copy's whole unit tests at L = 1, 2 and 4, its bench and its
four-state check (``make clear-test``, ``make clear-xcheck``) are left to
the release run, since the unit test changed after the last such run.

The register-transfer check left 213 of its 35,747 compare points to
random cycles, against 168 of 35,744 in run 022. This is not the fix's
doing: the rerun of release 3.1's configuration on the same netlist as run
022, in the release 3.1 part of this run, also left 213 (of 35,744), with
the same first names, ``u_facet_table.rdata_q[6]`` among them. How many
points the command's proof leaves open varies between runs of the same
netlist.

5 Before and after
==================

Every figure is the sign-off command's unless the row names an own
script.

================================== ============================ ============================
Item                               Run 022 (release 3.1)        Run 024 (release 3.2)
================================== ============================ ============================
Cells added, removed, moved,       (start)                      0, 0, 0, 0
resized
Nets rerouted                      (start)                      18 (6 new)
Layers held (``frozen``)           (start)                      V3 to Pad, 14 of 14 unchanged;
                                                                pins, outline, cells unchanged
Masks changed                      (start)                      V1, M2, V2, M3
Spares used by group               none                         ``spare_west_15``: NAND3x1,
                                                                NOR2x1, SDFHx1, NAND2x2,
                                                                NAND2x1, INVx1; 63 groups
                                                                untouched; 1,082 spares left
``clearing_q`` set, SS setup       490.2 ps                     430.4 ps
Start block, SS setup, FF hold     353.0, 77.1 ps               222.5, 99.7 ps
Request D, SS setup, FF hold       none                         513.1, 73.1 ps
Scan links in, out, FF hold        none, 18.8 ps                21.7, 22.7 ps
New sink's arrival, SS and FF      none                         284.4, 173.0 ps
(own clock check)                                               (``drain_request_q`` 283.8 SS)
``clk`` insertion, SS              242.7 to 308.3 ps            242.7 to 308.3 ps
``clk`` skew, SS and FF (own)      60.1, 34.2 ps                60.1, 34.3 ps
Clock skew, port skew              53.7, 28.5 ps                53.7, 28.5 ps
Worst setup, SS                    +70.1 ps                     +70.1 ps, the same path
Worst hold, FF and SS              +4.4, +11.8 ps               +4.4, +11.6 ps, the same paths
Shift setup, SS                    +5.07 ns                     +5.07 ns
Chain 2                            772 flops                    773 flops, request register at
                                                                557
Scan flush (own)                   16 chains, 11,657 flops      16 chains, 11,658 flops
Equivalence, ``equiv``             6 of 6                       6 of 6, against the patched
                                                                RTL's synthesis
``rtl``, random points             168 of 35,744 (213 in its    213 of 35,747
                                   rerun in run 024)
Own proof of the final netlist     none (CI proves the placed   pass, 11,658 bits in 466
                                   netlist)                     registers, the spare flop as
                                                                ``clear_request_q``
Bench, ``gatesim``                 16 of 16, 24 of 24           16 of 16, 24 of 24 (copy's bench
                                                                with eight clear cases)
Coverage, lines and branches       99.7%, 97.4%                 99.7%, 97.4% of the patched RTL
Mutants, all and control           28 of 30, 20 of 20           28 of 30, 20 of 20
Mutants of the patch (own)         none                         10 of 10
Workload power (logic)             57.71 mW (18.60)             57.71 mW (18.60)
Facets 4 to 7 disabled (logic)     47.98 mW (17.61)             47.99 mW (17.62)
Static drop, VDD and VSS           1.71%, 1.80%                 1.71%, 1.80%
Hold buffers (own)                 836                          836
LEF                                (start)                      byte for byte run 022's
================================== ============================ ============================

