# Moonsnail-FRG slice `frg_slice`

`frg_slice` is the facet phase rotator and regridder slice of a survey imager
ASIC. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each one
into eight facet frames with exact CORDIC phasors re-seeded every 32 channels,
and adds it into the nearest cell of each facet's 16 x 16 tile, held in SRAM
and read out on a second AXI4-Stream. It is one flat ASAP7 block at 1.0 GHz
with about 50,000 placed cells and groups of spare cells for fixes made in
the metal layers alone.

Release 4.0 comes in two builds from one set of sources, which differ only
in the tile memories:

- the **ram64 build**, with one `fakeram_256x64` a tile, eight macros in all
  (`make ...`, the default);
- the **ram32 build**, for a chip whose memory set holds only the kit's
  `fakeram7_256x32`, with each tile's I and Q accumulators in two macros,
  sixteen in all (`make MEMORY=ram32 ...`).

Both are the level `frg_slice` with the same cell name, function, register
map, rate, die, pins, pin order, clock entry and port budgets, and their LEF
abstracts are identical, so the chip's slice plan and spine serve either. A
chip carries one build or the other, and sizes its grid and bumps for the
current of the build that it carries (`doc/integration.rst` section 4.3).
Both builds take one visibility every 4 cycles with two lanes (L = 2), 250
million visibilities a second. Release 4.0 also carries CTRL.CLEAR, the
tile clear on request that release 3.2 made as a metal-only fix, in its
sources. The specification is `doc/spec.rst` (the ram32 build in section
17), the port and register view `doc/interface.rst`, and the notes for chip
integration `doc/integration.rst`.

| ram64 build | ram32 build |
|---|---|
| ![Cells of the ram64 build by unit](doc/layout.png) | ![Cells of the ram32 build by unit](doc/layout_ram32.png) |

The pictures show the cells of run 031's routed layouts by unit, drawn by
`make picture` and `make picture MEMORY=ram32`: the input and geometry unit
on the west, the fenced state file in the middle band, lane 0 and lane 1
fenced east of it between the state file and their tile rows, the tile
macros on the north and south edges, the drain between the rows, and the
registers in the south-west corner next to their pins. In the ram64 build
each row is two mirrored pairs of tiles around a shared 18 um channel; in
the ram32 build each tile's I and Q macros face a 9 um channel of the
tile's own. Grey cells are clock, hold, repair and scan-enable buffers, and
the dark marks are the spare groups.

## Releases

| Release | Commit | Lanes | Rate | Record |
|---|---|---|---|---|
| 4.0 | 7848e5b | 2 | one visibility every 4 cycles, 250 million a second | runs 026 to 029, `runs/027-ram32-layout.rst`, `runs/028-signoff.rst` |
| 3.2 | 319524d | 2 | one visibility every 4 cycles, 250 million a second | run 024 and 025, `runs/024-clear-fix.rst`, `runs/025-release.rst` |
| 3.1 | 6509cbf | 2 | one visibility every 4 cycles, 250 million a second | runs 020 to 023, `runs/020-spare-cells.rst`, `runs/023-release.rst` |
| 3.0 | 79ba80d | 2 | one visibility every 4 cycles, 250 million a second | runs 016 to 019, `runs/017-power-recovery.rst`, `runs/019-release.rst` |
| 2.2 | 6ea1aa1 | 2 | one visibility every 4 cycles, 250 million a second | runs 014 and 015, `runs/015-release.rst` |
| 2.1 | 308198f | 2 | one visibility every 4 cycles, 250 million a second | runs 012 and 013, `runs/013-release.rst` |
| 2.0 | 38d796c | 2 | one visibility every 4 cycles, 250 million a second | runs 010 and 011, `runs/011-release.rst` |
| 1.0 | 976337b | 1 | one visibility every 8 cycles, 125 million a second | runs 007 and 008, `runs/008-release.rst` |

Release 4.0 folds release 3.2's CTRL.CLEAR into the specification,
interface, model, RTL, bench, cases and unit tests, lays the ram64 build out
again from them with its spares, and adds the ram32 build. Its
`make signoff` rebuilds both builds and signs off both configurations,
`signoff/frg_slice.toml` and `signoff/frg_slice_ram32.toml`. Release 3.2's
patches, fix stage and configuration have left the sources; they stay in
its commit, whose `make signoff` rebuilds release 3.1's layout and the fix
on it. Each earlier release is rebuilt from its own commit, whose files
include the testbench that stood in the lock at its time:

    git clone <this repository> frg-3.2 && cd frg-3.2 && git checkout 319524d
    make signoff

    git clone <this repository> frg-3.1 && cd frg-3.1 && git checkout 6509cbf
    make signoff

    git clone <this repository> frg-3.0 && cd frg-3.0 && git checkout 79ba80d
    make signoff

    git clone <this repository> frg-2.2 && cd frg-2.2 && git checkout 6ea1aa1
    make signoff

    git clone <this repository> frg-2.1 && cd frg-2.1 && git checkout 308198f
    make signoff

    git clone <this repository> frg-2.0 && cd frg-2.0 && git checkout 38d796c
    make signoff

    git clone <this repository> frg-1.0 && cd frg-1.0 && git checkout 976337b
    make signoff

Runs 025, 023, 019, 015, 013, 011 and 008 did so for releases 3.2, 3.1,
3.0, 2.2, 2.1, 2.0 and 1.0, and each reproduced its layout byte for byte.
None of them was rebuilt for release 4.0; run 026 used release 3.1's layout
as rebuilt in run 025.

## Status

The sources after release 4.0 gate `s_axis_vis_tready` and
`m_axis_tile_tvalid` with `rst_n` and `apb_pready` with `presetn` at the
ports, so that no port takes a transfer while the logic behind it is in
reset, and their clock check and state-file port report read the ECO
stage's layout, which is handed off. Both builds were laid out again from
them and are **signed off** in run 031, on the layout and sign-off inputs
of commit 2de0a13: `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a
clean clone passed all 58 steps, and the whole sign-off command gave
`SIGNOFF PASS` on `signoff/frg_slice.toml` (28 passed) and on
`signoff/frg_slice_ram32.toml` (28 passed), with the rate, die area and
logic power goals passing (`runs/030-reset-handshakes.rst`). The ram64
layout is byte for byte run 030's, and the ram32 layout has a softer clock
tree than run 030's, which missed the logic power goal. The later commits
move the tree builder's own options into `tools/` with the same values,
and both layouts rebuilt from them are byte for byte run 031's. Commits
7b4a552 and e05f8a0 add tests alone: a reset in a drain stalled by
`m_axis_tile_tready`, and the four-state reset check in CI, each with a
copy of the drain whose output queue count is left out of the reset as
its bad case. CI, run alone on fresh clones, passed its 15 steps in 17.3
minutes on commit e298398 and in 21.4 minutes on commit b3d99f5, and its
19 steps in 10.9 minutes (652 s) on commit e05f8a0, against the aim of 20,
most of it in the unit tests' C++ builds of the whole design. This state is not a release: release 4.0 (commit 7848e5b) is the
last, and its figures stand in `runs/028-signoff.rst`. The locked limits of a 1.25 GHz grade,
`signoff/frg_slice_1250mhz.limits.toml`, stand in `signoff/` unused, since
no build of that grade exists yet. The SRAM macros have typical-only
Liberty views, so every figure that rests on them (SRAM path slack, power,
IR drop) is an estimate.

The targets of the specification are compared below with the measured
results of both builds in run 031, all on the ECO stage's layout. Where a
row gives one figure, it holds for both.

| Target | Specification | ram64 build | ram32 build |
|---|---|---|---|
| Compute clock at SS, setup | 1.0 GHz | +69.6 ps | +44.9 ps |
| Hold | no violation at SS and FF, both modes | +2.9 ps at FF (lane 0 to tile 3's `read_q_q[0]`), +12.5 ps at SS | +3.7 ps at FF (tile 5's `result_q[42]` to its Q macro), +22.5 ps at SS |
| APB clock | 100 MHz, asynchronous | timed, crossing bounded by max delay | the same |
| Uncertainty | 30 ps setup, 8 ps hold | in both modes' constraints, checked | the same |
| Modes | func, scan shift at 100 MHz | both pass; shift setup +5.06 ns | both pass; shift setup +5.04 ns |
| Port budgets | 400 ps visibility, 500 ps tile, 4.5 ns APB | from the mean clock arrival; port registers within 25.6 ps of it; reset gates at the ports +157.4 ps (`s_axis_vis_tready`) and +75.8 ps (`m_axis_tile_tvalid`) inside their bounds | from the mean clock arrival; port registers within 28.0 ps of it |
| Insertion delay | at most 350 ps, SRAM clock pins included | 240.2 to 305.6 ps at SS, 148.1 to 189.7 ps at FF | 253.9 to 324.3 ps at SS, 156.5 to 198.1 ps at FF |
| Skew | at most 80 ps | 58.9 ps at SS, 37.9 ps at FF (registers alone 50.5 and 30.5 ps) | 65.0 ps at SS, 38.5 ps at FF (registers alone 65.0 and 38.0 ps) |
| SRAM clock offset | macros ahead of their drivers (plan, about 15 ps at FF) | +4.1 to +12.7 ps at FF | +1.8 to +9.0 ps at FF |
| SLVT share | at most 35% of cells | 9.9% of 48,834 | 8.3% of 49,990 |
| Outline | 3:2, wider east-west, at most 54.0% at start; die at most 27,593 um2 | die 202.77 x 136.08 um (27,593 um2), core 198.45 x 131.76 um, 52.8% at the floorplan, 53.4% at the start with the spares, 55.3% routed | the same die and core, 53.0% at the floorplan, 53.7% at the start with the spares, 55.6% routed |
| Pins | visibility west, tile east, APB and clocks south-west | LEF check passes; LEF byte for byte release 2.2's | the same; LEF byte for byte the ram64 build's |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire on M8 or M9 | the same |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 2.02%, VSS 1.86% (estimate) | VDD 1.00%, VSS 1.37% (estimate) |
| State-file region | one region, under 15% of the core | 40.5 x 40.8 um, 6.3% | 40.6 x 40.8 um, 6.3% |
| State-file port slack | report of all nine ports at SS and FF | worst setup +120.4 ps (SS), hold +20.6 ps (FF) | worst setup +124.7 ps (SS), hold +21.6 ps (FF) |
| Throughput | cycles x lanes per visibility at most 8; the grade at most 4.0 cycles | 4.0 cycles a visibility at L = 2, product 8.0 | the same |
| Logic power | at most 19.0 mW at the workload (`power_mw` less `macro_power_mw`) | 18.77 mW | 18.74 mW |
| Power at the workload | | 57.87 mW, 39.09 mW of it the SRAMs with their allowance; 48.14 mW with facets 4 to 7 disabled (logic 17.77 mW) (estimates) | 78.91 mW, 60.17 mW of it the SRAMs with their allowance (own 20.17 mW behind the wrapper gates); 69.14 mW with facets 4 to 7 disabled (logic 17.71 mW) (estimates) |
| Current per rail | for the chip's grid and bumps | 82.7 mA | 112.7 mA |
| Hold buffers | at most 1,000 | 692: 283 SRAM, 84 scan, 3 crossing, 322 functional (290 on input paths) | 912: 334 SRAM, 115 scan, 26 crossing, 437 functional (359 on input paths) |
| Spare cells | 64 groups of 17 or more, no cell more than 20 um from a group; ram32 two in each tile channel | 64 groups, 1,088 cells, 152.0 um2; largest distance 16.8 um | 78 groups, 1,326 cells, 185.0 um2, 2 in each of 8 channels; largest distance 14.9 um |
| Size | about 50,000 placed cells | 48,834 placed with the spares | 49,990 placed with the spares |

Nothing stands in `signoff/pending` or `tb/pending`. The verification gaps
that no check fails on are listed in `doc/verification.rst`, and the
limitations that an integrator needs in `doc/integration.rst`. Open and
known weak points:

- Hold at FF is thin in both builds: +2.9 ps in the ram64 build (lane 0's
  `rotated_q3_q[0]` into tile 3's `read_q_q[0]`) and +3.7 ps in the ram32
  build (tile 5's `result_q[42]` into its Q macro), against +5.7 and +5.3
  ps in release 4.0.
- The ram64 layout's VDD drop rose from 1.28% to 2.02%, at a run of lane
  0's clock leaf buffers at the east end of a row at (131.2, 91.5) um,
  where the rails are fed from one side; a chip carrying it has 0.98% left
  (`doc/integration.rst` section 4.3).
- The ram32 build needs its own clock settings (a 40 ps leaf slew aim and
  a 10 ps lower edge of the SRAM offset window), set from four trials after
  the builder's default tree of the new placement took the logic power to
  19.16 mW; its logic power is 18.74 mW, 0.26 mW under the limit, and its
  setup slack +44.9 ps, under the 60 ps that a fix with the spares needs
  at its worst endpoints. The ram64 build was not tried with them.
- The views check takes clock-to-output times from paths that start inside
  the slice, and judges the three paths from the reset ports apart by their
  latest pin-to-pin delay alone, since the constraints hold no early check
  on them.
- The reset unit test lets `rst_n` fall only with the pause set and the
  FIFO not full, and holds reads alone across `presetn`; a read that the
  master still holds when `presetn` ends is served after it. Its drains
  carry zero tiles, so a beat left from before a reset is caught by
  `tvalid`, `tlast` or the beat count and never by its data.
- The mutant `request_no_reset` (the clear request register without its
  reset) is still caught only by the pause unit test. The bench case
  `clear_request_reset` puts `rst_n` on each cycle around the request, and a
  trace of every port in every cycle showed no difference on that mutant:
  with the reset, the post-reset clear has set the flag that the stale
  request would set.
- The unit tests of the control unit, one tile and the pause read the
  64-bit macro's array, so they run on the ram64 wrapper alone; the ram32
  wrapper is covered by its own unit test and by the bench and gate-level
  runs of `signoff/frg_slice_ram32.toml`.
- The macro models give read data on the read's clock edge without the
  Liberty's 218 ps, and the ram32 model behind its gate holds its read data
  between accesses where the 64-bit model drives X, so the four-state runs
  of the ram32 build show less of a read used at the wrong time.
- The equivalence checker proves both builds' final netlists equal to the
  RTL, but on a copy of the ram32 build's final netlist with one gate
  changed (in tile 0 or in the drain) it finds no relation between the
  registers and gives no answer, where on the ram64 build it finds the
  difference. The bad case therefore accepts "not proven" on the ram32
  build, and shows no counterexample there.
- The integration notes give run 031's clock, reset-path and drop figures
  (sections 2.1, 3.1, 4.3 and 18); their other figures (chains, views,
  spare slack) are still release 3.1's.
- Two mutants of the sign-off command's draw survive (a CORDIC sine bit
  that never reaches the kept bits, and facet 7's odd phasor written with
  a stuck lane bit that its own write-back overwrites before any read),
  each reasoned and probed to change no output at L = 2.
- The sign-off command's register-transfer check rests on 20,000 random
  cycles for about 216 of some 35,750 compare points in both builds.
- Earlier points stay: the plan's spare window pitch of 18 um is not
  reached (the 20 um bound is); the repair buffers were traced to their
  units but none was cut at its cause; the shift-mode Liberty views differ
  from the functional ones by under 2 ps; counted from the Liberty view's
  early latency, the visibility and scan inputs' hold reads short at FF
  (`doc/integration.rst` section 2.3); the geometry unit stays far above
  the requirement's estimate of 5,000 cells; and L = 4 loses 18 cycles at
  every back-to-back 32-channel baseline (2.47 cycles a visibility on the
  workload).

## Hand-off views

`make views` builds the hand-off views of the ram64 build from a clean
checkout into `build/views/`, and `make views MEMORY=ram32` those of the
ram32 build into `build/ram32/views/`, rebuilding the layout first where it
is missing: the GDS, the LEF abstract, the sign-off netlist with its scan
chains, the SPEF of the slow and fast corners, the Liberty views of the
func and shift modes at both corners, the SDC of the func and shift modes,
the state-file region and port report, and `frg_slice_spares.csv` listing
every spare cell with its place and group, with `manifest.csv` giving each
file's size, checksum, commit and run (`make views RUN=028`). None of them
is committed. The LEF closes M1 to M8 over the whole die and M9 but for the
VDD and VSS straps, which the chip's router reaches there. `make
views-check` compares each Liberty view with the build's own extracted
timing at every port group in its mode and corner, `make check-lef` holds
the LEF to the floorplan, and `make lef-same` holds it to release 2.2's,
which every release since shares, so both builds' abstracts are byte for
byte the same. Their use and limits are in `doc/integration.rst`.

## Tests

The test command, which CI runs, is

    make ci

It runs five lanes side by side: the model's self-test, the regeneration
and comparison of the 23 bench cases, the check that `design_ram32.json` is
what `scripts/design_ram32.py` makes of `design.json`, and the unit tests at
L = 2 (control, state file, lanes and tiles, one tile with its word gates,
the geometry unit against the model, a table rewrite during a pause, the
facet enable, the mutant survivors, the handshakes while a reset is
asserted and a reset in a stalled drain, the ram64 wrapper during scan
shift and the ram32 wrapper); the sign-off command's lock, design, bench,
mutant and coverage checks on the ram64 configuration and its lock, design
and bench checks on the ram32 configuration, the four-state reset check of
both builds, and the faulty copy of the drain (its output queue count left
out of the reset) that this check and the reset unit test must fail; for
each build, synthesis and
the flow through global placement with the floorplan and scan check, the
equivalence proof of the placed netlist against the RTL and the sign-off
command's early check on the placed DEF; and the LEF check's faulty cases.
`make test` runs the parts that need only the sources, with every unit test
at L = 1, 2 and 4 and the four-state reset check.

`make signoff` rebuilds both builds from a clean checkout to their ECO
stages' GDS side by side, writes their views, and runs the whole sign-off
command on each configuration in turn, with its second power workload
(`-D workload=workload_half`), beside the own scripts on each build: clock
check, state-file report, scan flush and chain trace of the final netlist,
SLVT share, outline, floorplan, LEF, LEF against release 2.2 and views
checks, hold-buffer report with its limit, repair-buffer report, power by
part on both workloads, spare report with its faulty copy, unit count, and
the equivalence proof of the final netlist with its register map and its
bad case. It also runs the unit tests at L = 1, 2 and 4, the ram32
wrapper's faulty copies, the design file's bad case, the four-state reset
check of both builds, the faulty copies of the top and the drain for the
reset checks, and the hand mutants of the facet enable and of the
tile clear, each with its bad case. `make channel-congestion` gives a
build's channel usage at global route, and `make area-by-kind` the area by
unit and kind.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, the router, the simulator and
the equivalence checker are named in `tools/README.rst`, with their versions
and the step each runs. Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout and the ASAP7 kit are used as
installed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/ram32/` the ram32 build's SRAM wrapper |
| `tb/`, `tests/` | testbench, cell and SRAM models, unit tests, generated cases |
| `model/` | bit-exact C reference model and case generator |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | layout flow settings and hooks (build selection, floorplan, grid, scan, clock tree, routing, ECO) |
| `signoff/` | sign-off configurations of both builds, locked limits, open items, own checks |
| `doc/` | specification, interface, review table, verification, integration notes |
| `runs/` | table of runs and a record of each that decided something |
| `tools/` | everything that names the project's tools |
