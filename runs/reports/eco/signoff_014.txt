# Sign-off command output of run 014 (signoff run signoff/frg_slice_eco.toml -j 8 --record, commit 75ac957) and of its
# second workload (-D workload=workload_half --only bench,power,ir); excerpt, do not edit
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  lock         2 of 2 items passed, 0 s
N/A   antenna      the kit has no antenna rules
PASS  placement    4 of 4 items passed, 31 s
PASS  size         2 of 2 items passed, 42 s
PASS  grid         7 of 7 items passed, 42 s
PASS  structure    7 of 7 items passed, 50 s
PASS  macros       7 of 7 items passed, 112 s
PASS  design       14 of 14 items passed, 127 s
PASS  frozen       7 of 7 items passed, 134 s
PASS  parasitics   3 of 3 items passed, 150 s
PASS  electrical   13 of 13 items passed, 151 s
PASS  slack        36 of 36 items passed, 154 s
PASS  corners      11 of 11 items passed, 155 s
PASS  crossings    5 of 5 items passed, 175 s
PASS  equiv        6 of 6 items passed, 196 s
PASS  lvs          7 of 7 items passed, 220 s
PASS  bench        15 of 15 items passed, 238 s
PASS  exceptions   3 of 3 items passed, 425 s
PASS  clocks       16 of 16 items passed, 426 s
PASS  constrained  19 of 19 items passed, 426 s
PASS  sdc          21 of 21 items passed, 426 s
PASS  coverage     3 of 3 items passed, 526 s
PASS  rtl          7 of 7 items passed, 565 s
PASS  routing      6 of 6 items passed, 582 s
PASS  power        4 of 4 items passed, 601 s
PASS  ir           2 of 2 items passed, 796 s
PASS  drc          3 of 3 items passed, 964 s
PASS  gatesim      22 of 22 items passed, 980 s
PASS  mutants      2 of 2 items passed, 1032 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       19 figures were written to runs/signoff.csv, not compared
figures: bench_cycles_per_visibility=4 bench_lanes=2 bench_window_start_ns=6770.5 bench_window_end_ns=16626 bench_cycles=25243 synth_cells=45773 die_area_um2=27593 core_area_um2=26148 cell_area_um2=8882.8 wire_length_um=3.523e+05 power_mw=59.868 period_ns=1 setup_slack_ns=0.057442 hold_slack_ns=0.008789 timed_endpoints=48510 exceptions=20 excepted_endpoints=9452 max_delays_ns=11 lane_cycles_per_visibility=8
SIGNOFF PASS frg_slice_eco-workload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

PASS  bench        15 of 15 items passed, 38 s
PASS  power        4 of 4 items passed, 299 s
PASS  ir           2 of 2 items passed, 443 s
figures: bench_cycles_per_visibility=4 bench_lanes=2 bench_window_start_ns=6910.5 bench_window_end_ns=16766 bench_cycles=25383 power_mw=49.053
SIGNOFF PARTIAL frg_slice_eco-workload_half (not signed off): 3 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
