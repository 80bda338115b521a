#!/usr/bin/env python3
# ---------------------------------------------------------------
# saif_pins.py    Net activity of a flat netlist given to cell pins
# ---------------------------------------------------------------

# The simulator writes the activity of a gate-level netlist by net, while
# the timer's SAIF reader takes it by instance pin. Every pin of a cell
# takes the activity of the net that it is connected to.

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ENTRY = re.compile(r"^\((\S+)\s+(\(T0 .*)\)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(text):
    print(f"FAIL idle-power: {text}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//.*", "", text)

    cells = []
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{' '.join(statement.split())[:120]}'")
        master, name, body = match.groups()
        pins = []
        for pin, connection in PIN.findall(body):
            if connection.startswith("{"):
                bits = [plain(bit) for bit in connection[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", bit))
            elif connection:
                pins.append((pin, plain(connection)))
        cells.append((plain(name), pins))
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def read_saif(path, scope):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    header = []
    activity = {}
    stack = []
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if not stack:
                    fail(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
                continue
            if line.count("(") > line.count(")"):
                words = line[1:].split()
                stack.append((words[0], words[1] if len(words) > 1 else ""))
                continue
            instances = [name for kind, name in stack if kind == "INSTANCE"]
            if not instances:
                header.append(line)
                continue
            if instances != scope or stack[-1][0] != "NET":
                continue
            match = ENTRY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed entry '{line[:120]}'")
            activity[unescape(match.group(1))] = match.group(2)
    if stack:
        fail(f"{path} ends inside a section")
    if not activity:
        fail(f"{path} has no net activity under {'/'.join(scope)}")
    if not any(line.startswith("(DURATION") for line in header):
        fail(f"{path} has no DURATION")
    return header, activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as hru_tb/dut")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    cells = read_netlist(arguments.netlist)
    header, activity = read_saif(arguments.saif, scope)

    pins = 0
    matched = 0
    with open(arguments.output, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            if not line.startswith("(SAIFILE"):
                out.write(line + "\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for net, values in activity.items():
            out.write(f"({escape(net)} {values})\n")
        out.write(")\n")
        for name, connections in cells:
            lines = []
            for pin, net in connections:
                pins += 1
                if net in activity:
                    matched += 1
                    lines.append(f"({escape(pin)} {activity[net]})\n")
            if lines:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n")
                out.writelines(lines)
                out.write(")\n)\n")
        for name in scope:
            out.write(")\n")
        out.write(")\n")

    print(f"{arguments.output}: {matched} of {pins} connected pins given the activity of their net")
    if matched < 0.95 * pins:
        fail(f"only {matched} of {pins} pins found their net in {arguments.saif}")


if __name__ == "__main__":
    main()
