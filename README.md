# Moonsnail-FRG slice `frg_slice`

`frg_slice` is the facet phase rotator and regridder slice of a survey imager
ASIC. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each one
into eight facet frames with exact CORDIC phasors re-seeded every 32 channels,
and adds it into the nearest cell of each facet's 16 x 16 tile, held in eight
256 x 64 SRAMs and read out on a second AXI4-Stream. It is one flat ASAP7
block at 1.0 GHz with one lane (L = 1), about 53,000 placed cells and eight
SRAM macros. The specification is `doc/spec.rst`, the port and register view
`doc/interface.rst`.

![Placement of frg_slice](doc/layout.png)

The picture is the placed design of run 002 (global placement, commit
8b0a7e1): the geometry unit and input on the west, the fenced state file in
the middle band, the tile macros as mirrored pairs on the north and south
edges, the drain between the rows.

## Status

The slice is **not signed off**. The RTL, testbench, model, constraints and
flow through global placement are in place; clock tree, routing and a whole
sign-off run are the next work. Figures below come from the runs named, on
the commits given in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 1.0 GHz | WNS -14.1 ps at global placement | 002 |
| Hold at FF | no violation | not measured yet | |
| APB clock | 100 MHz, asynchronous | constrained, not yet timed after routing | |
| Uncertainty | 30 ps setup, 8 ps hold | in both modes' constraints | |
| Modes | func, scan shift at 100 MHz | both SDCs, `--early` in CI | |
| Port budgets | 400 ps visibility, 500 ps tile, 4.5 ns APB | in the SDCs from the mean clock arrival | |
| Insertion delay, skew | at most 350 ps, 80 ps | not measured yet | |
| SLVT share | at most 35% of cells | 6.9% at placement | 002 |
| Outline | 3:2, 54% at start | 198.4 x 131.8 um core, 1.506, 55.6% after placement | 002 |
| Pins | visibility west, tile east, APB and clocks south-west | floorplan check PASS | 002 |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow, not yet routed | |
| Static IR drop | 3% per rail | not measured yet | |
| State-file region | one region, under 15% of the core | 42.4 x 42.7 um, 6.9% | 002 |
| State-file port slack at SS and FF | report | not yet written | |
| Throughput, cycles x lanes per visibility | at most 8 | 8.0 (L = 1, 8 cycles) | bench workload |
| Size | about 50,000 placed cells | 53,294 | 002 |

What is open stands in `signoff/pending`, with its figure.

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
