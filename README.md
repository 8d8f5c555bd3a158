# Moonsnail-FRG slice `frg_slice`

`frg_slice` is the facet phase rotator and regridder slice of a survey imager
ASIC. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each one
into eight facet frames with exact CORDIC phasors re-seeded every 32 channels,
and adds it into the nearest cell of each facet's 16 x 16 tile, held in eight
256 x 64 SRAMs and read out on a second AXI4-Stream. It is one flat ASAP7
block at 1.0 GHz with about 51,000 placed cells and eight SRAM macros.

It is built with two lanes (L = 2), so it takes one visibility every 4
cycles, 250 million visibilities a second. The lane count sets the rate (one
visibility every 8/L cycles). The specification is `doc/spec.rst`, the port
and register view `doc/interface.rst`, and the notes for chip integration
`doc/integration.rst`.

![Cells of frg_slice by unit](doc/layout.png)

The picture shows the cells of the routed layout of run 014 (commit 75ac957),
release 2.2, by unit, drawn by `make enable-picture`: the input and geometry unit on the west,
the fenced state file in the middle band, lane 0 and lane 1 fenced east of
it between the state file and their tile rows, the tile macros as mirrored
pairs on the north and south edges, the drain between the rows, and the
registers in the south-west corner next to their pins. The APB unit, facet
table and top level are flattened by synthesis and are found by their
generated names. Grey cells are clock, hold, repair and scan-enable buffers.

## Releases

| Release | Commit | Lanes | Rate | Record |
|---|---|---|---|---|
| 2.2 | 6ea1aa1 | 2 | one visibility every 4 cycles, 250 million a second | runs 014 and 015, `runs/015-release.rst` |
| 2.1 | 308198f | 2 | one visibility every 4 cycles, 250 million a second | runs 012 and 013, `runs/013-release.rst` |
| 2.0 | 38d796c | 2 | one visibility every 4 cycles, 250 million a second | runs 010 and 011, `runs/011-release.rst` |
| 1.0 | 976337b | 1 | one visibility every 8 cycles, 125 million a second | runs 007 and 008, `runs/008-release.rst` |

Release 2.2 adds the facet enable register ENABLE (specification section
9.5, interface section 5.4): a facet whose bit is 0 is still visited and
re-seeded, but its tile takes no update and no clock, so its SRAM draws no
power, and its counters do not count. It is made the way a block is changed
after hand-off, as a functional ECO on release 2.1's routed database: 58
cells added at named points, none moved, the pins, outline, clock tree and
LEF unchanged (`runs/014-facet-enable-eco.rst`, and `doc/integration.rst`
section 11 for the chip). The sources of release 2.1 stay as they are, and
the changes to the RTL, model, bench and cases are patches in `eco/` that
make applies to a copy under `build/eco/src`. `make enable` runs the ECO
stage on release 2.1's database and `signoff/frg_slice_eco.toml` signs it
off. The figures of this README come from run 014 (commit 75ac957), whose
layout the release shares. On the release commit the sign-off command's
release bars gave `SIGNOFF PASS` with nothing open on both configurations,
and `make signoff` from a clean clone rebuilt release 2.1 and the ECO byte
for byte and reproduced every figure (run 015, `runs/015-release.rst`).

Release 2.1 is release 2.0 with its area recovered, a drop-in for it: the
same function, rate, die, pins, clock entry, port budgets, limits and views'
format. Clock gates now stand in place of the hold multiplexers of the
widest loaded words (the geometry unit's seed buffer, the input FIFO, the
drain queue and the state file's step fields), so the slice starts at 53.5%
of its core instead of 56.0% (`runs/012-area-recovery.rst`,
`doc/integration.rst` lists what changed for the chip). Its figures come
from run 012 (commit d3bfcc4), whose layout the release shares. On the
release commit the sign-off command's release bars gave `SIGNOFF PASS`
with nothing open, and `make signoff` from a clean clone rebuilt the same
layout byte for byte and reproduced every figure (run 013,
`runs/013-release.rst`).

Release 2.1's layout is rebuilt by every `make signoff`, since the ECO
starts from it, and its own configuration `signoff/frg_slice.toml` is run on
it there. Release 2.0 is the two-lane grade as first released (run 010) and
release 1.0 the one-lane grade (run 007). Each of the three is rebuilt from
its own commit, whose files include the testbench that now stands in the
lock:

    git clone <this repository> frg-2.1 && cd frg-2.1 && git checkout 308198f
    make signoff

    git clone <this repository> frg-2.0 && cd frg-2.0 && git checkout 38d796c
    make signoff

    git clone <this repository> frg-1.0 && cd frg-1.0 && git checkout 976337b
    make signoff

Run 011 did so for release 2.0 and run 008 for release 1.0, and each
reproduced its layout byte for byte.

## Status

Release 2.2 is **signed off**: the whole sign-off command gave `SIGNOFF PASS`
for the ECO's configuration on the layout of commit 75ac957 (run 014,
`runs/014-facet-enable-eco.rst`), with the die-area goal, the grade's rate
goal and the ECO's own goals (no start cell moved or removed, at most 216
cells added) passing, and every own script passed on the same layout.
Release 2.1's configuration still passes on its own layout, from which the
ECO starts (run 012). The SRAM macro has a typical-only Liberty view, so
every figure that rests on it (SRAM path slack, power, IR drop) is an
estimate.

The targets of the specification are compared with the measured results of
run 014 below.

| Target | Specification | Measured, run 014 |
|---|---|---|
| Compute clock at SS, setup | 1.0 GHz | +57.4 ps, func SS |
| Hold | no violation at SS and FF, both modes | +8.8 ps at FF, +26.8 ps at SS |
| APB clock | 100 MHz, asynchronous | timed, crossing bounded by max delay |
| Uncertainty | 30 ps setup, 8 ps hold | in both modes' constraints, checked |
| Modes | func, scan shift at 100 MHz | both pass; shift setup +5.01 ns |
| Port budgets | 400 ps visibility, 500 ps tile, 4.5 ns APB | from the mean clock arrival, checked |
| Insertion delay | at most 350 ps, SRAM clock pins included | 252.0 to 285.6 ps at SS, 152.7 to 177.6 ps at FF |
| Skew | at most 80 ps | 30.9 ps at SS, 22.8 ps at FF |
| SLVT share | at most 35% of cells | 7.4% of 51,053 |
| Outline | 3:2, wider east-west, at most 54.0% at start; die at most 27,593 um2 | die 202.77 x 136.08 um (27,593 um2), core 198.45 x 131.76 um, 53.5% at start, 55.8% routed |
| Pins | visibility west, tile east, APB and clocks south-west | unchanged from release 2.1 (frozen check); LEF check passes and the LEF is identical |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.62%, VSS 1.75% (estimate) |
| State-file region | one region, under 15% of the core | 40.5 x 40.8 um, 6.3% |
| State-file port slack | report of all nine ports at SS and FF | worst setup +102.5 ps (SS), hold +14.5 ps (FF), each row's paths named |
| Throughput | cycles x lanes per visibility at most 8; the grade at most 4.0 cycles | 4.0 cycles a visibility at L = 2, product 8.0, also with facets 4 to 7 disabled |
| Size | about 50,000 placed cells | 51,053 placed (54,387 with taps) |
| ECO | no start cell moved; added cells at most 1% of placed cells and twice the trial's 108 | 58 added, 0 moved, removed or resized |
| Power at the workload | | 59.9 mW, 39.1 mW of it the SRAMs with their allowance; 49.1 mW with facets 4 to 7 disabled, where the macros' own power falls from 19.1 to 10.4 mW (estimates) |

Nothing stands in `signoff/pending` or `tb/pending`. The verification gaps
that no check fails on are listed in `doc/verification.rst`, and the
limitations that an integrator needs in `doc/integration.rst`. Open and
known weak points:

- The geometry unit stays far above the requirement's estimate of 5,000
  cells (11,881 placed), because its seed storage and multipliers alone are
  larger; the specification's size section gives the parts.
- 2,072 hold buffers, 420 of them on the visibility inputs. Their causes and
  the fixes measured in trials but not yet taken (input flops one clock-tree
  level higher, chains stitched by clock leaf) are in
  `runs/012-area-recovery.rst`. The visibility inputs' setup slack fell from
  +160.2 to +100.7 ps at release 2.1 because three of those buffers sit on
  the `tuser` pin's stem, where every path from it passes them
  (`runs/014-facet-enable-eco.rst` section 4).
- The ENABLE runs of the bench run at L = 2 only; `presetn` during an
  ENABLE write rests on the RATIO sweep of the shared crossing, and a
  disabled facet's SATS counter is not driven to its limit. The sign-off
  command's mutant draw did not land in the patch, so the patch has nine
  mutants of its own (`make eco-patch-mutants`, all caught). A second draw
  (`--seed 2`) left four survivors in release 2.1's logic, listed in
  `doc/verification.rst` section 6.
- The equivalence checker of CI proves release 2.1's placed netlist, not the
  ECO's; the ECO's netlist is proved against its patched synthesis by the
  sign-off command's `equiv` check.
- Three mutants survive, each reasoned to change no output at L = 2; one
  would change results at L = 4, which no sign-off bench builds. A fourth,
  the SRAM enable left on during scan shift, no top-level bench can see: run
  012c counted it as a survivor and run 012 set it aside. A unit test
  catches it.
- L = 4 is correct but loses about 16 cycles at every 32-channel baseline
  to the geometry unit's first-set latency (2.47 cycles a visibility).
- The sign-off command's register-transfer check rests on 20,000 random
  cycles for 218 of 35,744 compare points of the ECO's netlist.
- Hold at FF has 8.8 ps of margin.

## Hand-off views

`make views` builds the hand-off views from a clean checkout into
`build/views/`, rebuilding the layout first where it is missing: the GDS, the
LEF abstract, the sign-off netlist with its scan chains, the SPEF and
Liberty view of the slow and fast corners, the SDC of the func and shift
modes, and the state-file region and port report, with `manifest.csv`
giving each file's size, checksum, commit and run (`make views RUN=012`).
None of them is committed. The LEF closes M1 to M8 over the whole die and M9
but for the VDD and VSS straps, which the chip's router reaches there.
`make views-check` compares the Liberty views with the block's own extracted
timing at every port group, and `make check-lef` holds the LEF to the
floorplan. Their use and limits are in
`doc/integration.rst`. These are release 2.1's. Release 2.2's are built by
`make enable-views` into `build/views_enable/`, checked by
`make enable-views-check` and `make enable-check-lef`, and
`make enable-lef-same` holds its LEF equal to release 2.1's.

## Tests

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench cases and compares them,
the unit tests (control, state file, lanes and tiles at L = 1, 2 and 4, the
geometry unit against the model at L = 1, 2 and 4 with its set latency, a
table rewrite during a pause with traffic arriving, and the SRAM wrapper
during scan shift), the
sign-off command's lock, design, bench, coverage and mutant checks, synthesis
and the flow through global placement with its own checks, the floorplan and
scan check and the LEF check's faulty case, the equivalence proof of the
placed netlist against the RTL, and the sign-off command's early check on the
placed DEF. It then makes the patched copy of the ECO and runs the sign-off
command's lock, design, bench, coverage and mutant checks of the ECO's
configuration. `make test` runs the parts that need only the sources.
`make signoff` rebuilds release 2.1 from a clean checkout to its ECO stage's
GDS, writes the views, runs the whole sign-off command and then the own
scripts: clock check, state-file report, scan flush, SLVT share, outline,
floorplan, LEF and views checks, hold-buffer report, unit count and the
four-state reset check. It then builds the patched copy, its synthesis and
the facet enable ECO on that layout, runs the ECO's whole sign-off, its
second power workload (`-D workload=workload_half`) and the same own
scripts on the ECO's layout, with the unit test on the patched RTL. `make area-by-kind` gives the area by unit and kind
of a build.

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
| `signoff/` | sign-off configuration, locked limits, open items, own checks |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and a record of each that decided something |
| `tools/` | everything that names the project's tools |
