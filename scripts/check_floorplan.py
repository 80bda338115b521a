#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py    Floorplan, scan and layer check of hru
# ---------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# ===============================================================
# Targets
# ===============================================================

UTILIZATION = 0.62
ASPECT = 1.25
UTILIZATION_TOLERANCE = 0.01
# a stack is as wide as the M9 strap above it, so its center keeps this
# much more than the strip from the pin edge
STACK_HALF_WIDTH = 0.8
ASPECT_TOLERANCE = 0.01
CHANNEL_ROW_MIN = 14.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
SRAM_MASTER = "fakeram7_256x256"
CLK_CHAINS = 15
PCLK_CHAINS = 1
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"FS", "S"}
PIN_SIDES = [
    (r"in_.*", "west"),
    (r"out_.*", "east"),
    (r"apb_.*", "south"),
    (r"(clk|pclk|rst_n|presetn)", "south"),
    (r"scan_.*", "south"),
]
CHANNEL_CELLS = re.compile(r"^(BUF|INV|HB|TAPCELL)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "INV": "A", "HB": "A"}


class CheckError(Exception):
    pass


def fail_read(message):
    print(f"check_floorplan: cannot read input: {message}")
    sys.exit(2)


# ===============================================================
# Flow settings
# ===============================================================

def read_settings(path):
    if not os.path.isfile(path):
        fail_read(f"{path} is missing")
    script = (
        f"source {path}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path "
        "tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                                timeout=60, cwd=os.path.dirname(os.path.dirname(os.path.abspath(path))))
    except (OSError, subprocess.TimeoutExpired) as error:
        fail_read(f"tclsh on {path}: {error}")
    if result.returncode != 0:
        fail_read(f"{path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    for name in ("core_utilization", "core_aspect", "core_width", "core_rows", "signal_layers", "clock_layers", "rail_layers",
                 "strap_width", "macro_halo", "supply_keepout", "channel_keepout", "tech_lef", "cell_lefs", "sram_lef",
                 "scan_chains_clk", "scan_chains_pclk", "async_inputs"):
        if name not in settings:
            fail_read(f"{path} sets no {name}")
    return settings


def tcl_list(value):
    return value.split()


def tcl_dict(value):
    words = value.split()
    return dict(zip(words[0::2], words[1::2]))


# ===============================================================
# LEF
# ===============================================================

def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail_read(f"LEF {path} is missing")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# ===============================================================
# Netlist area
# ===============================================================

def netlist_area(path, macros):
    if not os.path.isfile(path):
        fail_read(f"netlist {path} is missing")
    area = 0.0
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = match.group(1)
        if master not in macros or macros[master]["size"] is None:
            fail_read(f"netlist cell {master} has no LEF size")
        width, height = macros[master]["size"]
        area += width * height
        count += 1
    if count == 0:
        fail_read(f"no cells in {path}")
    return area, count


# ===============================================================
# DEF
# ===============================================================

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        fail_read(f"DEF has no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    if not os.path.isfile(path):
        fail_read(f"DEF {path} is missing")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail_read("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        fail_read("DEF has no rows")
    layout["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
        elif entry.strip():
            unplaced = re.search(r"-\s+(\S+)", entry)
            raise CheckError(f"component {unplaced.group(1) if unplaced else entry.strip()[:40]} is not placed")
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        pins[name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
            "special": special,
        }
    layout["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for match in re.finditer(r"-\s+PLACEMENT([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section(text, "BLOCKAGES")):
            blockages.append(tuple(int(value) / dbu for value in match.groups()[1:]))
    layout["blockages"] = blockages

    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    layout["nets"] = nets

    wires = []
    vias = []
    for entry in section(text, "SPECIALNETS").split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+([^\n]*)", entry):
            layer, width, shape, rest = match.groups()
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest)
            if via and not via.group(1).startswith("("):
                x, y = (int(value) / dbu for value in points[0])
                vias.append((via.group(1), x, y))
            else:
                wires.append((layer, shape, int(width)))
    layout["special_wires"] = wires
    layout["special_vias"] = vias
    return layout


# ===============================================================
# Checks
# ===============================================================

class Report:
    def __init__(self):
        self.misses = []

    def need(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def sram_geometry(layout, macros):
    width, height = macros[SRAM_MASTER]["size"]
    srams = []
    for name, (master, x, y, orient) in layout["components"].items():
        if master != SRAM_MASTER:
            continue
        pins_west = orient in ("N", "FS")
        srams.append({"name": name, "box": (x, y, x + width, y + height), "orient": orient,
                      "edge": x if pins_west else x + width, "side": "west" if pins_west else "east"})
    return srams


def check_outline(layout, settings, synth_area, report):
    report.need(abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-9,
                f"settings: core_utilization is {settings['core_utilization']}, target {UTILIZATION}")
    report.need(abs(float(settings["core_aspect"]) - ASPECT) < 1e-9,
                f"settings: core_aspect is {settings['core_aspect']}, target {ASPECT}")
    left = min(row[0] for row in layout["rows"])
    right = max(row[2] for row in layout["rows"])
    bottom = min(row[1] for row in layout["rows"])
    top = max(row[1] for row in layout["rows"]) + 0.27
    core_area = (right - left) * (top - bottom)
    utilization = synth_area / core_area
    aspect = (top - bottom) / (right - left)
    print(f"core {right - left:.3f} x {top - bottom:.3f} um, synthesized area {synth_area:.1f} um2, "
          f"utilization {utilization:.4f}, aspect {aspect:.4f}")
    # The outline is fixed, so a smaller netlist only lowers the utilization.
    report.need(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                f"utilization from the synthesized area is {utilization:.4f}, over the target {UTILIZATION}")
    report.need(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                f"core aspect is {aspect:.4f}, target {ASPECT}")
    fixed_width = float(settings["core_width"])
    fixed_height = int(settings["core_rows"]) * 0.27
    report.need(abs(right - left - fixed_width) < 1e-3 and abs(top - bottom - fixed_height) < 1e-3,
                f"core {right - left:.3f} x {top - bottom:.3f} um is not the fixed outline "
                f"{fixed_width:.3f} x {fixed_height:.3f} um")
    return (left, bottom, right, top)


def check_srams(layout, srams, core, settings, report, judged=frozenset()):
    halo = float(settings["macro_halo"])
    keepout = float(settings["supply_keepout"])
    channel_keepout = float(settings["channel_keepout"])
    report.need(len(srams) == 10, f"{len(srams)} SRAMs placed, expected 10")
    middle = (core[1] + core[3]) / 2
    for sram in srams:
        north = sram["box"][1] > middle
        allowed = NORTH_ORIENTS if north else SOUTH_ORIENTS
        report.need(sram["orient"] in allowed,
                    f"{sram['name']} is {sram['orient']} in the {'north' if north else 'south'} row, "
                    f"allowed {sorted(allowed)}")

    # channels: gaps between macro columns with a pin edge beside them
    columns = sorted({(sram["box"][0], sram["box"][2]) for sram in srams})
    gaps = []
    left = core[0]
    for low, high in columns + [(core[2], core[2])]:
        gaps.append((left, low))
        left = high
    channels = []
    for sram in srams:
        faces = [gap for gap in gaps if abs(gap[1] - sram["edge"]) < 0.01 or abs(gap[0] - sram["edge"]) < 0.01]
        gap = faces[0] if faces else None
        if report.need(gap is not None and gap[1] - gap[0] > 1.0,
                       f"{sram['name']} has its pin edge ({sram['side']}) against no channel"):
            if gap not in channels:
                channels.append(gap)
    for sram in srams:
        partner = [other for other in srams if other is not sram and abs(other["box"][0] - sram["box"][0]) < 0.01]
        report.need(len(partner) == 1 and partner[0]["side"] == sram["side"],
                    f"{sram['name']} and the macro across the band have pin edges on different sides")

    band = (max(s["box"][3] for s in srams if s["box"][3] < middle),
            min(s["box"][1] for s in srams if s["box"][1] > middle))
    for low, high in channels:
        edges = sum(1 for s in srams if abs(s["edge"] - low) < 0.01 or abs(s["edge"] - high) < 0.01) // 2
        print(f"channel {low:.2f} to {high:.2f} um, {high - low:.2f} um wide, {edges} pin edge(s)")
        widths = [row[2] - row[0] for row in layout["rows"]
                  if row[0] >= low - 0.01 and row[2] <= high + 0.01 and not band[0] <= row[1] < band[1]]
        report.need(widths and min(widths) >= CHANNEL_ROW_MIN,
                    f"channel {low:.2f}-{high:.2f} um has rows under {CHANNEL_ROW_MIN} um or none")
        for bottom, top in ((core[1], band[0]), (band[1], core[3])):
            covered = any(b[0] <= low + 0.01 and b[2] >= high - 0.01 and b[1] <= bottom + 0.01 and b[3] >= top - 0.01
                          for b in layout["blockages"])
            report.need(covered, f"channel {low:.2f}-{high:.2f} um, y {bottom:.2f}-{top:.2f}, has no placement blockage")
        for name, (master, x, y, _) in layout["components"].items():
            if name in judged:
                continue
            if low < x < high and not band[0] <= y < band[1] and not CHANNEL_CELLS.match(master):
                report.need(False, f"channel {low:.2f}-{high:.2f} um holds {name} ({master}), not a buffer")

    # halo: no standard cell within the halo of a macro
    for name, (master, x, y, _) in layout["components"].items():
        if master == SRAM_MASTER:
            continue
        for sram in srams:
            x0, y0, x1, y1 = sram["box"]
            if x0 - halo + 0.01 < x < x1 + halo - 0.01 and y0 - halo + 0.01 < y < y1 + halo - 0.01:
                report.need(False, f"{name} ({master}) lies within the halo of {sram['name']}")

    # supply via stacks below M8 beside pin edges, over the macro rows and
    # channels; the band's rows keep their stacks
    inside = 0
    for via, x, y in layout["special_vias"]:
        levels = re.search(r"(?i)via(\d)_?(\d)", via)
        if not levels or int(levels.group(1)) >= 8:
            continue
        for sram in srams:
            x0, y0, x1, y1 = sram["box"]
            inward = x - sram["edge"] if sram["side"] == "west" else sram["edge"] - x
            if -(channel_keepout + STACK_HALF_WIDTH) < inward < keepout and y0 < y < y1:
                inside += 1
                break
    report.need(inside == 0, f"{inside} supply vias below M8 stand within {keepout} um of an SRAM pin edge "
                             f"over the macro or {channel_keepout} um on the channel side")
    return channels, band


def check_pins(layout, channels, band, report):
    x0, y0, x1, y1 = layout["die"]
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        sides = [side for pattern, side in PIN_SIDES if re.fullmatch(pattern, base)]
        if not report.need(sides and pin["at"], f"pin {name} is unplaced or has no side"):
            continue
        x, y = pin["at"]
        side = ("west" if x - x0 < 0.5 else "east" if x1 - x < 0.5 else
                "south" if y - y0 < 0.5 else "north" if y1 - y < 0.5 else "inside")
        report.need(side == sides[0], f"pin {name} is on the {side} edge, expected {sides[0]}")
        report.need(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}, not a signal layer")
        if sides[0] in ("west", "east"):
            report.need(band[0] <= y <= band[1], f"pin {name} at y {y:.2f} lies outside the logic band")
    clock = layout["pins"].get("clk", {}).get("at")
    if report.need(clock is not None, "pin clk is missing"):
        middle = (x0 + x1) / 2
        nearest = min(channels, key=lambda gap: abs((gap[0] + gap[1]) / 2 - middle))
        report.need(nearest[0] <= clock[0] <= nearest[1],
                    f"clk at x {clock[0]:.2f} is not at the mouth of the middle channel "
                    f"{nearest[0]:.2f}-{nearest[1]:.2f} um")


def check_layers(layout, settings, report):
    signal = tcl_list(settings["signal_layers"]) + tcl_list(settings["clock_layers"])
    report.need(all(layer in SIGNAL_LAYERS for layer in signal),
                f"settings: signal or clock layers {signal} reach beyond M1-M7")
    straps = set(tcl_dict(settings["strap_width"]))
    report.need(straps and straps <= POWER_STRAP_LAYERS, f"settings: power straps on {sorted(straps)}, not M8/M9")
    rails = set(tcl_list(settings["rail_layers"]))
    report.need(rails and rails <= RAIL_LAYERS, f"settings: rails on {sorted(rails)}, not M1/M2")
    for layer, shape, _ in layout["special_wires"]:
        if shape in ("STRIPE", "RING") and layer not in POWER_STRAP_LAYERS:
            report.need(False, f"supply strap or ring on {layer}")
            break
        if shape == "FOLLOWPIN" and layer not in RAIL_LAYERS:
            report.need(False, f"supply rail on {layer}")
            break


# ===============================================================
# Scan chains
# ===============================================================

def check_chains(layout, macros, settings, report):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    driver = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = components.get(instance, (None,))[0]
            if master and macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
    port_net = {pin: net for net, terminals in nets.items() for instance, pin in terminals if instance == "PIN"}

    def cell(instance):
        return components[instance][0]

    def root(net, depth=0):
        ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
        if ports:
            return ports[0]
        if net not in driver or depth > 40:
            return None
        instance, _ = driver[net]
        for prefix, through in CLOCK_THROUGH.items():
            if cell(instance).startswith(prefix):
                return root(pin_net.get((instance, through)), depth + 1)
        return None

    def scan_loads(net, seen):
        found = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            if pin == "SI" and cell(instance).startswith("SDF"):
                found.append((instance, pin))
            elif pin == "A" and BUFFER_CELLS.match(cell(instance)) and instance not in seen:
                seen.add(instance)
                output = pin_net.get((instance, "Y"))
                if output:
                    found.extend(scan_loads(output, seen))
        return found

    def first_stage(instance):
        net = pin_net.get((instance, "D"))
        for _ in range(20):
            if net is None:
                return False
            ports = [pin for source, pin in nets.get(net, []) if source == "PIN"]
            if any(port in tcl_list(settings["async_inputs"]) for port in ports):
                return True
            if net not in driver:
                return False
            source, _ = driver[net]
            if cell(source).startswith(("SDF", "DFF")):
                return root(pin_net.get((source, "CLK"))) != root(pin_net.get((instance, "CLK")))
            if not BUFFER_CELLS.match(cell(source)):
                return False
            net = pin_net.get((source, "A"))
        return False

    flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDF")}
    plain = [name for name, (master, *_rest) in components.items() if re.match(r"^DFF(?!ASR)", master)]
    report.need(not plain, f"{len(plain)} plain flops are not scan flops, first {plain[:1]}")
    expected = int(settings["scan_chains_clk"]) + int(settings["scan_chains_pclk"])
    report.need(int(settings["scan_chains_clk"]) == CLK_CHAINS and int(settings["scan_chains_pclk"]) == PCLK_CHAINS,
                f"settings: {settings['scan_chains_clk']} clk and {settings['scan_chains_pclk']} pclk chains")

    on_chain = {}
    for index in range(expected):
        start = port_net.get(f"scan_in[{index}]")
        if not report.need(start is not None, f"scan_in[{index}] is not connected"):
            continue
        clock = "pclk" if index == expected - 1 else "clk"
        chain = []
        net = start
        ended = False
        while True:
            loads = scan_loads(net, set())
            if not report.need(len(loads) == 1, f"chain {index}: {len(loads)} scan loads after {chain[-1] if chain else 'scan_in'}"):
                break
            instance, pin = loads[0]
            if instance == "PIN":
                ended = report.need(pin == f"scan_out[{index}]", f"chain {index} ends on {pin}")
                break
            if not report.need(instance not in on_chain, f"{instance} is on chains {on_chain.get(instance)} and {index}"):
                break
            on_chain[instance] = index
            chain.append(instance)
            domain = root(pin_net.get((instance, "CLK")))
            report.need(domain == clock, f"chain {index}: {instance} is clocked by {domain}, not {clock}")
            net = pin_net.get((instance, "QN"))
            if not report.need(net is not None, f"chain {index}: {instance} has no QN net"):
                break
        if ended and chain:
            report.need(not first_stage(chain[-1]), f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        print(f"chain {index:2d} on {clock}: {len(chain)} flops")
    missing = flops - set(on_chain)
    report.need(not missing, f"{len(missing)} scan flops are on no chain, first {sorted(missing)[:1]}")


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains-def", help="layout whose scan chains are checked, the placed one if not given")
    parser.add_argument("--start-def", help="layout that an ECO started from, whose cells the channel rule "
                                            "judged on that layout and skips here")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + [settings["sram_lef"]]
    macros = read_lef(lefs)
    if SRAM_MASTER not in macros:
        fail_read(f"no LEF for {SRAM_MASTER}")
    synth_area, _ = netlist_area(arguments.netlist, macros)

    report = Report()
    try:
        layout = read_def(arguments.def_file)
        core = check_outline(layout, settings, synth_area, report)
        srams = sram_geometry(layout, macros)
        judged = frozenset(read_def(arguments.start_def)["components"]) if arguments.start_def else frozenset()
        channels, band = check_srams(layout, srams, core, settings, report, judged)
        check_pins(layout, channels, band, report)
        check_layers(layout, settings, report)
        if arguments.chains_def:
            print(f"scan chains from {arguments.chains_def}")
            check_chains(read_def(arguments.chains_def), macros, settings, report)
        else:
            check_chains(layout, macros, settings, report)
    except CheckError as error:
        report.misses.append(str(error))

    for miss in report.misses[:50]:
        print(f"MISS {miss}")
    if len(report.misses) > 50:
        print(f"MISS ... and {len(report.misses) - 50} more")
    if report.misses:
        print(f"check_floorplan: FAIL, {len(report.misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
