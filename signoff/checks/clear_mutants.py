#!/usr/bin/env python3
# ============================================================================
# clear_mutants.py
# Hand mutants of the tile clear against the bench and unit tests
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

# Each mutant is one edit of the RTL: file, text, replacement
MUTANTS = {
    "request_unguarded": ("frg_facet_table.sv",
                          "clear_request_q <= ctrl_write & req_wdata[2] & write_allowed;",
                          "clear_request_q <= ctrl_write & req_wdata[2];"),
    "request_any_ctrl": ("frg_facet_table.sv",
                         "clear_request_q <= ctrl_write & req_wdata[2] & write_allowed;",
                         "clear_request_q <= ctrl_write & write_allowed;"),
    "request_drain_bit": ("frg_facet_table.sv",
                          "clear_request_q <= ctrl_write & req_wdata[2] & write_allowed;",
                          "clear_request_q <= ctrl_write & req_wdata[1] & write_allowed;"),
    "request_no_reset": ("frg_facet_table.sv",
                         "            clear_request_q <= 1'b0;\n",
                         ""),
    "request_early": ("frg_facet_table.sv",
                      "assign clear_request = clear_request_q;",
                      "assign clear_request = ctrl_write & req_wdata[2] & write_allowed;"),
    "request_unwired": ("frg_slice.sv",
                        ".clear_request      (clear_request),",
                        ".clear_request      (1'b0),"),
    "flag_not_set": ("frg_ctrl.sv",
                     "if (clear_request) begin\n                clearing_q <= 1'b1;",
                     "if (clear_request) begin\n                clearing_q <= clearing_q;"),
    "shared_load": ("frg_ctrl.sv",
                    "if (clearing_q) begin",
                    "if (clearing_q | clear_request) begin"),
    "start_unblocked": ("frg_ctrl.sv",
                        " | drain_active | clearing_q;",
                        " | drain_active;"),
    "start_blocked_by_request": ("frg_ctrl.sv",
                                 " | drain_active | clearing_q;",
                                 " | drain_active | clear_request;"),
}

# An edit that changes no logic, which the check must report as a survivor
NULL_MUTANT = ("frg_ctrl.sv",
               "// The request sets the flag through its next state alone.",
               "// The request sets the flag alone.")

# Unit tests of the changed units: testbench, top module, lane count
UNITS = [
    ("frg_core_tb.sv", "frg_core_tb", 2),
    ("frg_pause_tb.sv", "frg_pause_tb", None),
]


def verilate(arguments, folder, top, files, parameters):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--top-module", top, "--Mdir", folder] + parameters + files
    return subprocess.run(command, capture_output=True, text=True).returncode == 0


def bench_runs(design, source, every):
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = [word for word in entry.split() if not word.startswith("+cases=")]
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        names = ",".join(tests).split(",")
        if every or any(name.startswith("clear") for name in names):
            runs.append(words + [f"+cases={source}/tests/cases/", "+period_ns=1.0"])
    return runs


def passed(stdout, mark):
    # The simulator's own closing lines start with a dash
    lines = [line for line in stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if any(line.startswith(f"{mark} FAIL") for line in lines):
        return False
    return any(line.startswith(f"{mark} PASS") for line in lines)


def failed_cases(stdout, mark, names):
    # A run prints "case NAME: N cycles" as each case ends, after its own
    # failures, so a failure belongs to the next case line. A run that stops
    # on its failures prints no line for the case that it stopped in, which
    # is the one after the last case ended.
    cases = []
    pending = False
    last = -1
    for line in stdout.splitlines():
        if line.startswith(f"{mark} FAIL") and not line.rstrip().endswith("checks failed"):
            pending = True
        elif line.startswith("case ") and ":" in line:
            name = line[len("case "):line.index(":")]
            if pending:
                cases.append(name)
            pending = False
            if name in names:
                last = names.index(name)
    if pending:
        cases.append(names[last + 1] if last + 1 < len(names) else "end of run")
    return cases


def first_failure(stdout, mark):
    for line in stdout.splitlines():
        if line.startswith(f"{mark} FAIL"):
            return line.strip()
    return ""


def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return None
    return result.stdout


def check_bench(arguments, folder, rtl, runs):
    models = [os.path.join(arguments.source, "tb", name)
              for name in ("fakeram_256x64.sv", os.path.join("cells", "ICGx1_ASAP7_75t_L.sv"))]
    bench = os.path.join(arguments.source, "tb", "frg_slice_tb.sv")
    objects = os.path.join(folder, "bench")
    if not verilate(arguments, objects, "frg_slice_tb", [bench] + models + rtl, []):
        return "build failed"

    failed = []
    for plusargs in runs:
        stdout = run([os.path.join(objects, "Vfrg_slice_tb")] + plusargs)
        name = " ".join(word for word in plusargs if word.startswith("+test="))[len("+test="):]
        if stdout is None:
            failed.append(name + " (time-out)")
        elif not passed(stdout, "BENCH"):
            failed.extend(failed_cases(stdout, "BENCH", name.split(",")) or [name])
    return "caught by " + ", ".join(failed) if failed else "SURVIVED"


def check_units(arguments, folder, rtl, model_object):
    models = [os.path.join(arguments.source, "tb", name)
              for name in ("fakeram_256x64.sv", os.path.join("cells", "ICGx1_ASAP7_75t_L.sv"))]
    failed = []
    for file, top, lanes in UNITS:
        objects = os.path.join(folder, top)
        parameters = [f"-GLANES={lanes}"] if lanes else []
        files = [os.path.join(arguments.source, "tests", "unit", file)] + models + rtl + [model_object]
        if not verilate(arguments, objects, top, files, parameters):
            return "build failed"
        stdout = run([os.path.join(objects, "V" + top), "+seed=1"])
        if stdout is None:
            failed.append(f"{top} (time-out)")
        elif not passed(stdout, "UNIT"):
            failed.append(f"{top}: {first_failure(stdout, 'UNIT')}")
    return "caught by " + "; ".join(failed) if failed else "SURVIVED"


def make_mutant(name, arguments, design):
    file, text, replacement = NULL_MUTANT if name == "null" else MUTANTS[name]
    folder = os.path.join(arguments.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(arguments.source, "rtl"), os.path.join(folder, "rtl"))

    path = os.path.join(folder, "rtl", file)
    with open(path) as handle:
        original = handle.read()
    if original.count(text) != 1:
        return folder, None
    with open(path, "w") as handle:
        handle.write(original.replace(text, replacement))

    rtl = [os.path.join(folder, "rtl", os.path.basename(entry)) for entry in design["files"]]
    return folder, rtl


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the sources")
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--null", action="store_true", help="run only the edit that changes nothing")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run this mutant alone")
    parser.add_argument("--all-runs", action="store_true",
                        help="every bench run, not only the clear runs")
    parser.add_argument("--report", help="text file for the result")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    os.makedirs(arguments.work, exist_ok=True)

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    runs = bench_runs(design, arguments.source, arguments.all_runs)
    if not runs:
        say("no clear run in the design's bench: a mutant check without runs cannot pass")
        return 1
    say("Checks: bench runs " + "; ".join(" ".join(run) for run in runs))
    say("then, for a mutant that the bench misses, the unit tests " +
        ", ".join(f"{top}" + (f" at L = {lanes}" if lanes else "") for _, top, lanes in UNITS) + ", seed 1")

    model_object = os.path.join(arguments.work, "frg_model.o")
    compiled = subprocess.run(["gcc", "-O2", "-std=c99", "-c", "-o", model_object,
                               os.path.join(arguments.source, "model", "frg_model.c")])
    if compiled.returncode:
        say("model did not compile")
        return 1

    names = ["null"] if arguments.null else [arguments.mutant] if arguments.mutant else list(MUTANTS)
    survivors = 0
    for name in names:
        folder, rtl = make_mutant(name, arguments, design)
        if rtl is None:
            verdict = "not applied"
        else:
            verdict = check_bench(arguments, folder, rtl, runs)
            if verdict == "SURVIVED":
                verdict = check_units(arguments, folder, rtl, model_object)
        say(f"{name:<26} {verdict}")
        if not verdict.startswith("caught"):
            survivors += 1
    say(f"{len(names) - survivors} of {len(names)} mutants of the tile clear caught")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
