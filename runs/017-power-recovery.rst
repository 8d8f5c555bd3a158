.. ===========================================================================
.. 017-power-recovery.rst
.. Power recovery of release 3.0, trials and sign-off run
.. ===========================================================================

=============================================
Runs 016 to 018: power recovery (release 3.0)
=============================================

Release 3.0 lays out release 2.2's function anew with less logic power.
Run 016 (commit 0373a37) is the first layout of the sources that now carry
the facet enable register, built by release 2.1's flow, and the baseline of
the trials. Trials 017a to 017j each changed one part of the plan of
specification sections 11 and 14, and were judged by the power check
(``--only bench,power``), the hold-buffer report and the clock check on the
routed layout. Run 018 (commit d93cbfb, with the clock check's register
names added after it) is the whole sign-off of the layout that the trials
chose. Every figure
below is of the routed and extracted layout unless said otherwise. Power
and every figure of an SRAM path rest on the SRAM's typical-only model and
are estimates.

1 Baseline
==========

Run 016 gave 60.22 mW at the workload, 21.09 mW of it logic, against
20.74 mW for run 014, the layout of release 2.2 rebuilt from its commit.
The parts of the power table of the plan came out as in run 014 within
0.15 mW each, the hold buffers at 2,071. The tuser stem of run 014 came back:

.. code-block:: text

   400.0  679.1 ^ input external delay
     2.8  681.9 ^ s_axis_vis_tuser (in)
    19.3  701.2 ^ hold4510/Y (BUFx2_ASAP7_75t_L)
    19.1  720.4 ^ hold4511/Y (BUFx2_ASAP7_75t_L)
    25.1  745.4 ^ hold4512/Y (BUFx4_ASAP7_75t_L)
    40.4  785.8 ^ input210/Y (BUFx2_ASAP7_75t_L)

2 Trials
========

The trials are listed below with the figures that decided them.

====== ============================================= ======= ======== ================================
Trial  Change                                        Logic   Hold     Decision
                                                     mW      buffers
====== ============================================= ======= ======== ================================
016    baseline, release 2.1's flow                  21.09   2,071    
017a   tile words on gates of their own; SRAM clock  18.73   1,621    kept; SRAM class 1,165 -> 452
       on the tile's gated clock, buffer at the pin
017b   tile gate moved up the tree until the SRAM    n/a     1,762    dropped; hold at the SRAMs
       inputs' hold reached the margin                                unchanged, skew 84.8 ps at SS
017c   SRAM buffer beside the tile gate              n/a     2,226    dropped; SRAM class 1,138
017d   every tile gate one tree level higher         n/a     2,198    dropped; functional 819 -> 1,147
017e   chains stitched again leaf by leaf; input     n/a     1,806    stems kept; leaf walk replaced
       port stems kept from repair                                    (between-branch links 131 -> 228)
017f   walk by branch, then leaf from the latest     n/a     n/a      global route overflow (one
       clock; input FIFO gates one level higher                       edge, one track)
017g   global-route hold repair at 0 ps              n/a     n/a      391 buffers still added there,
                                                                      same overflow; replaced
017h   no repair at global route, tree margin 9 ps,  n/a     n/a      ECO left FF hold at 5.2 ps,
       recovery in the ECO                                            under its 6 ps margin
017i   ECO in up to three rounds                     18.47   963      kept: sign-off slack and
                                                                      electrical PASS
017j   trunk of two BUFx12f in place of three        18.83   878      dropped: clock tree 2.84 ->
       BUFx16f                                                        3.02 mW
====== ============================================= ======= ======== ================================

Tile words (017a). The tile flops fell from 2.09 to 0.98 mW, the tile logic
from 5,518 to 3,480 cells with the hold multiplexers gone, and the clock
tree from 3.49 to 2.88 mW, since the tile leaves under the word gates stop
with the words. The SRAM's own clock on the tile's gated clock put the
registers that drive its data one word gate later than the macro, and the
SRAM hold buffers fell from 1,165 to 452.

SRAM offset (017b to 017d). The 452 that stay sit mostly at tiles 0, 3, 4
and 7, whose macros the clock check's offset table shows 5 ps late to 1 ps
early at FF against the earliest register that drives them. Those registers
are the free-clock valid flops of the tile, the lane's update address and
the control unit's clear address, which sit on the leaves that the tile's
gate sits on. Moving the gate up the tree made the macro earlier, but the
worst hold path, from the tile's own ``result_q`` to the write data, moved
with it, and each level cost the macro's input setup about 16 ps at SS
(017b). In 017d every tile's words came out a level earlier too, and their
own loads took 330 more functional hold buffers. A buffer beside the gate
(017c), driving the wire to the pin, left the macro's arrival where it was
(tile 0: gate 133.9 ps, buffer 149.8 ps, pin 164.2 ps at FF) and the tree's
repair, on placement wires, added buffers on nearly every input. The buffer
therefore stays at the pin, and the offset the plan asked for (about 15 ps
at FF) is reached only at tiles 1 and 6. The record lists it as not reached.

Scan (017e, 017f). The first re-stitch walked leaf by leaf across branches,
which raised the links between clock-gate branches from 131 to 228. The walk
that was kept takes one branch at a time and, inside it, the leaves from
the latest clock at FF to the earliest, so that a link between leaves
launches late and captures early. Scan hold buffers fell from 310 to 117,
and the worst setup slack at SS from the 8,023 flops whose output gained a
link is 31.9 ps, the slice's own worst being 24.8 ps in the flow's timing.

Inputs (017e, 017f). With the port stems kept from repair the hold delay
went onto each entry's branch, which took more buffers (584 on input paths
in 017e). The entry gates one level higher then brought the input class to
200 in 017i, and the stem of ``s_axis_vis_tuser`` holds no buffer. Its
setup path to ``tready_q`` at SS went from 123.3 ps in run 016 to 219.5 ps
in run 018, in the flow's timing without the sign-off derates. The entry
flops are now the earliest sinks, 14 ps ahead of the next at SS, which
raises the registers' own skew in the clock check (section 3); the sign-off
command's port-register skew is 28.4 ps at SS.

Hold margin and repair (017g to 017i). ``make hold-change`` on release 2.1's
layout, rebuilt from its commit, gave the change from the tree stage's
placement wires to the routed wires at FF, for the ends that the tree left
under 30 ps:

.. code-block:: text

   corner     ends   median     10th      1st    0.1th    worst  (ps, routed less tree)
   fast     13,527      0.1     -0.7     -2.9     -5.3    -10.5

The tree margin is therefore 9 ps: the routed stage's 6 ps and 3 ps for the
1st percentile. Global-route estimates read hold worse than that, and a
repair there to 0 ps still added 391 buffers that the routed wires did not
need (017g), so global route repairs nothing and the ECO repairs what misses
on the extracted wires. In 017h one round left 5.2 ps at FF against the
6 ps margin, because the repair timed its new cells on estimates. The ECO
now runs up to three rounds, and run 018 needed two.

Power recovery. The ECO's first round gives back size on paths with more
than 25 ps of setup slack at SS, keeping the port, slew and hold buffers,
before its hold repair. In 017i and run 018 it resized 2,680 cells (1,349
down, 1,037 to LVT), and setup repair buffers went from 1.84 to 1.65 mW. In
017j the same step found the same slack, but the repair step took the
whole recovery back at every share and margin tried, because the recovered
netlist fell 1 to 2 ps under the margin at one end. Its messages are in the
tools' log excerpts of run 017. The recovery is therefore not certain to take hold
on another layout.

Repair buffers. ``make repair-report`` traces each setup repair cell to the
unit that drives its net and the units of its loads. Of 2,592, 809 sit
inside the geometry unit and 459 inside the lanes, on fan-out trees of
their own logic, and no fence or long net between regions draws more than
49. The largest single nets are geometry selects (42 cells) and the scan
enable tree (about 60), which does not switch in function. None was cut at
its cause in this release.

Trunk (017j). Two BUFx12f in place of three BUFx16f took insertion down to
290.1 ps at SS, but the tree builder added 15 leaf buffers below it, and the
clock tree drew 0.18 mW more. The trunk stayed as it was.

3 Run 018
=========

The whole sign-off command gave ``SIGNOFF PASS`` (28 passed, with the logic
power goal), and every own script passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   goals  logic_power_mw  18.47 (at most 19)
   SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of run 018 are set against run 014 below.

=============================== ================== ==================
Figure                          Run 014            Run 018
=============================== ================== ==================
Lane flops and logic, mW        2.71 and 4.88      2.72 and 4.87
Clock tree buffers and gates    3.36 and 0.25      2.84 and 0.33
Tile flops and logic            2.08 and 0.59      0.96 and 0.51
Repair buffers (setup, slew,    1.93, 0.00, 0.04   1.65, 0.01, 0.03
ports)
Geometry unit                   2.18               2.14
State file                      1.22               1.22
Hold buffers                    0.38               0.06
The rest                        1.14               1.11
Logic power                     20.74 mW           18.47 mW
Power at the workload           59.87 mW           57.58 mW
Power, facets 4 to 7 disabled   49.05 mW           47.86 mW (logic 17.49)
Hold buffers: SRAM, scan,       1,213, 281, 15,    412, 117, 31, 403
crossings, functional           563                (200 on input paths)
Total hold buffers              2,072              963
Setup, SS                       +57.4 ps           +30.8 ps
Hold, SS and FF                 +26.8, +8.8 ps     +20.3, +6.9 ps
Insertion, SS                   252.0 to 285.6 ps  236.3 to 304.2 ps
Skew, SS and FF (own check)     30.9, 22.8 ps      61.0, 42.2 ps
Skew of registers alone         n/a                51.9, 35.3 ps
Port-register skew, SS          30.0 ps            28.4 ps
SRAM input setup, SS (flow)     n/a                +118.0 ps (016: +116.5)
SRAM offset at FF               n/a                -5.5 to +19.6 ps
Routed utilization              55.8%              54.5%
Drop, VDD and VSS               1.62%, 1.75%       1.41%, 1.52%
SLVT                            7.4%               6.6%
State file, worst port          +102.5 / +14.5 ps  +103.7 / +15.6 ps
=============================== ================== ==================

The SRAMs' own power is that of run 014 (19.11 mW with every facet enabled,
10.37 mW with facets 4 to 7 disabled, 0.129 mW each for the disabled ones),
each against its 2.5 mW allowance. The skew of the own check grew because
the SRAM clock pins are now 14 to 40 ps ahead of the tile words at SS and
the entry flops 14 ps ahead of the rest: the latest sinks are tile 4's add
stage (280.5 ps) and the earliest are the macros and ``entry_data_q``. The
limit of 80 ps holds with 19 ps to spare. Setup fell by 26.6 ps because the
recovery gave away slack to 25 ps on the flow's timing, and FF hold by
1.9 ps, to a scan link timed in function (``read_i_q[14]`` to a ``SI``).

4 Unchecked and open
====================

- The SRAM offset of about 15 ps at FF is reached at two macros of eight,
  and 412 SRAM hold buffers stay (the plan expected about 300).
- The power recovery is taken back on some layouts (017j), where it would
  have saved about 0.2 mW.
- The repair buffers were traced but none was cut at its cause.
- The registers' own skew is 51.9 ps at SS, not near 30 ps, by the input
  FIFO's lead. The sign-off command's port-register skew is 28.4 ps.
