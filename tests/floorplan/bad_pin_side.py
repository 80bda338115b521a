#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_pin_side.py    Floorplan check against a misplaced pin
# ---------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLACED_DEF = os.path.join(ROOT, "build/hru/placed.def")
NETLIST = os.path.join(ROOT, "build/hru/synth.v")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")
PIN = "in_valid"


def run_check(def_file):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"),
         "--def", def_file, "--netlist", NETLIST, "--settings", SETTINGS],
        capture_output=True, text=True, cwd=ROOT)


def move_pin_east(text):
    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+) \S+ \) ;", text, re.M)
    pattern = re.compile(rf"(- {re.escape(PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.S)
    moved, count = pattern.subn(lambda m: m.group(1) + die.group(1) + m.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f"bad_pin_side: pin {PIN} not found in {PLACED_DEF}")
    return moved


def main():
    if not os.path.isfile(PLACED_DEF):
        print(f"bad_pin_side: {PLACED_DEF} is missing; run make place first")
        return 1

    good = run_check(PLACED_DEF)
    if good.returncode != 0:
        print(good.stdout[-2000:])
        print("bad_pin_side: the check fails on the unchanged layout, so the test proves nothing")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        bad_def = os.path.join(folder, "bad_pin_side.def")
        with open(bad_def, "w") as handle:
            handle.write(move_pin_east(open(PLACED_DEF).read()))
        bad = run_check(bad_def)
        missing = run_check(os.path.join(folder, "missing.def"))

    expected = f"MISS pin {PIN} is on the east edge, expected west"
    if bad.returncode == 0 or expected not in bad.stdout:
        print(bad.stdout[-2000:])
        print(f"bad_pin_side: the check passed a layout with {PIN} on the east edge")
        return 1
    if missing.returncode == 0:
        print("bad_pin_side: the check passed without a DEF")
        return 1
    print(f"bad_pin_side: the check failed as it should ({expected}; missing DEF: exit {missing.returncode})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
