#!/usr/bin/env python3
# ---------------------------------------------------------------
# sim_netlist.py    Netlist copy for gate-level simulation
# ---------------------------------------------------------------

import argparse
import re
import sys

# The kit ships behavioural models for the RVT cells only. LVT and SLVT
# cells have the same function, so the copy names their RVT twins. The
# clock gate keeps its name because the project models it itself.
FLAVOUR = re.compile(r"\b(?!ICG)([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")

# taps and other cells without pins
PHYSICAL = re.compile(r"^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\);\n", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+hru\b", text, re.M):
        sys.exit(f"{arguments.netlist}: no module hru")

    text, removed = PHYSICAL.subn("", text)
    text, renamed = FLAVOUR.subn(r"\1_ASAP7_75t_R", text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.output}: {removed} cells without pins left out, {renamed} renamed to their RVT models")


if __name__ == "__main__":
    main()
