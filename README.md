# Moonsnail-FRG slice `frg_slice`

`frg_slice` is the facet phase rotator and regridder slice of a survey imager
ASIC. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each one
into eight facet frames with exact CORDIC phasors re-seeded every 32 channels,
and adds it into the nearest cell of each facet's 16 x 16 tile, held in eight
256 x 64 SRAMs and read out on a second AXI4-Stream. It is one flat ASAP7
block at 1.0 GHz with one lane (L = 1), about 59,000 placed cells and eight
SRAM macros. The specification is `doc/spec.rst`, the port and register view
`doc/interface.rst`.

![Layout of frg_slice](doc/layout.png)

The picture is the routed layout of run 006 (commit 7982116), drawn by
`make picture` without the power grid and fill: the geometry unit and input
on the west, the fenced state file in the middle band, the tile macros as
mirrored pairs on the north and south edges, the drain between the rows.

## Status

The slice is **signed off**: the whole sign-off command gave `SIGNOFF PASS`
on the routed layout of commit 7982116 (run 006, `runs/006-signoff-pass.rst`),
and the project's own scripts passed on the same layout. The SRAM macro has
a typical-only Liberty view, so every figure that rests on it (SRAM path
slack, power, IR drop) is an estimate.

**RTL freeze.** The RTL is frozen as of commit 8b0a7e1, where the lane count
was set. Later RTL changes need a reason from a report, a review or a
failing test.

The targets of the specification are compared with the measured results
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 1.0 GHz | +45.3 ps, func SS | 006 |
| Hold | no violation at SS and FF, both modes | +8.2 ps at FF, +19.3 ps at SS | 006 |
| APB clock | 100 MHz, asynchronous | timed, crossing bounded by max delay | 006 |
| Uncertainty | 30 ps setup, 8 ps hold | in both modes' constraints, checked | 006 |
| Modes | func, scan shift at 100 MHz | both pass; shift setup +5.02 ns | 006 |
| Port budgets | 400 ps visibility, 500 ps tile, 4.5 ns APB | from the mean clock arrival, checked | 006 |
| Insertion delay | at most 350 ps, SRAM clock pins included | 262.5 to 304.4 ps at SS | 006 |
| Skew | at most 80 ps | 39.4 ps at SS, 23.2 ps at FF (own script); 19.8 ps (sign-off) | 006 |
| SLVT share | at most 35% of cells | 6.7% of 58,813 | 006 |
| Outline | 3:2, wider east-west, 54% at start | 198.45 x 131.76 um core (1.506), 54.5% at start, 57.7% routed | 006 |
| Pins | visibility west, tile east, APB and clocks south-west | floorplan check PASS | 006 |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire on M8 or M9 | 006 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VSS 1.82%, VDD 0.80% (estimate) | 006 |
| State-file region | one region, under 15% of the core | 42.4 x 42.7 um, 6.9% | 006 |
| State-file port slack | report at SS and FF | worst setup +127.6 ps (SS), hold +9.8 ps (FF) | 006 |
| Throughput, cycles x lanes per visibility | at most 8 | 8.0 (L = 1, 8 cycles) | bench workload |
| Size | about 50,000 placed cells | 58,813 placed, 50,343 synthesized | 006 |
| Power at the workload | | 44.1 mW (30.1 mW SRAM, estimate) | 006 |

Nothing stands in `signoff/pending`. The verification gaps that no check
fails on are listed in `doc/verification.rst`; the lane count of 1 and its
reason are in the specification's size section.

## Tests

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench cases and compares them,
the unit test of control and state file at L = 1, 2 and 4, the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis and the
flow through global placement with its own checks, the equivalence proof of
the placed netlist against the RTL, the sign-off command's early check on the
placed DEF, and the floorplan and scan check. `make test` runs the parts that
need only the sources. `make signoff` rebuilds every stage from a clean
checkout and runs the whole sign-off.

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
