.. ===========================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ===========================================================================

=============================
Moonsnail-FRG design review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirement, by working
concrete cases through it. A second review added the cases R-12 to R-17. The
plan of the two-lane grade (specification 7.2, 7.3, 12 and 16.1) was
reviewed in the same way before its RTL was written, given only the
requirement and the specification, and added R-18 to R-26. The facet enable
register of release 2.2 (specification 9.5) was reviewed the same way,
given only the requirement of the change and the changed specification.
Its cases are R-27 to R-38, those that hold among them. The request for the
change had itself been reviewed before the work, and its five faults, fixed
in the request, are R-39 to R-43. The ENABLE runs of the bench belong to the
ECO's copy of the sources, and run 014 is the ECO's sign-off. The power
recovery of release 3.0 (specification sections 11 and 14) was reviewed
before its changes were made, and its six faults are R-44 to R-49; runs 017
and 018 are recorded in ``runs/017-power-recovery.rst``, and ``unit tile``
is the unit test of one tile with its word gates at L = 1, 2 and 4. The
spare cells of release 3.1 (specification 12.2) were reviewed the same way,
with release 3.0's flow and records, and its five faults are R-50 to R-54.
The trial layouts of release 3.1 are in run 020's record, with run 021,
which failed the hold-buffer limit, and run 022, its whole sign-off. The
tile clear of release 3.2, a fix in the metal layers on release 3.1's
layout (specification 9.6 in the patched copy, integration notes 8.4 to
8.6), was reviewed the same way before it was made, and its six faults are
R-55 to R-60. Its runs are in run 024's record, and the twelfth run is the
copy's, with the clear cases. The ram32 build of release 4.0
(specification 17) was reviewed the same way before its layout, with
release 3.1's reports for figures, and its seven faults are R-61 to R-67,
covered by run 026's drop estimate, run 027's floorplan and run 028, the
sign-off of both builds.
Each finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
``+test=NAME`` of the top-level testbench, and ``unit`` is the unit-level
test of the control unit and state file at L = 1, 2 and 4. ``unit geometry``
is the unit test of the geometry unit at L = 1, 2 and 4, and ``unit pause``
the directed test of a table rewrite during a pause.

The findings are listed in the table below.

===== ======================================= ======== ========================================== ============================
Item  Failing case                            Severity Fix                                        Cover
===== ======================================= ======== ========================================== ============================
R-1   L = 2, re-seed at c0 = 32 with the      serious  lane l runs 4 l cycles behind lane 0; one  ``workload``, ``edges``,
      lanes in step: facets k and 4 + k need           re-seed write a cycle, 8 cycles at L = 1   ``unit``
      the one re-seed port in one cycle                and 2, 16 at L = 4 (specification 6.2)
R-2   L = 4, six-beat FIFO shows the next     serious  FIFO of 2L + 2 beats, geometry look-ahead  ``workload`` (goal
      header 40 to 48 cycles ahead against             through its own scan pointer, first set    lane_cycles_per_visibility)
      64 needed; a 36-channel baseline holds           due within 64 cycles of the later of its
      its c0 = 32 seeds and delays the next            header and the last write; full rate for
                                                       multiples of 32 channels
R-3   the throughput figure credits the FIFO  serious  measured from the first data beat of the   ``workload``
      fill (7.99 on long baselines, 8.4 on             second baseline to that of the last, with
      32-channel ones)                                 tvalid high, over 2,000 visibilities
R-4   L = 4, a one-cycle tvalid gap puts a    serious  free-running slot of 8/L cycles; an        ``backpressure``, ``unit``
      tile read on the cycle of the previous           empty slot is a whole slot
      update's write
R-5   gated flops never see the synchronous   serious  each clock gate is forced on while its     gate-level runs of every
      reset; word 255 of every tile gets               domain's synchronized reset is asserted;   bench run from random and
      all-ones data                                    reset length counts the latch cycle        all-ones starts
R-6   a drain requested 30 to 40 cycles into  serious  the clear counts as busy and a drain       ``drain``
      the post-reset clear shares the macro            waits for it; a request during a drain
      port with it                                     has no effect
R-7   table writes during traffic tear a      serious  pause at a baseline boundary; table writes ``pause_table``
      facet's matrix across baselines                  only while paused and idle, else
                                                       ``apb_pslverr``; seeds of the waiting
                                                       baseline recomputed at resume
R-8   lane and state-file regions 87% and     serious  core from the first synthesis, regions     floorplan check in CI,
      75% full at 0.12 um2 a cell                      sized from synthesized areas near 55%      placement run records
R-9   the power grid skips M7, so M8 reaches  serious  vertical M7 straps join M6 to M8; bump     ``ir`` at sign-off, fed
      M6 only where straps overlap (7% drop)           pads of 16 um are the feed points          from the bump pads
R-10  SRAM hold buffers unbudgeted and hold   minor    buffers counted in each channel; hold      ``slack`` (hold) at SS
      planned at FF only                               repaired at SS and FF                      and FF
R-11  stage budget assumed 20 ps of skew      minor    715 ps for cross-branch stages; each lane  placed timing at SS, run
                                                       multiply inside one lane's branch          records
R-12  ``rst_n`` alone in mid-baseline: the    serious  after ``rst_n`` data beats are discarded   ``reset_traffic``
      stream continues without its header,             until the first header (interface 3.2)
      fills the FIFO and blocks the next
      header for good
R-13  after reset, live traffic is gridded    serious  CTRL.PAUSE resets to 1, so no baseline     ``pause_table``,
      with a cleared table into word 0 of              starts until software has written the      ``reset_traffic``
      every tile                                       table and cleared it
R-14  a step-ratio write in mid-baseline      serious  RATIO follows the table-write rule         ``pause_table``
      mixes old and new ratios in one
      baseline (0.32 turn at channel 32)
R-15  ``rst_n`` lands while the acknowledge   serious  held read data and error flag have no      ``reset_apb``
      crosses, so the read completes with              reset and no reset-forced enable
      cleared data and no error
R-16  table writes during a drain without a   serious  writes need the pause bit set and in       ``pause_table``
      pause leave a half-updated matrix                effect and the slice idle; a drain alone
                                                       never permits them
R-17  IR drop signed off for one bump         serious  the bump origin is fixed relative to the   ``ir`` at sign-off, with
      alignment while 16 slices abut with              slice and every copy keeps it              the integration notes
      others                                           (specification 13)
R-18  L = 2: the next header reaches the      serious  budgets per L counted from the FIFO's      ``workload`` (goal
      scan pointer 46 cycles after channel             look-ahead, 82 cycles at L = 2 (7.2);      bench_cycles_per_visibility
      0 is issued and the next channel 0 is            CORDIC folded to one angle every two       at most 4.0),
      due at 128, so a first set has 82                cycles, first set in 64 cycles (7.3)       ``unit geometry``
      cycles, not 120; 24 angles at 4
      cycles each take 103 and lose 24
      cycles a baseline (4.6 a visibility)
R-19  four dependent CORDIC iterations in     serious  at most two iterations a stage; eight      placed timing at SS and
      one stage come to about 1,000 ps                 units in four stages, two passes           ``slack`` at sign-off
      against 715 ps
R-20  twice the rate raises the workload      minor    grid checked at the two-lane power,        ``ir`` at sign-off on the
      power from 43.8 toward 60 mW; the VSS            widened over the lanes if needed           two-lane layout
      drop of 2.11% could reach 3%
R-21  a header arriving during a paused       serious  no seed set starts while a pause is in     ``unit pause``
      table rewrite starts a first set, the            effect (7.1); a set begun before it is
      slice is not idle for about 68                   recomputed at resume
      cycles and a write in that window
      ends with ``apb_pslverr``
R-22  the ring's returning second passes      minor    new angles on alternate cycles, second     ``unit geometry``
      collide with new angles on the                   passes on the cycles between; schedule     (latency)
      planned schedule                                 restated from the RTL (7.3)
R-23  L = 4, back-to-back 32-channel          minor    L = 4 stated as correct but not            ``unit geometry`` at L = 4
      baselines: the first set is ready 20             releasable with this geometry unit;        (shortfall printed)
      cycles late, 2.66 cycles a visibility,           budgets per L replace the 64-cycle rule
      a product of 10.6 against 8
R-24  the two-iteration stage budget is not   minor    derivation in 7.3 and a fallback of        placed timing at SS and
      derived; pass and entry selects add              eight one-iteration stages                 ``slack`` at sign-off
      to it
R-25  section 12 gave each lane four read     minor    wording corrected: two read and two        none needed
      buses, which is the state file's                 write ports a lane
      total
R-26  the area of the grade left out the      minor    16.1 counts from the measured start of     ``outline`` own check at
      FIFO's two extra beats at L = 2                  L = 2 with the unfolded unit (58.1%)       sign-off
      (about 95 um2)
R-27  ENABLE written with a baseline open     none     holds: the write is refused unless PAUSED  ``+test=enable``
      (pause clear, or set with the                    and IDLE are both set (interface 5.1)
      baseline still in the lanes)
R-28  the last update of a facet in flight at none     holds: IDLE needs the update to have       ``+test=enable``
      the pause, then the facet disabled               landed, so the write waits for it
R-29  drain of a disabled tile that holds     none     holds: every drain reads and clears all    ``+test=enable``
      data from before it was disabled                 eight tiles in 1,024 beats
R-30  ``rst_n`` in mid-drain with facets      none     holds: the drain ends, ENABLE returns to   ``+test=enable_resets``,
      disabled                                         0xFF, the clear zeroes every tile          ``+test=reset_traffic``
R-31  ``presetn`` during an ENABLE write      none     holds: ENABLE reads the old or the new     ``+test=reset_apb`` sweeps
                                                       value, never another                       the same crossing for RATIO;
                                                                                                  ENABLE itself not swept
R-32  a counter saturated before its facet is none     holds: it stays at 65,535, is read, and a  ``+test=enable`` (DROPS at
      disabled                                         write clears it under the table's rule     65,535; SATS not driven to
                                                                                                  its limit)
R-33  the mask was described as taking the    minor    specification 9.5 names the visit's own    ``+test=enable`` (mixed
      facet visited at t + 3, which is                 facet, whose index travels with it         ENABLE, tiles and counters
      another facet's bit                                                                         against the model)
R-34  the tile's clock gate enable was not    minor    specification 8 lists the enable; the      run 014 ``power`` with
      stated, and the power saving rests on            disabled tile's gate stays off             ``+test=workload_half``
      it                                                                                          (per-macro power)
R-35  a disabled tile's clock is on in scan   minor    interface 5.4 qualified to functional      none needed
      shift and in reset                               operation outside reset
R-36  the first access after ``rst_n`` had    minor    one row in interface 7                     ``+test=enable_resets``,
      two outcomes in two rows                                                                    ``+test=reset_apb``
R-37  the chain of the eight new flops was    minor    specification 11 names chain 0 (779 flops) scan flush on the ECO's
      not named                                                                                   netlist (run 014)
R-38  rules repeated, an old row's wording    minor    old row aligned with the new one           none needed
      differs from the new
R-39  ``presetn`` returns ENABLE to 0xFF in   serious  ``rst_n`` alone resets ENABLE; ``presetn`` ``+test=enable_resets``
      mid-baseline, so tiles 4 to 7 take the           leaves it, like the facet table            (``presetn`` mid-baseline at
      rest of a baseline at a channel set by                                                      0x0F, tiles compared)
      the reset's phase
R-40  copying the fan-in of every changed     serious  the change is made at named points; the    run 014 ``frozen``: cells
      register brings about 1,000 cells                patched synthesis is only the equivalence  added, removed and moved
      against a cap of 510                             reference; goal of twice a trial           under goals
R-41  the 2.5 mW allowance per SRAM hides the minor    each macro's own power is reported beside  run 014 ``power``, both
      saving of disabled tiles                         the allowance                              workloads, per macro
R-42  ENABLE's clock gate fails the frozen    minor    the gate and the eight flops are listed    run 014 ``frozen``
      clock tree                                       under the frozen check's exceptions        ``clock_tree`` item
R-43  CI leaves out coverage of the ECO's     minor    CI runs the ECO configuration's lock,      CI step ``eco-signoff``
      configuration                                    design, bench, coverage and mutants
R-44  gated tile words never load for the     serious  each word's gate takes the condition that  every bench case on the RTL
      clear or a drain, so the first                   selected its value: feeding stage's valid, and the netlists (run 018);
      baseline after ``rst_n`` adds onto               or a drain read; the clear and drain zero  ``unit tile`` (clear from
      uncleared cells                                  writes take no word                        nonzero words, drain, first
                                                                                                  cycle after reset)
R-45  the SRAM clocked below a word gate      serious  the macro takes the tile's gated clock     run 018: SRAM class 412,
      misses reads; one tree level is too              above the word gates; its offset is        SRAM input setup +118.0 ps
      little at FF                                     reported at SS and FF                      at SS, offsets -5.5 to
                                                                                                  +19.6 ps at FF (partly met)
R-46  growing skew toward 80 ps spends FF     serious  the tree's skew bound stays; the trunk     run 018: hold +6.9 ps at
      hold margin                                      trial that lowered insertion cost clock    FF, port-register skew
                                                       power and was dropped                      28.4 ps, own skew 61.0 ps
R-47  input flops one level up move hold to   minor    the buffers on the entries' loads are      run 018: input class 200,
      their loads                                      counted in the functional class            functional class 403
R-48  the scan re-stitch needs hold repair,   minor    links repaired for hold in the tree stage  scan flush and chain trace
      not setup, and changes the chains                with scan_en free; the chains of the tree  of the final netlist, hold
      after CI's check                                 have a file of their own; setup from       in shift at FF (run 018)
                                                       linked flops reported
R-49  recovery after the last hold repair     minor    recovery in the ECO's first round, before  hold at FF in both modes of
      speeds short paths                               its hold repair; port, slew and hold       run 018's sign-off
                                                       buffers kept
R-50  dont_touch keeps no spare in place,     serious  every spare is fixed where it is made      ``spare-report`` on
      since the detailed placement's                   after global placement and again in the    run 022's final database (no
      improvement and mirroring, the tree,             hook after the detailed placement, which   spare moved after the hook),
      its repair and each ECO round move               records its place and orientation          ``spare-report-bad`` (14
      dont_touch cells too, so groups split            (specification 12.2)                       faults)
      and the move check fails on every build
R-51  the routed stage's recovery takes every serious  recovery margin 60 ps, the mean delay of a ``spare-delay``, the goal
      path above 25 ps of setup slack at SS            spare NAND2x1 from a group 20 um away      ``logic_power_mw``
      toward 25 ps, and a spare in series              (56.8 ps), and a NAND2x2 and a BUFx4 in    (18.60 mW) and the slack
      18 um away costs about 60 ps, so a               each group. On this layout the recovery    histogram at SS before and
      metal-only fix cannot close                      was taken back whole, so the ends under    after, in run 020's record
                                                       60 ps are first repaired to 65 ps, and no
                                                       path was recovered (specification 14)
R-52  a group anywhere in its 18 um window    minor    each group at the free site nearest its    largest distance in
      leaves cells 26 to 37 um from every              window's centre, windows of equal          ``spare-report`` on
      group, and the core's 131.76 um is no            half-perimeter in each region, and the     run 022's final database
      multiple of 18                                   20 um bound checked. The 18 um pitch is
                                                       not reached in most regions (windows up to
                                                       23.9 um), and the bound holds at 16.7 um
R-53  the register map pairs every scan flop  minor    groups made after global placement, and    CI's equivalence step and
      by name and fails on the 128 spare               the register map leaves out a spare flop   floorplan check on the
      flops in CI's placed netlist, while              whose clock is on its group's TIELO and    placed design with spares,
      groups made later leave CI's design              states the count (128)                     ``equivalence-bad`` (a
      without spares                                                                              clocked spare flop)
R-54  a spare flop under its group's clock    minor    the recipe forces the gate on during       ``check-chains-bad`` (second
      gate with the fix's enable never loads           reset, puts its SE on ``scan_en`` and      case), ``scan-flush-spare``,
      its reset value, and with its scan pins          stitches the flop in metal into a chain on the recipe in the
      tied it joins no chain while the chain           its own leaf, with the chain file written  integration notes (8.4)
      check and flush excuse it by name                again, and the checks excuse a spare flop
                                                       only while its clock is tied
R-55  a fix gives routed nets new loads       serious  every existing shape held as a special     ``frozen`` of the fix's
      (clearing_q, write_allowed, the reset,           wire in a scratch session, the changed     configuration (17 of 17, V3
      a clock leaf); holding only the other            nets' included; only branches to tap pins  to Pad unchanged),
      nets, the incremental route removes the          routed on M2 and M3; leaving loads cut on  ``nets_rerouted`` 18, the
      changed nets' wires, so their segments           M1 to M3; held layers compared on the      stage's layer comparison,
      on M4 to M7 move and V3 and up fail              spliced DEF before timing; spare delay     the spare delays in run
                                                       measured again under these limits          024's record
                                                       (integration notes 8.5)
R-56  ORing the request into clear_addr_q's   serious  clearing_q set through its next state      ``clear_word0`` in the
      shared load condition steps it to 1 a            alone, the shared load condition unchanged twelfth run on the patched
      cycle early, so word 0 of every tile             (specification 9.6 as patched)             RTL and in ``gatesim`` on
      keeps its old value                                                                         the fixed netlist, the
                                                                                                  ``shared_load`` mutant of
                                                                                                  the patch
R-57  the nearest clk leaf to a group near    minor    request flop on drain_request_q's own free the stage's report (arrival
      the facet table can be gated (a table            leaf, clocked directly since it loads      equal to drain_request_q's),
      word's), so CLEAR never acts, or late,           every cycle; arrival read before routing   ``clear-clock-check`` on the
      so a clock gate's delay makes the new            (integration notes 8.4 and 8.6)            fixed database
      sink the latest
R-58  the spare flop gives only QN and most   minor    gates counted from release 3.1's final     the stage's estimates before
      spare gates invert, so a merge may take          netlist, every joined path timed at SS and routing, the fixed
      two spares in series, and the gate               FF before routing, a group or merge point  database's slack of each
      count rests on which nets survived               changed where 60 ps does not cover it      joined path, ``slack`` of
      synthesis                                        (integration notes 8.5 and 8.6)            the fix's sign-off
R-59  a used gate with an input held high     minor    the list of used spares names tie cells    ``clear-spare-report`` and
      makes its group's TIEHI drive a load,            that drive a used gate; the report fails   ``clear-spare-report-bad``
      which the spare report fails, and "a             on any unlisted spare off its ties or
      listed spare still tied" is ambiguous            driving a load and on a listed spare whose
                                                       inputs are all still tied (integration
                                                       notes 8.4)
R-60  the integration notes' [frozen] example minor    section rewritten to the scratch-session   the fix's configuration,
      listed M1 to M3 as the layers that may           method and to the fix's real [frozen]      which is the notes' example,
      change, the reverse of what the command          table, whose layers are the held ones      passing ``frozen``
      checks, and routed on the live database          (integration notes 8.5)
R-61  the drop was scaled by the total power, serious  the wrapper clocks its two macros through  run 026's record (82.5 mW,
      but run 022's half workload cut it by            a gate on the chip enable (own power about VDD 1.85%, VSS 2.16%),
      17% and the VSS drop only from 1.80% to          24 mW against 36.6), the drop is estimated ``ir`` of
      1.77%. With both macros of every tile            on release 3.1's routed database with      ``frg_slice_ram32`` at
      clocked each cycle the tile rows go              raised allowances before any layout, and   sign-off (run 028)
      from 39.1 to about 76.6 mW, and a row            the M5 to M7 straps over the tiles are
      point at 1.80% nears 3.5%. Runs 005 and          twice as dense (specification 17.2, 17.4)
      009 mended the drop in the top mesh,
      which the LEF now holds
R-62  the notes left the chip 1.29% (VDD) and serious  the claim that one bump array serves       the notes' drop table, from
      1.20% (VSS) at 82.4 mA a rail. At about          either build is withdrawn. A chip sizes    each build's sign-off
      119 mA a chip grid sized for that drops          its grid and bumps for the build that it   (run 028)
      1.20 x 119 / 82.4 = 1.73%, over 3% with          carries, and the notes give each build's
      a slice drop of 2.5%                             current per rail, drop and share left to
                                                       the chip (integration notes 4.3)
R-63  shared by area, a 9 x 42 um channel     serious  at least two groups in each of the ram32   ``spare-report`` of the
      gets one group at its centre, 20.6 um            build's eight channels, 78 groups in all,  ram32 build, largest
      from the cells at the macros' clock and          and a region whose share is below its      distance (14.7 um in a
      enable pins (20.7 um at ``rd_out[0]``            floor takes the floor (specification 12.2, trial)
      in the south row) against 20 um, and             17.6)
      the next channel's groups are two
      macros away
R-64  run 025's steps one after another:      serious  independent steps run side by side, the    CI's time measured alone, in
      971 s of unit tests, 266 s of sign-off           unit tests at L = 1 and 4 move to the      run 028's record
      functions, 428 s of flow through                 whole sign-off, and CI is timed alone
      placement and checks for each build and
      about 100 s for the second
      configuration, about 2,200 s or
      37 minutes
R-65  the plan gave each channel edge the     minor    first cut of 9 to 10 um, set from the      run 027's record (usage at 9
      same 75 pins as before, but an 18 um             global route's usage over the channels,    and 10 um, no overflow at
      channel's edge faces 139, and each tile          and 9 um chosen (specification 17.3)       either)
      pays two row halos, 7 um of rows a tile
      against 8
R-66  the macros' own power was put at 30 mW, minor    36.6 mW ungated and about 24 mW behind the power by part of the ram32
      but the Liberty charges 1.345 pJ a               wrapper's gate, about 83 mW in all         build (run 028)
      clock edge as for the 64-bit macro, so           (specification 17.4)
      sixteen macros clocked each cycle take
      about 36.6 mW
R-67  halving the M7 strap pitch over the     minor    grid fixed before the channel width was    run 027's record (grid fixed
      rows takes about 24% of the tracks               chosen (specification 17.3, 17.4)          first)
      there against 12%, while the channel
      width is set from congestion
===== ======================================= ======== ========================================== ============================
