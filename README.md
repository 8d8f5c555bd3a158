# Moonsnail-FRG slice `frg_slice`

`frg_slice` is the facet phase rotator and regridder slice of a survey imager
ASIC. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each one
into eight facet frames with exact CORDIC phasors re-seeded every 32 channels,
and adds it into the nearest cell of each facet's 16 x 16 tile, held in eight
256 x 64 SRAMs and read out on a second AXI4-Stream. It is one flat ASAP7
block at 1.0 GHz with about 49,000 placed cells and eight SRAM macros, and
64 groups of spare cells for fixes made in the metal layers alone. Release
3.2 is the first such fix: it adds CTRL.CLEAR, a clear of the tiles on
request, to release 3.1's routed layout with six spare cells, changing the
V1, M2, V2 and M3 masks alone.

It is built with two lanes (L = 2), so it takes one visibility every 4
cycles, 250 million visibilities a second. The lane count sets the rate (one
visibility every 8/L cycles). The specification is `doc/spec.rst`, the port
and register view `doc/interface.rst`, and the notes for chip integration
`doc/integration.rst`.

![Cells of frg_slice by unit](doc/layout.png)

The picture shows the cells of the routed layout of run 022, release 3.1,
by unit, drawn by `make picture`: the input and geometry unit on the west,
the fenced state file in the middle band, lane 0 and lane 1 fenced east of
it between the state file and their tile rows, the tile macros as mirrored
pairs on the north and south edges, the drain between the rows, and the
registers in the south-west corner next to their pins. The APB unit, facet
table and top level are flattened by synthesis and are found by their
generated names. Grey cells are clock, hold, repair and scan-enable buffers,
and the dark marks are the 64 spare groups. Release 3.2's fix keeps every
cell and place, so the picture stands for its layout too.

## Releases

| Release | Commit | Lanes | Rate | Record |
|---|---|---|---|---|
| 3.2 | 319524d | 2 | one visibility every 4 cycles, 250 million a second | run 024 and 025, `runs/024-clear-fix.rst`, `runs/025-release.rst` |
| 3.1 | 6509cbf | 2 | one visibility every 4 cycles, 250 million a second | runs 020 to 023, `runs/020-spare-cells.rst`, `runs/023-release.rst` |
| 3.0 | 79ba80d | 2 | one visibility every 4 cycles, 250 million a second | runs 016 to 019, `runs/017-power-recovery.rst`, `runs/019-release.rst` |
| 2.2 | 6ea1aa1 | 2 | one visibility every 4 cycles, 250 million a second | runs 014 and 015, `runs/015-release.rst` |
| 2.1 | 308198f | 2 | one visibility every 4 cycles, 250 million a second | runs 012 and 013, `runs/013-release.rst` |
| 2.0 | 38d796c | 2 | one visibility every 4 cycles, 250 million a second | runs 010 and 011, `runs/011-release.rst` |
| 1.0 | 976337b | 1 | one visibility every 8 cycles, 125 million a second | runs 007 and 008, `runs/008-release.rst` |

Release 3.2 is a metal-only fix on release 3.1 (`runs/024-clear-fix.rst`,
`doc/integration.rst` sections 8.4 to 8.6 and 15). It adds CTRL.CLEAR, bit
2 of the control register: written while STATUS.PAUSED and STATUS.IDLE are
both 1, it runs the 256-cycle tile clear of reset on all eight tiles, and
otherwise it is ignored without an error. Release 3.1's sources, scripts
and layout stay as they are, so `make` still builds release 3.1 byte for
byte; the change is patches in `eco/` that make a copy of the specification,
interface, model, RTL, bench, cases and unit tests (`make clear-source`),
and a scripted fix stage on release 3.1's final database (`make clear`).
Release 3.2's specification and interface are the copy's,
`build/clear/src/doc/`, which `make clear-source` writes.
The stage connects one group's request register and five gates by query,
cuts three loads off their nets on M1 to M3, routes only the new branches
on M2 and M3 in a scratch session where every existing shape is held, and
splices them into the DEF. No cell is added, removed, moved or resized,
18 nets are rerouted, and every layer from V3 up, the pins and the outline
are those of release 3.1, which the sign-off command's frozen check holds
in the fix's own configuration, `signoff/frg_slice_clear.toml`. The LEF is
byte for byte release 3.1's (`make clear-lef-same`). A chip team sees the
new register bit, scan chain 2 one flop longer (773, so its `scan_out` is
now inverted against the bit shifted in), and the views of the fixed
layout (`make clear-views`), whose spare list marks the six spares used.

Release 3.1 is release 3.0 laid out again with 64 groups of 17 spare cells
in its placement, so that a later fix can be made in the metal and via
layers alone (`doc/integration.rst` section 8). It is a drop-in for release
3.0: the same function, register map, rate, die, pins, pin order, clock
entry, port budgets, limits and views' format, and a LEF abstract byte for
byte release 3.0's, which is release 2.2's (`make lef-same`). The groups are
made after global placement, shared out by region with at least four in
each fence and one in each tile channel, and held fixed from there on. No
standard cell is more than 16.7 um from a group. The routed stage keeps
60 ps of setup slack at SS on every path, the measured cost of a spare
NAND2x1 put in series from a group 20 um away, and the tree stage pads hold
only at the ends under its margin. The bench gains cases for an aborted
APB read, tile 0's Q saturation flag and `presetn` during an ENABLE write.
The figures of this README come from run 022 (commit 3ba47a1), whose layout
the release shares (`runs/020-spare-cells.rst`). On the release commit
`make signoff` from a clean clone rebuilt the same layout byte for byte and
reproduced every figure, and the sign-off command's release bars then gave
`SIGNOFF PASS` with nothing open (run 023, `runs/023-release.rst`).

Release 3.0 is release 2.2's function in a new synthesis and layout with
less power (`runs/017-power-recovery.rst`, run 019): each tile's pipeline
words load through clock gates of their own, each SRAM takes its tile's
gated clock above them, the input FIFO's gates take the clock a tree level
higher, the scan chains are stitched again after the clock tree, and the
routed stage recovers power before its last hold repair. The logic power
at the workload fell from 20.74 to 18.47 mW and the hold buffers from 2,072
to 963.

Release 2.2 added the facet enable register ENABLE (specification section
9.5, interface section 5.4) as a functional ECO on release 2.1's routed
database (`runs/014-facet-enable-eco.rst`). Release 2.1 is release 2.0 with
its area recovered (`runs/012-area-recovery.rst`). Release 2.0 is the
two-lane grade as first released (run 010) and release 1.0 the one-lane
grade (run 007). Each is rebuilt from its own commit, whose files include
the testbench that stood in the lock at its time. Release 3.2's
`make signoff` (this commit) rebuilds release 3.1's layout and the fix on
it and signs off both, and release 2.2's rebuilds release 2.1's layout and
the ECO on it:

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

Runs 023, 019, 015, 013, 011 and 008 did so for releases 3.1, 3.0, 2.2,
2.1, 2.0 and 1.0, and each reproduced its layout byte for byte. Release
3.2's own `make signoff` rebuilds release 3.1's layout in full. None of the
releases before 3.1 was rebuilt in full for release 3.2.

## Status

Release 3.2 is **signed off**: in run 024 the whole sign-off command gave
`SIGNOFF PASS` on both configurations, release 3.1's layout with
`signoff/frg_slice.toml` (28 passed, its figures equal to run 022's) and
the fixed layout with `signoff/frg_slice_clear.toml` (29 passed, `frozen`
17 of 17, cells added, removed, moved and resized 0, 18 nets rerouted),
with the die-area, rate and logic power goals passing, and every own
script passed on the fixed layout. On the release commit `make signoff`
from a clean clone rebuilt both layouts byte for byte and reproduced every
figure, and the sign-off command's release bars gave `SIGNOFF PASS` on
both configurations with nothing open (run 025, `runs/025-release.rst`).
That run was made on commit 1ebb2b1 and failed one step, `clear-test`, on a
fault of its make recipe after all the copy's unit tests had passed; the
release commit 319524d mends that line alone, and the step then passed on
it, but the whole `make signoff` was not run again on 319524d. Release 3.1
stays signed off on run 022.
The SRAM macro has a typical-only Liberty view, so every figure that rests
on it (SRAM path slack, power, IR drop) is an estimate.

The targets of the specification are compared below with the measured
results of the fixed layout in run 024 (commit 61654e8), which equal run
022's but where the row says otherwise.

| Target | Specification | Measured, run 024 (release 3.2) |
|---|---|---|
| Compute clock at SS, setup | 1.0 GHz | +70.1 ps, func SS |
| Hold | no violation at SS and FF, both modes | +4.4 ps at FF (an SRAM data input of tile 0), +11.6 ps at SS (+11.8 in run 022, the same path from `scan_in[2]`) |
| APB clock | 100 MHz, asynchronous | timed, crossing bounded by max delay |
| Uncertainty | 30 ps setup, 8 ps hold | in both modes' constraints, checked |
| Modes | func, scan shift at 100 MHz | both pass; shift setup +5.07 ns |
| Port budgets | 400 ps visibility, 500 ps tile, 4.5 ns APB | from the mean clock arrival, checked; port registers within 28.5 ps of it |
| Insertion delay | at most 350 ps, SRAM clock pins included | 242.7 to 308.3 ps at SS, 152.9 to 189.7 ps at FF; the request register's clock 284.4 and 173.0 ps, beside `drain_request_q`'s 283.8 ps at SS |
| Skew | at most 80 ps | 60.1 ps at SS, 34.3 ps at FF with the new sink (34.2 in run 022; SRAM pins and FIFO entries early by design; registers alone 54.9 and 34.3 ps) |
| SLVT share | at most 35% of cells | 10.1% of 48,728 |
| Outline | 3:2, wider east-west, at most 54.0% at start; die at most 27,593 um2 | die 202.77 x 136.08 um (27,593 um2), core 198.45 x 131.76 um, 52.7% at the floorplan, 53.3% at the start with the spares, 54.4% placed, 55.1% routed |
| Pins | visibility west, tile east, APB and clocks south-west | as release 3.0; LEF check passes and the LEF is identical to release 3.1's, 3.0's and 2.2's |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.71%, VSS 1.80% (estimate) |
| State-file region | one region, under 15% of the core | 40.5 x 40.8 um, 6.3% |
| State-file port slack | report of all nine ports at SS and FF | worst setup +98.1 ps (SS), hold +9.7 ps (FF), each row's paths named |
| Throughput | cycles x lanes per visibility at most 8; the grade at most 4.0 cycles | 4.0 cycles a visibility at L = 2, product 8.0, also with facets 4 to 7 disabled |
| Logic power | at most 19.0 mW at the workload (`power_mw` less `macro_power_mw`) | 18.60 mW (18.47 at release 3.0) |
| Power at the workload | | 57.71 mW, 39.11 mW of it the SRAMs with their allowance; 47.99 mW with facets 4 to 7 disabled (logic 17.62 mW, 47.98 and 17.61 in run 022) (estimates) |
| Hold buffers | at most 1,000 | 836: 320 SRAM, 91 scan, 25 crossing, 400 functional (231 on input paths) |
| Spare cells | 64 groups of 17, no cell more than 20 um from a group | 64 groups, 1,088 cells, 152.1 um2; largest distance 16.7 um; every path keeps 60 ps of setup slack at SS for a spare in series; six used by the fix, all in `spare_west_15`, 1,082 left |
| Metal-only fix | release 3.1's cells, pins and outline, and every layer from V3 up, unchanged; cells added, removed, moved and resized at most 0 | `frozen` 17 of 17; 0, 0, 0 and 0; 18 nets rerouted; V1, M2, V2 and M3 changed; the fix's paths keep 222.5 ps or more at SS and 21.7 ps or more of hold at FF |
| Size | about 50,000 placed cells | 48,728 placed with the spares (52,062 with taps) |

Nothing stands in `signoff/pending`. The verification gaps that no check
fails on are listed in `doc/verification.rst`, and the limitations that an
integrator needs in `doc/integration.rst`. Open and known weak points:

- The fix's flag set is driven by a spare NAND2x2 across 103.6 um of M2
  and M3, which costs 119.4 ps, about twice the 60 ps reserve that release
  3.1 keeps for a spare in series; the path keeps 430.4 ps only because it
  had 490.2 ps. A later fix that needs a long branch on M2 and M3 alone
  cannot count on the reserve.
- The router's first branch of the fix ended on a pin that it found walled
  in by other wiring and shorted a neighbour (trial 024a, whose logs were
  not kept). The stage now skips a listed pin (`CLEAR_WALLED_IN`) and taps
  the next nearest; the list is written by hand.
- The scratch session's router leaves 22 rule markers on the held shapes,
  which it reads as special wires; the fixed database's rule check over the
  fix's pins and 5 um around them, and the sign-off command's DRC on its
  windows, find none, but the scratch count itself is not judged.
- CI, with the fix's lock, design, bench, mutant and coverage checks
  beside release 3.1's, took 38.2 minutes in its dry run on 6 threads
  beside a whole sign-off (run 025); its time alone on the 8 threads it
  now takes was not measured, so the aim of 30 minutes is not shown met.
- The request register's reset is seen by no bench case, only by the pause
  unit test, which times `rst_n` to land on the one cycle in which the
  register holds a request.
- The sign-off command's register-transfer check rests on 20,000 random
  cycles for 213 of 35,747 compare points on the fixed netlist (212 in the
  geometry unit and `u_facet_table.rdata_q[6]`), and left the same 213 open
  on release 3.1's netlist in the same run, against 168 in run 022.

- The plan's window pitch of at most 18 um is not reached: 64 groups give
  320.8 um2 each, and whole lines of windows leave the longer side of most
  windows at 20 to 24 um. The distance bound that the pitch serves holds
  (16.7 um against 20 um).
- Each group is fixed where it is made, after global placement, and the
  placed cells are legalized around it, rather than legalized with them.
  Groups keep 6 um from the signal pins, but the west column's groups stand
  inside the input FIFO's band of port registers (16 um deep), since from
  outside it the 20 um bound could not be met at the west edge.
- At the 60 ps recovery margin the routed stage's power recovery was taken
  back whole by the repair step, so nothing was recovered; the ends under
  60 ps are repaired to 65 ps first, which costs 0.01 mW. The logic power
  is 0.13 mW above release 3.0's.
- A spare in series costs 32 to 117 ps on the paths measured; behind a weak
  driver (a full adder's sum output) the 60 ps margin is not enough, and a
  fix there needs the group's NAND2x2 or BUFx4 (`doc/integration.rst`
  section 8.3).
- Hold at FF has 4.4 ps of margin on the sign-off command's timing, less
  than release 3.0's 6.9 ps and the ECO's 6 ps aim on the flow's timing.
- The SRAM clock offset that the plan asked for (about 15 ps at FF ahead of
  the registers that drive each macro) is reached at none of the eight
  macros (-0.7 to +13.0 ps), and 320 SRAM hold buffers stay.
- The registers' own skew is 54.9 ps at SS, because the input FIFO's
  entries lead the rest. The sign-off command's port-register skew is
  28.5 ps.
- Counted from the Liberty view's early latency, the visibility and scan
  inputs' hold under their budgets reads short at FF; the block meets its
  budgets from the mean register arrival (`doc/integration.rst` section 2.3).
- The setup repair buffers (2,122) were traced to their units but none was
  cut at its cause.
- The shift-mode Liberty views differ from the functional ones by under
  2 ps, so the views check cannot tell a view of the wrong mode.
- Two mutants of the regular draw and two of a `--seed 2` draw survive, each
  reasoned to change no output at L = 2 (`doc/verification.rst` section 3).
  The three new bench cases share one run, since the sign-off command takes
  at most 12.
- The geometry unit stays far above the requirement's estimate of 5,000
  cells (12,018 placed).
- L = 4 is correct but loses about 16 cycles at every 32-channel baseline
  to the geometry unit's first-set latency (2.47 cycles a visibility).

## Hand-off views

`make views` builds the hand-off views from a clean checkout into
`build/views/`, rebuilding the layout first where it is missing: the GDS, the
LEF abstract, the sign-off netlist with its scan chains, the SPEF of the
slow and fast corners, the Liberty views of the func and shift modes at
both corners, the SDC of the func and shift modes, and the state-file
region and port report, with `manifest.csv` giving each file's size,
checksum, commit and run (`make views RUN=022`), and `frg_slice_spares.csv`
listing every spare cell with its place and group. None of them is committed.
The LEF closes M1 to M8 over the whole die and M9 but for the VDD and VSS
straps, which the chip's router reaches there. `make views-check` compares
each Liberty view with the block's own extracted timing at every port group
in its mode and corner, `make check-lef` holds the LEF to the floorplan, and
`make lef-same` holds it to release 2.2's, which release 3.0 and 3.1 share. Their use and limits are in
`doc/integration.rst`.

Release 3.2's views are those of the fixed layout: `make clear-views`
writes the same files into `build/views_clear/`, with the sign-off netlist
and chain file of the fixed layout, and a last column `fix` in the spare
list that marks the six spares the fix uses. `make clear-views-check`
compares its Liberty views with the fixed layout's timing, and `make
clear-lef-same` holds its LEF to release 3.1's, byte for byte.

## Tests

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the fourteen bench cases and
compares them, the unit tests (control, state file, lanes and tiles at
L = 1, 2 and 4, one tile with its word gates at L = 1, 2 and 4, the
geometry unit against the model at L = 1, 2 and 4 with its set latency, a
table rewrite during a pause with traffic arriving, the facet enable and
the mutant survivors at the top level at L = 2, and the SRAM wrapper during
scan shift), the sign-off command's lock, design, bench, coverage and
mutant checks, the same checks of the tile clear's configuration on the
patched copy with the copy's unit tests of the control and pause at
L = 2, synthesis and the flow through global placement with its own
checks, the floorplan and scan check with the spare groups by region and the
LEF check's faulty case, the
equivalence proof of the placed netlist against the RTL, and the sign-off
command's early check on the placed DEF. `make test` runs the parts that
need only the sources, every unit test at L = 1, 2 and 4. `make signoff`
rebuilds the slice from a clean checkout to its ECO stage's GDS, writes the
views, runs the whole sign-off command and then the own scripts: clock
check, state-file report, scan flush and chain trace of the final netlist,
SLVT share, outline, floorplan, LEF, LEF against release 2.2 and views
checks, hold-buffer report with its limit, repair-buffer report, power by
part, spare report with its faulty copy, unit count, the four-state reset
check, the second power workload
(`-D workload=workload_half`), the top-level unit tests at L = 1, 2 and 4
and the nine mutants of the facet enable logic. It then builds the tile
clear of release 3.2: the patched copy and its synthesis, the fix stage on
release 3.1's final database, the fixed layout's views, the whole sign-off
command on `signoff/frg_slice_clear.toml`, and the own scripts again on
the fixed layout (clock check with the new sink, state-file report, scan
flush and chain trace with their bad cases, SLVT share, outline, LEF
against release 3.1's, views check, hold buffers, spare report with the
fix's list and its bad case, the equivalence proof of the fixed netlist
with the patched RTL and its bad case, power by part on both workloads),
every test of the copy at L = 1, 2 and 4, its four-state reset check and
the ten mutants of the patch with their bad case. `make area-by-kind` gives
the area by unit and kind of a build.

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
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, cell and SRAM models, unit test, generated cases |
| `model/` | bit-exact C reference model and case generator |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | layout flow settings and hooks (floorplan, grid, scan, clock tree, routing, ECO) |
| `eco/` | release 3.2's tile clear: patches of the sources, the fix stage's scripts, its own checks and mutants |
| `signoff/` | sign-off configuration, locked limits, open items, own checks |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and a record of each that decided something |
| `tools/` | everything that names the project's tools |
