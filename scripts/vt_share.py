#!/usr/bin/env python3
# ---------------------------------------------------------------
# vt_share.py    Share of SLVT cells in a layout
# ---------------------------------------------------------------

import argparse
import re
import sys

SLVT_LIMIT_PCT = 28.0

STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_")
VT_NAME = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    print(f"FAIL vt-share: {text}")
    sys.exit(1)


def read_components(path, macros):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    declared = None
    masters = []
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}:{number}: unparsed COMPONENTS line")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            if words[0] == "-":
                if len(words) < 3 or not re.match(r"^[A-Za-z_]\w*$", words[2]):
                    fail(f"{path}:{number}: unparsed component line")
                masters.append(words[2])
            elif words[0] not in ("+", ";") and not line.startswith((" ", "\t")):
                fail(f"{path}:{number}: unparsed line in COMPONENTS")

    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if inside:
        fail(f"{path} ends inside COMPONENTS")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and lists {len(masters)}")

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macro = 0
    for master in masters:
        if master in macros:
            macro += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            match = STANDARD_CELL.match(master)
            if not match:
                fail(f"{path}: master {master} is neither a standard cell nor a known macro")
            counts[match.group(2)] += 1
    return counts, physical, macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", default=["fakeram7_256x256"])
    arguments = parser.parse_args()

    counts, physical, macro = read_components(arguments.def_file, set(arguments.macro))
    total = sum(counts.values())
    if total == 0:
        fail(f"{arguments.def_file} holds no logic cells")

    print(f"Layout {arguments.def_file}")
    print("Counted: every standard cell with a logic function, flops and clock gates included.")
    print(f"Left out: {macro} macros and {physical} tap, filler and decap cells.")
    print()
    print(f"{'Vt':<6}  {'Cells':>7}  {'Share':>7}")
    for key in ("L", "R", "SL"):
        print(f"{VT_NAME[key]:<6}  {counts[key]:>7}  {100.0 * counts[key] / total:>6.2f}%")
    print(f"{'Total':<6}  {total:>7}")
    print()

    share = 100.0 * counts["SL"] / total
    for key in ("L", "R", "SL"):
        print(f"FIGURE vt_{VT_NAME[key].lower()}_cells {counts[key]}")
    print(f"FIGURE vt_cells {total}")
    print(f"FIGURE vt_slvt_pct {share:.2f}")

    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT is {share:.2f}% of {total} cells, over {SLVT_LIMIT_PCT:.0f}%")
    print(f"PASS vt-share: SLVT is {share:.2f}% of {total} cells (limit {SLVT_LIMIT_PCT:.0f}%)")


if __name__ == "__main__":
    main()
