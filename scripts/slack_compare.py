#!/usr/bin/env python3
# ---------------------------------------------------------------
# slack_compare.py    Endpoint slacks of two sign-off runs
# ---------------------------------------------------------------
"""Compares the endpoint slacks of two sign-off runs of one design.

Reads the slack rows of the sign-off command's timing table
(timing/MODE/CORNER/sta.tsv) in each run's output folder, register and
port checks alike, takes the worst slack of each endpoint, and prints for each corner the worst setup and hold
before and after, the setup endpoints within 10 and 25 ps of the worst, and
the endpoints that end below their floor: below the floor after, and lower
than before where they were already below it.

A missing table, a table without slack rows, or a slack row that does not
parse ends the run with exit code 1.

    python3 scripts/slack_compare.py --before OUT_A --after OUT_B [--mode func]
"""

import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")


def fail(text):
    print(f"FAIL slack-compare: {text}")
    sys.exit(1)


def read_slacks(folder, mode, corner):
    """Worst setup and hold slack (ps) of each endpoint."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {"setup": {}, "hold": {}}
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            check = {"max": "setup", "min": "hold"}.get(fields[1]) if len(fields) >= 6 else None
            if check is None:
                fail(f"{path}:{number}: slack row not understood: {line.strip()}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack value not understood: {line.strip()}")
            endpoint = fields[5]
            kind = slacks[check]
            kind[endpoint] = min(value, kind.get(endpoint, value))
            rows += 1
    if not rows:
        fail(f"{path} has no slack rows")
    return slacks


def within(values, band):
    worst = min(values.values())
    return sum(1 for value in values.values() if value < worst + band)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="sign-off output folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off output folder of the changed layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-floor", type=float, default=20.0)
    parser.add_argument("--hold-floor", type=float, default=5.0)
    parser.add_argument("--list", type=int, default=12, help="endpoints listed below their floor")
    args = parser.parse_args()

    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    print(f"Endpoint slacks, mode {args.mode}: before {args.before}, after {args.after}")
    print(f"Floors: setup {args.setup_floor} ps, hold {args.hold_floor} ps; an endpoint below its floor "
          "at the start counts where it ends lower than it started")
    print()
    print(f"{'Corner':6}  {'Check':5}  {'Worst before':>12}  {'Worst after':>11}  {'Within 10 ps':>13}  "
          f"{'Within 25 ps':>13}  {'Below floor':>11}")
    listed = []
    for corner in CORNERS:
        before = read_slacks(args.before, args.mode, corner)
        after = read_slacks(args.after, args.mode, corner)
        for check in ("setup", "hold"):
            old, new = before[check], after[check]
            missing = set(old) ^ set(new)
            if missing:
                fail(f"{corner} {check}: {len(missing)} endpoints timed in one run only, such as {sorted(missing)[0]}")
            below = []
            for endpoint, value in new.items():
                bound = min(floors[check], old[endpoint])
                if value < bound:
                    below.append((value, endpoint, old[endpoint]))
            counts = "--", "--"
            if check == "setup":
                counts = (f"{within(old, 10.0)} -> {within(new, 10.0)}", f"{within(old, 25.0)} -> {within(new, 25.0)}")
            print(f"{corner:6}  {check:5}  {min(old.values()):12.1f}  {min(new.values()):11.1f}  {counts[0]:>13}  "
                  f"{counts[1]:>13}  {len(below):11d}")
            for value, endpoint, start in sorted(below)[: args.list]:
                listed.append(f"  {corner} {check} {endpoint}: {start:.1f} -> {value:.1f} ps")
    print()
    print("Endpoints below their floor (worst first, at most %d a check):" % args.list)
    print("\n".join(listed) if listed else "  none")


if __name__ == "__main__":
    main()
