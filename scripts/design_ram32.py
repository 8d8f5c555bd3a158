#!/usr/bin/env python3
# ============================================================================
# design_ram32.py
# Design file of the ram32 build, from design.json
# ============================================================================

import argparse
import json
import sys

WRAPPER = "rtl/frg_sram_256x64.sv"
WRAPPER_RAM32 = "rtl/ram32/frg_sram_256x64.sv"
MACROS = ["fakeram_256x64"]
MACROS_RAM32 = ["fakeram7_256x32"]


def fail(message):
    print(f"FAIL  ram32 design file: {message}")
    sys.exit(1)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"{old} is not in the design file exactly once")
    return text.replace(old, new)


# The text is edited in place, so that the two files differ in two lines
# only, and the result is then read back and compared key by key
def generate(text):
    design = json.loads(text)
    if design["files"].count(WRAPPER) != 1:
        fail(f"{WRAPPER} is not in the file list exactly once")
    if design["macros"] != MACROS:
        fail(f"macros are {design['macros']}, not {MACROS}")

    text = replace_once(text, json.dumps(WRAPPER), json.dumps(WRAPPER_RAM32))
    text = replace_once(text, f'"macros": {json.dumps(MACROS)}', f'"macros": {json.dumps(MACROS_RAM32)}')

    expected = dict(design)
    expected["files"] = [WRAPPER_RAM32 if name == WRAPPER else name for name in design["files"]]
    expected["macros"] = MACROS_RAM32
    if json.loads(text) != expected:
        fail("the edited text does not read back as the design with the two changes")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", help="file to write")
    parser.add_argument("--check", help="committed file that must equal the generated one")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = generate(handle.read())

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"wrote {args.out} from {args.design}")

    if args.check:
        try:
            with open(args.check) as handle:
                committed = handle.read()
        except OSError as error:
            fail(str(error))
        if committed != text:
            fail(f"{args.check} is stale against {args.design}, run make design-ram32")
        print(f"PASS  ram32 design file: {args.check} matches {args.design}")


if __name__ == "__main__":
    main()
