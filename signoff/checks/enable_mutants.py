#!/usr/bin/env python3
# ============================================================================
# enable_mutants.py
# Hand mutants of the facet enable logic against the bench
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

# Each mutant is one edit of the RTL: file, text, replacement
MUTANTS = {
    "mask_removed": ("frg_lane.sv",
                     "assign enabled2 = facet_enable[FACET_BASE | 3'(facet2_q)];",
                     "assign enabled2 = 1'b1;"),
    "drop_unmasked": ("frg_lane.sv",
                      "drop_valid_q <= valid2_q & ~in_tile2_q & enabled2;",
                      "drop_valid_q <= valid2_q & ~in_tile2_q;"),
    "update_unmasked": ("frg_lane.sv",
                        "upd_valid_q  <= valid2_q & in_tile2_q & enabled2;",
                        "upd_valid_q  <= valid2_q & in_tile2_q;"),
    "wrong_facet": ("frg_lane.sv",
                    "assign enabled2 = facet_enable[FACET_BASE | 3'(facet2_q)];",
                    "assign enabled2 = facet_enable[FACET_BASE | 3'(facet2_q ^ 1'b1)];"),
    "unmapped": ("frg_facet_table.sv",
                 "assign guarded = is_ratio | is_enable | ",
                 "assign guarded = is_ratio | "),
    "write_unguarded": ("frg_facet_table.sv",
                        "| (req_write & guarded & ~write_allowed);",
                        "| (req_write & guarded & ~write_allowed & ~is_enable);"),
    "reset_zero": ("frg_facet_table.sv",
                   "assign enable_data = reset ? 8'hFF : req_wdata[7:0];",
                   "assign enable_data = reset ? 8'h00 : req_wdata[7:0];"),
    "read_missing": ("frg_facet_table.sv",
                     "read_word = {24'b0, enable_q};",
                     "read_word = '0;"),
    "any_write_loads": ("frg_facet_table.sv",
                        ".enable      (write_accepted & is_enable),",
                        ".enable      (write_accepted),"),
}

# An edit that changes no logic, which the check must report as a survivor
NULL_MUTANT = ("frg_lane.sv", "// Facets switched off in ENABLE keep their visits", "// Facets off keep their visits")

RUNS = ["enable", "enable_resets", "workload_half"]


def run_mutant(name, arguments, design):
    file, text, replacement = NULL_MUTANT if name == "null" else MUTANTS[name]
    folder = os.path.join(arguments.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(arguments.root, "rtl"), os.path.join(folder, "rtl"))

    path = os.path.join(folder, "rtl", file)
    with open(path) as handle:
        original = handle.read()
    if original.count(text) != 1:
        return "not applied"
    with open(path, "w") as handle:
        handle.write(original.replace(text, replacement))

    rtl = [os.path.join(folder, "rtl", os.path.basename(entry)) for entry in design["files"]]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
         "--top-module", "frg_slice_tb", "--Mdir", os.path.join(folder, "obj"),
         os.path.join(arguments.root, "tb", "frg_slice_tb.sv"),
         os.path.join(arguments.root, "tb", "fakeram_256x64.sv"),
         os.path.join(arguments.root, "tb", "cells", "ICGx1_ASAP7_75t_L.sv")] + rtl,
        capture_output=True, text=True)
    if build.returncode:
        return "build failed"

    failed = []
    for test in RUNS:
        run = subprocess.run(
            [os.path.join(folder, "obj", "Vfrg_slice_tb"), f"+test={test}",
             f"+cases={arguments.root}/tests/cases/", "+period_ns=1.0"],
            capture_output=True, text=True, timeout=600)
        # The simulator's own closing lines start with a dash
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
            failed.append(test)
    return "caught by " + ", ".join(failed) if failed else "SURVIVED"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--null", action="store_true", help="run only the edit that changes nothing")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    names = ["null"] if arguments.null else list(MUTANTS)
    survivors = 0
    for name in names:
        verdict = run_mutant(name, arguments, design)
        print(f"{name:<18} {verdict}", flush=True)
        if not verdict.startswith("caught"):
            survivors += 1
    print(f"{len(names) - survivors} of {len(names)} mutants of the facet enable logic caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
