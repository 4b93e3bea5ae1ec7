#!/usr/bin/env python3
"""Placed design check"""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tempfile

PLATFORM_LEFS = "platforms/asap7/lef/*.lef"

# Targets of each level
LEVELS = {
    "partition": {
        "utilization": (60.0, 64.0),
        "max_layer": "M6",
        "ports": [
            (["rq_*", "rs*_*", "core_clk"], "north"),
            (["dfi_*", "phy_clk"], "south"),
        ],
    },
    "top": {
        "utilization": None,
        "max_layer": "M7",
        "ports": [
            (["req*", "res*"], "north"),
            (["dfi*"], "south"),
            (["core_clk"], "west"),
        ],
    },
}

# Edge of the core that a macro must stand against, and the side its pins must face
PARTITION_MACROS = {
    "fakeregfile_128x64": ("overflow queue", "west", "east"),
    "fakeram7_64x256": ("shadow", "east", "west"),
}
TOP_MACRO = "fakeregfile_128x64"

EDGE_DISTANCE = 5.0
CHANNEL_WIDTH = 24.0
PIN_EDGE_DISTANCE = 1.0
SOUTH_WEST_SHARE = 0.2

DIRECTIONS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.listed = 0

    def check(self, name, ok, detail=""):
        verdict = "PASS" if ok else "FAIL"
        print(f"check_placed: {name}: {verdict}{' ' + detail if detail else ''}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def listed_miss(self, name, detail):
        print(f"check_placed: {name}: LISTED {detail}", flush=True)
        self.listed += 1


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def read_lef(path, masters, layers, sites):
    words = tokens_of(path)
    i = 0
    while i < len(words):
        word = words[i]
        if word == "SITE" and i + 2 < len(words) and words[i + 2] != ";":
            end = words.index("END", i)
            if "SIZE" in words[i:end]:
                size = words.index("SIZE", i)
                sites[words[i + 1]] = float(words[size + 3])
            i = end + 2
        elif word == "LAYER" and i + 3 < len(words) and words[i + 2] == "TYPE":
            if words[i + 3] == "ROUTING" and words[i + 1] not in layers:
                layers.append(words[i + 1])
            i += 4
        elif word == "PROPERTYDEFINITIONS":
            while not (words[i] == "END" and words[i + 1] == "PROPERTYDEFINITIONS"):
                i += 1
            i += 2
        elif word == "MACRO":
            i = read_lef_macro(words, i + 1, masters)
        else:
            i += 1


def read_lef_macro(words, i, masters):
    name = words[i]
    master = {"class": "", "size": None, "pins": {}}
    i += 1
    while i < len(words):
        word = words[i]
        if word == "END" and words[i + 1] == name:
            break
        if word == "MACRO":
            raise ParseError(f"macro {name} has no END")
        if word == "CLASS":
            master["class"] = " ".join(words[i + 1:words.index(";", i)])
            i = words.index(";", i) + 1
        elif word == "SIZE":
            master["size"] = (float(words[i + 1]), float(words[i + 3]))
            i += 5
        elif word == "PIN":
            pin_name = words[i + 1]
            pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            i += 2
            while not (words[i] == "END" and words[i + 1] == pin_name):
                if words[i] == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif words[i] == "USE":
                    pin["use"] = words[i + 1]
                elif words[i] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[i + 1:i + 5]))
                i += 1
            master["pins"][pin_name] = pin
            i += 2
        elif word == "OBS":
            while words[i] != "END" or words[i + 1] == name:
                i += 1
            i += 1
        else:
            i += 1
    if master["size"] is None:
        raise ParseError(f"macro {name} has no SIZE")
    masters[name] = master
    return i + 2


def statements(words, start, section):
    """Yield the statements of a DEF section, each a list of words without the ';'."""
    statement = []
    i = start
    while i < len(words):
        word = words[i]
        if word == "END" and i + 1 < len(words) and words[i + 1] == section and not statement:
            return
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
        i += 1
    raise ParseError(f"section {section} has no END")


def point(words, i):
    if words[i] != "(" or words[i + 3] != ")":
        raise ParseError(f"expected a point at '{' '.join(words[i:i + 4])}'")
    return float(words[i + 1]), float(words[i + 2])


def read_def(path):
    words = tokens_of(path)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    i = 0
    seen = set()
    while i < len(words):
        word = words[i]
        if word == "UNITS" and words[i + 1] == "DISTANCE":
            design["units"] = float(words[i + 3])
            i += 4
        elif word == "DIEAREA":
            end = words.index(";", i)
            points = [point(words, k) for k in range(i + 1, end, 4)]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            i = end + 1
        elif word == "ROW":
            end = words.index(";", i)
            row = words[i:end]
            count_x = int(row[row.index("DO") + 1])
            count_y = int(row[row.index("BY") + 1])
            step = row.index("STEP")
            design["rows"].append((float(row[3]), float(row[4]), count_x, count_y,
                                   float(row[step + 1]), float(row[step + 2]), row[2]))
            i = end + 1
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                      "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = word
            seen.add(section)
            start = words.index(";", i) + 1
            for statement in statements(words, start, section):
                if section == "COMPONENTS":
                    read_component(statement, design)
                elif section == "PINS":
                    read_pin(statement, design)
                elif section == "NETS":
                    read_net(statement, design)
            end = start
            while not (words[end] == "END" and words[end + 1] == section):
                end += 1
            i = end + 2
        else:
            i += 1
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise ParseError(f"no {needed} section")
    if design["units"] is None or design["die"] is None:
        raise ParseError("no UNITS or DIEAREA")
    return design


def read_component(statement, design):
    if statement[0] != "-":
        raise ParseError(f"bad component '{' '.join(statement[:4])}'")
    component = {"master": statement[2], "place": None, "orient": "N", "halo": None}
    k = 3
    while k < len(statement):
        if statement[k] in ("PLACED", "FIXED", "COVER"):
            component["place"] = point(statement, k + 1)
            component["orient"] = statement[k + 5]
            k += 6
        elif statement[k] == "HALO":
            k += 1
            if statement[k] == "SOFT":
                k += 1
            component["halo"] = tuple(float(value) for value in statement[k:k + 4])
            k += 4
        else:
            k += 1
    design["components"][statement[1]] = component


def read_pin(statement, design):
    if statement[0] != "-":
        raise ParseError(f"bad pin '{' '.join(statement[:4])}'")
    pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "layers": [], "place": None}
    k = 2
    while k < len(statement):
        word = statement[k]
        if word == "NET":
            pin["net"] = statement[k + 1]
        elif word == "DIRECTION":
            pin["direction"] = statement[k + 1]
        elif word == "USE":
            pin["use"] = statement[k + 1]
        elif word == "LAYER":
            pin["layers"].append(statement[k + 1])
        elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
            pin["place"] = point(statement, k + 1)
        k += 1
    design["pins"][statement[1]] = pin


def read_net(statement, design):
    if statement[0] != "-":
        raise ParseError(f"bad net '{' '.join(statement[:4])}'")
    connections = []
    k = 2
    while k < len(statement) and statement[k] != "+":
        if statement[k] != "(" or statement[k + 3] != ")":
            raise ParseError(f"bad connection in net {statement[1]}")
        connections.append((statement[k + 1], statement[k + 2]))
        k += 4
    design["nets"][statement[1]] = connections


def read_settings(config, flow_home):
    """Expand the flow's settings with make, the level's and then the platform's, as the flow reads them."""
    names = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X",
             "MACRO_ROWS_HALO_Y", "CORE_UTILIZATION", "DIE_AREA", "CORE_AREA"]
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as makefile:
        makefile.write(f"include {os.path.abspath(config)}\n")
        makefile.write(f"export PLATFORM_DIR ?= {flow_home}/platforms/$(PLATFORM)\n")
        makefile.write("include $(PLATFORM_DIR)/config.mk\n")
        for name in names:
            makefile.write(f"$(info SETTING {name}=$({name}))\n")
        makefile.write("all: ;\n")
    try:
        environment = dict(os.environ, DESIGN_CONFIG=os.path.abspath(config), FLOW_HOME=flow_home)
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile.name, "all"],
                                capture_output=True, text=True, env=environment,
                                cwd=os.path.dirname(os.path.abspath(config)))
    finally:
        os.unlink(makefile.name)
    if result.returncode != 0:
        raise ParseError(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "make failed")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("SETTING "):
            name, _, value = line[8:].partition("=")
            settings[name] = value.strip()
    return settings


def cell_kind(master):
    if re.match(r"(BUF|HB|CKBUF)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("SDFH"):
        return "scan_flop"
    if re.match(r"(DFF|SDFL|DHL|DLL)", master):
        return "plain_flop"
    return "other"


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = masters.get(design["components"].get(component, {}).get("master"))
                if master is None:
                    continue
                direction = master["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def source(self, component, pin, through_gates=False):
        """Trace a pin back through buffers and inverters (and clock gates) to its source."""
        inversions = 0
        for _ in range(200):
            net = self.pin_net.get((component, pin))
            if net is None or net not in self.driver:
                return None, inversions
            component, pin = self.driver[net]
            if component == "PIN":
                return ("PIN", pin), inversions
            kind = cell_kind(self.master(component))
            if kind == "buffer":
                pin = "A"
            elif kind == "inverter":
                pin = "A"
                inversions += 1
            elif kind == "gate" and through_gates:
                pin = "CLK"
            else:
                return (component, pin), inversions
        return None, inversions


def core_box(design, sites):
    """Return the box of the rows, which is the core."""
    units = design["units"]
    if not design["rows"]:
        raise ParseError("no ROW")
    x_low = min(row[0] for row in design["rows"]) / units
    y_low = min(row[1] for row in design["rows"]) / units
    x_high = y_high = 0.0
    for x, y, count_x, count_y, step_x, step_y, site in design["rows"]:
        if site not in sites:
            raise ParseError(f"no LEF for site {site}")
        x_high = max(x_high, (x + max(count_x - 1, 0) * step_x) / units + (step_x / units if count_x > 1 else 0))
        y_high = max(y_high, (y + max(count_y - 1, 0) * step_y) / units + sites[site])
    return x_low, y_low, x_high, y_high


def utilization(design, masters, sites):
    """Return the core area and the cell area before and after the scan swap."""
    x_low, y_low, x_high, y_high = core_box(design, sites)
    core_area = (x_high - x_low) * (y_high - y_low)
    cell_area = 0.0
    scan_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF for {component['master']} ({name})")
        if master["class"] in ("CORE WELLTAP", "CORE SPACER") or master["class"].startswith("ENDCAP"):
            continue
        area = master["size"][0] * master["size"][1]
        scan_area += area

        # Count a scan flop at the size of the flop it replaced
        twin = masters.get(re.sub(r"^SDFH", "DFFHQN", component["master"]))
        if component["master"].startswith("SDFH") and twin:
            area = twin["size"][0] * twin["size"][1]
        cell_area += area
    return core_area, cell_area, scan_area


def pin_side(master):
    """Return the edge of a macro that holds most of its signal pins."""
    width, height = master["size"]
    votes = {side: 0 for side in DIRECTIONS}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


def turned(side, orient):
    x, y = ORIENTATIONS[orient](*DIRECTIONS[side])
    for name, vector in DIRECTIONS.items():
        if vector == (x, y):
            return name
    raise ParseError(f"orientation {orient}")


def macro_box(design, masters, component):
    units = design["units"]
    x, y = component["place"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(report, level, design, masters, core, settings):
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    x_low, y_low, x_high, y_high = core

    # Check each macro's edge and pin side
    if level == "partition":
        for master_name, (role, edge, facing) in PARTITION_MACROS.items():
            found = [name for name, c in macros.items() if c["master"] == master_name]
            if len(found) != 1:
                report.check(f"{role} SRAM", False, f"{len(found)} instances of {master_name}")
                continue
            component = macros[found[0]]
            if component["place"] is None:
                report.check(f"{role} SRAM", False, f"{found[0]} is not placed")
                continue
            box = macro_box(design, masters, component)
            gap = {"west": box[0] - x_low, "east": x_high - box[2]}[edge]
            report.check(f"{role} SRAM against the {edge} edge", gap <= EDGE_DISTANCE,
                         f"{found[0]} is {gap:.2f} um from the {edge} core edge")
            side = turned(pin_side(masters[master_name]), component["orient"])
            report.check(f"{role} SRAM pins face {facing}", side == facing,
                         f"{found[0]} orientation {component['orient']}, pins face {side}")
    else:
        found = [name for name, c in macros.items() if c["master"] == TOP_MACRO]
        middle_x = (x_low + x_high) / 2
        middle_y = (y_low + y_high) / 2
        groups = {"west": [], "east": []}
        for name in found:
            component = macros[name]
            if component["place"] is None:
                report.check("reorder SRAM placed", False, f"{name} is not placed")
                continue
            box = macro_box(design, masters, component)
            report.check(f"reorder SRAM {name} in the north half", box[1] >= middle_y,
                         f"bottom at {box[1]:.2f} um, middle {middle_y:.2f} um")
            half = "west" if box[2] <= middle_x else "east" if box[0] >= middle_x else None
            if half is None:
                report.check(f"reorder SRAM {name} in one half", False, "it straddles the middle")
                continue
            groups[half].append(name)
            side = turned(pin_side(masters[TOP_MACRO]), component["orient"])
            front = {
                "west": (box[0] - CHANNEL_WIDTH, box[1], box[0], box[3]),
                "east": (box[2], box[1], box[2] + CHANNEL_WIDTH, box[3]),
                "south": (box[0], box[1] - CHANNEL_WIDTH, box[2], box[1]),
                "north": (box[0], box[3], box[2], box[3] + CHANNEL_WIDTH),
            }[side]
            inside = x_low <= front[0] and front[2] <= x_high and y_low <= front[1] and front[3] <= y_high
            blocked = [other for other, c in macros.items() if other != name and c["place"] is not None
                       and overlaps(front, macro_box(design, masters, c))]
            report.check(f"reorder SRAM {name} pins face free core", inside and not blocked,
                         f"orientation {component['orient']}, pins face {side}"
                         + ("" if inside else ", outside the core") + (f", {blocked[0]} in front" if blocked else ""))
        report.check("reorder SRAMs in a west and an east group", all(groups.values()),
                     f"west {len(groups['west'])}, east {len(groups['east'])}")

    # Check the keep-out around each macro
    row_halo = (float(settings.get("MACRO_ROWS_HALO_X") or 0), float(settings.get("MACRO_ROWS_HALO_Y") or 0))
    units = design["units"]
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            continue
        halo_x, halo_y = row_halo
        if component["halo"]:
            left, bottom, right, top = (value / units for value in component["halo"])
            halo_x = max(halo_x, min(left, right))
            halo_y = max(halo_y, min(bottom, top))
        if halo_x <= 0 and halo_y <= 0:
            report.check(f"keep-out of {name}", False, "no halo in the DEF or the settings")
            continue
        box = macro_box(design, masters, component)
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders = []
        for other_name, other in design["components"].items():
            master = masters.get(other["master"])
            if other_name in macros or master is None or other["place"] is None:
                continue
            x, y = other["place"][0] / units, other["place"][1] / units
            width, height = master["size"]
            if x < keep_out[2] and x + width > keep_out[0] and y < keep_out[3] and y + height > keep_out[1]:
                intruders.append(other_name)
        report.check(f"keep-out of {name}", not intruders,
                     f"halo {halo_x:g} x {halo_y:g} um, {len(intruders)} cells inside"
                     + (f", first {intruders[0]}" if intruders else ""))


def check_ports(report, level, design):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    for patterns, side in LEVELS[level]["ports"]:
        names = [name for name in design["pins"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not names:
            report.check(f"ports {' '.join(patterns)} on the {side} edge", False, "no such port")
            continue
        wrong = []
        for name in sorted(names):
            place = design["pins"][name]["place"]
            if place is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = place[0] / units, place[1] / units
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            nearest = min(distances, key=distances.get)
            if nearest != side or distances[side] > PIN_EDGE_DISTANCE:
                wrong.append(f"{name} on the {nearest} edge")
            elif level == "top" and side == "west" and y - die[1] > SOUTH_WEST_SHARE * (die[3] - die[1]):
                wrong.append(f"{name} {y - die[1]:.1f} um above the south-west corner")
        report.check(f"ports {' '.join(patterns)} on the {side} edge", not wrong,
                     f"{len(names)} ports" + (f", {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))


def check_layers(report, level, design, settings, layers):
    target = LEVELS[level]["max_layer"]
    setting = settings.get("MAX_ROUTING_LAYER", "")
    report.check("top routing layer in the settings", setting == target,
                 f"MAX_ROUTING_LAYER '{setting}', wanted {target}")
    if target not in layers:
        report.check("port layers", False, f"{target} is not a routing layer of the technology")
        return
    allowed = set(layers[:layers.index(target) + 1])
    wrong = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and any(layer not in allowed for layer in pin["layers"])]
    report.check(f"signal port layers up to {target}", not wrong,
                 f"{len(wrong)} ports above" + (f", first {wrong[0]}" if wrong else ""))


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    components = design["components"]
    flops = sorted(name for name, c in components.items() if cell_kind(c["master"]) == "scan_flop")
    plain = sorted(name for name, c in components.items() if cell_kind(c["master"]) == "plain_flop")
    report.check("every flop a scan flop", flops and not plain,
                 f"{len(flops)} scan flops, {len(plain)} others" + (f", first {plain[0]}" if plain else ""))

    # Find each flop's clock
    domain = {}
    for name in flops:
        source, inversions = netlist.source(name, "CLK", through_gates=True)
        if source and source[0] == "PIN" and inversions % 2 == 0:
            domain[name] = source[1]
    unclocked = [name for name in flops if name not in domain]
    report.check("every scan flop on a clock port", not unclocked,
                 f"{len(unclocked)} without" + (f", first {unclocked[0]}" if unclocked else ""))

    # Walk each chain back from its scan_out
    outputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)),
                     key=lambda name: int(name[9:-1]))
    report.check("scan ports", bool(outputs), f"{len(outputs)} scan_out ports")
    on_chain = set()
    for port in outputs:
        index = port[9:-1]
        chain = f"chain {index}"
        source, inversions = netlist.source("PIN", port)
        members = []
        clocks = set()
        problem = None
        while problem is None:
            if source is None:
                problem = "undriven"
            elif source == ("PIN", f"scan_in[{index}]"):
                break
            elif source[0] == "PIN":
                problem = f"reaches port {source[1]}"
            elif source[1] == "QN" and cell_kind(netlist.master(source[0])) == "scan_flop":
                if source[0] in on_chain:
                    problem = f"{source[0]} is on two chains or a loop"
                    break
                members.append(source[0])
                on_chain.add(source[0])
                clocks.add(domain.get(source[0], "unknown"))
                source, _ = netlist.source(source[0], "SI")
            elif re.fullmatch(r"scan_out\[\d+\]", source[1]) and \
                    masters.get(netlist.master(source[0]), {}).get("class", "").startswith("BLOCK"):
                members.append(f"{source[0]}/{source[1]}")
                source, _ = netlist.source(source[0], "scan_in" + source[1][8:])
            else:
                problem = f"reaches {source[0]}/{source[1]} ({netlist.master(source[0])})"
        if problem:
            report.check(f"{chain} from scan_in[{index}] to {port}", False,
                         f"broken after {len(members)} stages: {problem}")
            continue
        report.check(f"{chain} from scan_in[{index}] to {port}", bool(members), f"{len(members)} stages")
        report.check(f"{chain} in one clock domain", len(clocks) <= 1,
                     "clocks " + (", ".join(sorted(clocks)) if clocks else "none (through partitions)"))
    missing = [name for name in flops if name not in on_chain]
    report.check("every scan flop on a chain", not missing,
                 f"{len(missing)} off the chains" + (f", first {missing[0]}" if missing else ""))

    # Check that scan_en reaches every scan enable
    enables = [(name, "SE") for name, c in components.items() if cell_kind(c["master"]) in ("scan_flop", "gate")]
    loose = [f"{name}/{pin}" for name, pin in enables if netlist.source(name, pin)[0] != ("PIN", "scan_en")]
    tree_nets = {netlist.pin_net[(name, pin)] for name, pin in enables if (name, pin) in netlist.pin_net}
    widest = max((len(netlist.loads.get(net, [])) for net in tree_nets), default=0)
    report.check("scan_en drives every scan enable", enables and not loose,
                 f"{len(enables)} enables on {len(tree_nets)} nets, widest fanout {widest}"
                 + (f", {len(loose)} not on scan_en, first {loose[0]}" if loose else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF and the flow's settings against the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--floorplan", help="floorplan DEF, for the utilization")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (partition abstracts)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pending", help="the project's list of open items")
    parser.add_argument("--utilization-key", help="key of a pending row that lists a utilization miss")
    args = parser.parse_args()
    report = Report()

    # Read the inputs
    masters = {}
    layers = []
    sites = {}
    lefs = sorted(glob.glob(os.path.join(args.flow_home, PLATFORM_LEFS))) + args.lef
    lefs.sort(key=lambda path: "tech" not in os.path.basename(path))
    try:
        if not lefs:
            raise ParseError(f"no LEF under {args.flow_home}")
        for lef in lefs:
            read_lef(lef, masters, layers, sites)
        report.check("LEF read", True, f"{len(lefs)} files, {len(masters)} masters, {len(layers)} routing layers")
    except (OSError, ParseError, ValueError, IndexError) as error:
        report.check("LEF read", False, str(error))
    try:
        design = read_def(args.placed)
        report.check("placed DEF read", True,
                     f"{len(design['components'])} components, {len(design['pins'])} ports, {len(design['nets'])} nets")
    except (OSError, ParseError, ValueError, IndexError) as error:
        report.check("placed DEF read", False, f"{args.placed}: {error}")
        design = None
    try:
        settings = read_settings(args.config, args.flow_home) if os.path.isfile(args.config) else None
        if settings is None:
            raise ParseError("no such file")
        report.check("settings read", True, args.config)
    except (OSError, ParseError) as error:
        report.check("settings read", False, f"{args.config}: {error}")
        settings = {}

    # Check the utilization at the floorplan
    target = LEVELS[args.level]["utilization"]
    if target:
        low, high = target
        if args.floorplan:
            try:
                core_area, cell_area, scan_area = utilization(read_def(args.floorplan), masters, sites)
                value = 100.0 * cell_area / core_area
                detail = (f"{value:.1f}% ({cell_area:.0f} of {core_area:.0f} um2), wanted {low:g} to {high:g}%, "
                          f"{100.0 * scan_area / core_area:.1f}% with the scan flops")
                listed = False
                if args.pending and args.utilization_key:
                    with open(args.pending) as rows:
                        listed = any(row.split()[:1] == [args.utilization_key] for row in rows)
                if listed and not low <= value <= high:
                    report.listed_miss("utilization at the floorplan", f"{detail}, listed as {args.utilization_key}")
                elif listed:
                    report.check("utilization at the floorplan", False,
                                 f"{detail}, but {args.pending} still lists {args.utilization_key}")
                else:
                    report.check("utilization at the floorplan", low <= value <= high, detail)
            except (OSError, ParseError, ValueError, IndexError) as error:
                report.check("utilization at the floorplan", False, f"{args.floorplan}: {error}")
        elif settings.get("CORE_UTILIZATION"):
            value = float(settings["CORE_UTILIZATION"])
            report.check("utilization at the floorplan", low <= value <= high,
                         f"CORE_UTILIZATION {value:g}%, wanted {low:g} to {high:g}%")
        else:
            report.check("utilization at the floorplan", False, "no floorplan DEF and no CORE_UTILIZATION")
    else:
        print(f"check_placed: utilization at the floorplan: not checked, no target at the {args.level}")

    # Check the placed design
    if design is not None:
        try:
            core = core_box(design, sites)
            check_macros(report, args.level, design, masters, core, settings)
            check_ports(report, args.level, design)
            check_layers(report, args.level, design, settings, layers)
            check_scan(report, design, masters)
        except (KeyError, ParseError, ValueError, IndexError) as error:
            report.check("placed design checked", False, f"stopped: {error!r}")

    print(f"check_placed: {report.passed} passed, {report.failed} failed, {report.listed} listed")
    print(f"check_placed: {'PASS' if report.failed == 0 else 'FAIL'}")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
