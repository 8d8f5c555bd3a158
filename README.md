# Moonsnail-FRG slice `frg_slice`

`frg_slice` is the facet phase rotator and regridder slice of a survey imager
ASIC. It takes baseline visibilities on a 128-bit AXI4-Stream, rotates each one
into eight facet frames with exact CORDIC phasors re-seeded every 32 channels,
and adds it into the nearest cell of each facet's 16 x 16 tile, held in eight
256 x 64 SRAMs and read out on a second AXI4-Stream. It is one flat ASAP7
block at 1.0 GHz with about 54,000 placed cells and eight SRAM macros.

It is built with one lane (L = 1), so it takes one visibility every 8 cycles,
125 million visibilities a second. The lane count sets the rate (one
visibility every 8/L cycles) and was chosen for size, as the specification's
size section explains. The specification is `doc/spec.rst`, the port and
register view `doc/interface.rst`, and the notes for chip integration
`doc/integration.rst`.

![Cells of frg_slice by unit](doc/layout.png)

The picture shows the cells of the routed layout of run 007 (commit 4236042)
by unit, drawn by `make picture`: the input and geometry unit on the west,
the fenced state file in the middle band, the lane east of it, the tile
macros as mirrored pairs on the north and south edges, the drain between the
rows, and the registers in the south-west corner next to their pins. The APB
unit, facet table and top level are flattened by synthesis and are found by
their generated names. Grey cells are clock, hold, repair and scan-enable
buffers.

## Release 1.0

Release 1.0 is commit 976337b. On its layout the sign-off command's release
bars gave `SIGNOFF PASS` with nothing open, and `make signoff` from a clean
clone of it rebuilt the same layout, byte for byte, and reproduced every
figure below (run 008, `runs/008-release.rst`). The figures of this README
come from run 007 (commit 4236042), whose layout the release shares.

## Status

The slice is **signed off**: the whole sign-off command gave `SIGNOFF PASS`
on the routed layout of commit 4236042 (run 007, `runs/007-closure.rst`), and
every own script passed on the same layout. The SRAM macro has a
typical-only Liberty view, so every figure that rests on it (SRAM path
slack, power, IR drop) is an estimate.

The RTL is frozen as of commit 8b0a7e1, and the outline since run 006. The
RTL changes after the freeze are review fixes that run 007's record lists.

The targets of the specification are compared with the measured results of
run 007 below.

| Target | Specification | Measured, run 007 |
|---|---|---|
| Compute clock at SS, setup | 1.0 GHz | +47.5 ps, func SS |
| Hold | no violation at SS and FF, both modes | +8.1 ps at FF, +19.9 ps at SS |
| APB clock | 100 MHz, asynchronous | timed, crossing bounded by max delay |
| Uncertainty | 30 ps setup, 8 ps hold | in both modes' constraints, checked |
| Modes | func, scan shift at 100 MHz | both pass; shift setup +5.05 ns |
| Port budgets | 400 ps visibility, 500 ps tile, 4.5 ns APB | from the mean clock arrival, checked |
| Insertion delay | at most 350 ps, SRAM clock pins included | 258.9 to 281.2 ps at SS, 159.5 to 176.9 ps at FF |
| Skew | at most 80 ps | 20.8 ps at SS, 15.5 ps at FF |
| SLVT share | at most 35% of cells | 6.8% of 54,409 |
| Outline | 3:2, wider east-west, 54% at start; die at most 27,593 um2 | die 202.77 x 136.08 um (27,593 um2), core 198.45 x 131.76 um, 54.0% at start, 56.3% routed |
| Pins | visibility west, tile east, APB and clocks south-west | floorplan and LEF checks pass |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 0.91%, VSS 2.11% (estimate) |
| State-file region | one region, under 15% of the core | 42.4 x 42.7 um, 6.9% |
| State-file port slack | report at SS and FF | worst setup +155.5 ps (SS), hold +9.7 ps (FF) |
| Throughput | cycles x lanes per visibility at most 8 | 8.0: one visibility every 8 cycles at L = 1, 125 million a second |
| Size | about 50,000 placed cells | 54,409 placed (57,743 with taps), 48,955 synthesized |
| Power at the workload | | 43.8 mW, 30.1 mW of it the SRAMs (estimate) |

Nothing stands in `signoff/pending`. The verification gaps that no check
fails on are listed in `doc/verification.rst`, and the limitations that an
integrator needs in `doc/integration.rst`. Open and known weak points:

- Four mutants survive (three change no output at any lane count; one
  would change results at L = 4, which no sign-off bench builds).
- The sign-off command's register-transfer check rests on 20,000 random
  cycles for 350 of 35,561 compare points.
- 391 hold buffers sit on the visibility inputs, whose flops are clocked up
  to 30 ps after the mean clock arrival that the port budget counts from.
- Hold at FF has 8.1 ps of margin.

## Hand-off views

`make views` builds the hand-off views from a clean checkout into
`build/views/`, rebuilding the layout first where it is missing: the GDS, the
LEF abstract, the sign-off netlist with its scan chains, the SPEF and
Liberty view of the slow and fast corners, the SDC of the func and shift
modes, and the state-file region and port report, with `manifest.csv`
giving each file's size, checksum, commit and run (`make views RUN=007`).
None of them is committed. `make views-check` compares the Liberty views with
the block's own extracted timing at every port group, and `make check-lef`
holds the LEF to the floorplan. Their use and limits are in
`doc/integration.rst`.

## Tests

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench cases and compares them,
the unit test of control, state file, lanes and tiles at L = 1, 2 and 4, the
sign-off command's lock, design, bench, coverage and mutant checks, synthesis
and the flow through global placement with its own checks, the floorplan and
scan check and the LEF check's faulty case, the equivalence proof of the
placed netlist against the RTL, and the sign-off command's early check on the
placed DEF. `make test` runs the parts that need only the sources.
`make signoff` rebuilds every stage from a clean checkout to the ECO stage's
GDS, writes the views, runs the whole sign-off command and then the own
scripts: clock check, state-file report, scan flush, SLVT share, outline,
floorplan, LEF and views checks, hold-buffer report, unit count and the
four-state reset check.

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
