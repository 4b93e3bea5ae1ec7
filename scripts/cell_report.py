#!/usr/bin/env python3
"""Cell report of a level"""

import argparse
import glob
import gzip
import os
import re
import sys

HOLD_NAME = re.compile(r"hold\d+$")
VT_SUFFIX = re.compile(r"_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BUFFER_MASTER = re.compile(r"(BUF|HB)")
SCAN_MASTER = re.compile(r"^SDFH")
HOLD_INSERTED = re.compile(r"Inserted (\d+) hold buffers")
HOLD_REPAIRED = re.compile(r"Found \d+ endpoints with hold violations|No hold violations found")
BUFFERS_REMOVED = re.compile(r"Removed (\d+) buffers")
KINDS = ["logic", "buffer", "hold buffer", "tap", "fill", "decap", "macro"]
FUNCTIONAL = ("logic", "buffer", "hold buffer")
NETLIST_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify", "endspecify",
}


class ParseError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source:
                return source.read()
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"can't read {path}: {error}")


# Read the sites and masters of a LEF

def read_lef(path, masters, sites):
    words = re.sub(r"#[^\n]*", "", open_text(path)).split()
    i = 0
    while i < len(words):
        if words[i] == "PROPERTYDEFINITIONS":
            i = find_end(words, i + 1, "PROPERTYDEFINITIONS", path) + 2
        elif words[i] == "SITE" and i + 2 < len(words) and words[i + 2] != ";":
            name = words[i + 1]
            end = find_end(words, i + 2, name, path)
            size = find_word(words, i, end, "SIZE")
            if size is not None:
                sites[name] = (number(words[size + 1], path), number(words[size + 3], path))
            i = end + 2
        elif words[i] == "MACRO":
            name = words[i + 1]
            end = find_end(words, i + 2, name, path)
            first_pin = find_word(words, i, end, "PIN")
            head_end = first_pin if first_pin is not None else end
            size = find_word(words, i, head_end, "SIZE")
            if size is None:
                raise ParseError(f"{path}: macro {name} has no SIZE")
            kind = find_word(words, i, head_end, "CLASS")
            master_class = ""
            if kind is not None:
                master_class = " ".join(words[kind + 1:words.index(";", kind)])
            master = (master_class, number(words[size + 1], path) * number(words[size + 3], path))
            if name in masters and masters[name][1:] != master:
                raise ParseError(f"{path}: macro {name} differs from an earlier LEF")
            masters[name] = (path,) + master
            i = end + 2
        else:
            i += 1


def find_end(words, start, name, path):
    for k in range(start, len(words) - 1):
        if words[k] == "END" and words[k + 1] == name:
            return k
    raise ParseError(f"{path}: {name} has no END")


def find_word(words, start, end, word):
    for k in range(start, end):
        if words[k] == word:
            return k
    return None


def integer(word, path):
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"{path}: '{word}' is not an integer")


def number(word, path):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"{path}: '{word}' is not a number")


# Read the rows and components of a DEF

def read_def(path, sites):
    text = re.sub(r"#[^\n]*", "", open_text(path))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise ParseError(f"{path}: no DESIGN or UNITS statement")
    scale = float(units.group(1))

    # Take the core as the box around the rows
    box = None
    for row in re.finditer(r"^\s*ROW\s+([^;]*);", text, re.M):
        words = row.group(1).split()
        if len(words) < 5:
            raise ParseError(f"{path}: bad row '{row.group(0).strip()}'")
        site = words[1]
        if site not in sites:
            raise ParseError(f"{path}: row {words[0]} has site {site}, which no LEF defines")
        width, height = sites[site]
        x, y = integer(words[2], path), integer(words[3], path)
        count_x = count_y = 1
        step_x = step_y = 0
        if "DO" in words:
            do = words.index("DO")
            count_x, count_y = integer(words[do + 1], path), integer(words[do + 3], path)
        if "STEP" in words:
            step = words.index("STEP")
            step_x, step_y = integer(words[step + 1], path), integer(words[step + 2], path)
        row_box = (x, y, x + (count_x - 1) * step_x + width * scale, y + (count_y - 1) * step_y + height * scale)
        if box is None:
            box = row_box
        else:
            box = (min(box[0], row_box[0]), min(box[1], row_box[1]), max(box[2], row_box[2]), max(box[3], row_box[3]))
    core_area = None
    if box is not None:
        core_area = (box[2] - box[0]) * (box[3] - box[1]) / (scale * scale)

    # List the components
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not start:
        raise ParseError(f"{path}: no COMPONENTS section")
    end = re.compile(r"^\s*END\s+COMPONENTS\b", re.M).search(text, start.end())
    if not end:
        raise ParseError(f"{path}: COMPONENTS has no END")
    instances = []
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: bad component '{' '.join(words[:4])}'")
        instances.append((leaf_name(words[1]), words[2]))
    if len(instances) != int(start.group(1)):
        raise ParseError(f"{path}: COMPONENTS declares {start.group(1)} and lists {len(instances)}")
    return design.group(1), instances, core_area


def leaf_name(name):
    return re.split(r"(?<!\\)[/.]", name)[-1].lstrip("\\")


# Read a Verilog netlist, flattened from its top

def read_netlist(path, masters):
    text = open_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for module in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = module.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise ParseError(f"{path}: module {module.group(1)} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in NETLIST_KEYWORDS:
                continue
            instance = read_instance(statement)
            if instance is None:
                raise ParseError(f"{path}: can't read '{statement[:60]}' in module {module.group(1)}")
            instances.append(instance)
        modules[module.group(1)] = instances
    if not modules:
        raise ParseError(f"{path}: no module")

    # Take as top the module that no other instantiates
    used = {master for instances in modules.values() for _, master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top modules ({' '.join(tops[:4])})")
    # Take an empty module with a LEF master's name as a stub of that master
    for name in [name for name, instances in modules.items() if not instances and name in masters]:
        del modules[name]
    flat = []
    expand(tops[0], modules, flat, [])
    return tops[0], flat, None


def read_instance(statement):
    master = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*", statement)
    if not master:
        return None
    rest = statement[master.end():]

    # Skip parameters, which may hold parentheses of their own
    if rest.startswith("#"):
        depth = 0
        for k, character in enumerate(rest):
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    rest = rest[k + 1:].lstrip()
                    break
        else:
            return None
    name = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", rest)
    if not name:
        return None
    return name.group(1).lstrip("\\"), master.group(1)


def expand(module, modules, flat, stack):
    if module in stack:
        raise ParseError(f"module {module} instantiates itself")
    for name, master in modules[module]:
        if master in modules:
            expand(master, modules, flat, stack + [module])
        else:
            flat.append((name, master))


# Count and judge one level

def classify(name, master, masters):
    master_class = masters[master][1].upper()
    if master_class.startswith("BLOCK") or master_class.startswith("PAD") or master_class.startswith("RING"):
        return "macro"
    if "WELLTAP" in master_class or "ENDCAP" in master_class or master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if "SPACER" in master_class or master.startswith("FILL"):
        return "fill"
    if BUFFER_MASTER.match(master):
        return "hold buffer" if HOLD_NAME.match(name) else "buffer"
    return "logic"


def count_level(instances, masters, path):
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    vts = {}
    missing = sorted({master for _, master in instances if master not in masters})
    if missing:
        raise ParseError(f"{path}: no LEF defines {len(missing)} of its masters, such as {' '.join(missing[:4])}")
    synthesized_area = 0.0
    for name, master in instances:
        kind = classify(name, master, masters)
        counts[kind] += 1
        areas[kind] += masters[master][2]
        if kind in FUNCTIONAL:
            suffix = VT_SUFFIX.search(master)
            vt = VT_NAMES[suffix.group(1)] if suffix else "other"
            vts[vt] = vts.get(vt, 0) + 1

        # Count a scan flop at the size of the flop it replaced
        if kind in FUNCTIONAL or kind == "macro":
            twin = SCAN_MASTER.sub("DFFHQN", master)
            synthesized_area += masters[twin][2] if twin != master and twin in masters else masters[master][2]
    return counts, areas, vts, synthesized_area


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


class Output:
    def __init__(self, path):
        self.sink = open(path, "w") if path else None

    def say(self, text=""):
        print(text, flush=True)
        if self.sink:
            self.sink.write(text + "\n")
            self.sink.flush()


# Sum the hold buffers that the flow's logs report

def read_hold_logs(paths):
    inserted = 0
    removed = 0
    repairs = 0
    for path in sorted(paths):
        for line in open_text(path).splitlines():
            if HOLD_REPAIRED.search(line):
                repairs += 1
            match = HOLD_INSERTED.search(line)
            if match:
                inserted += int(match.group(1))

            # Count the buffers that repair removed after the first hold buffer
            match = BUFFERS_REMOVED.search(line)
            if match and inserted:
                removed += int(match.group(1))
    if repairs == 0:
        raise ParseError(f"no hold repair in the {len(paths)} logs")
    return inserted, removed, repairs


def report_level(output, level, path, form, counts, areas, vts, synthesized_area, core_area, args):
    say = output.say
    cells = sum(counts[kind] for kind in FUNCTIONAL)
    cell_area = sum(areas[kind] for kind in FUNCTIONAL)
    placed_area = cell_area + areas["tap"] + areas["macro"]
    say(f"\nlevel {level}, {form} {path}")
    say(f"  {'kind':<12} {'cells':>9} {'area_um2':>12}")
    for kind in KINDS:
        say(f"  {kind:<12} {counts[kind]:>9} {areas[kind]:>12.1f}")
    say(f"  {'cells':<12} {cells:>9} {cell_area:>12.1f}   logic, buffers and hold buffers")
    say(f"  {'Vt':<12} {'cells':>9} {'share_pct':>12}")
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if vt in vts or vt != "other":
            say(f"  {vt:<12} {vts.get(vt, 0):>9} {percent(vts.get(vt, 0), cells):>12.1f}")
    say(f"  hold buffers {percent(areas['hold buffer'], cell_area):.2f}% of the cell area")
    utilizations = {}
    if core_area:
        utilizations = {"placed": percent(placed_area, core_area), "synthesized": percent(synthesized_area, core_area)}
        say(f"  core {core_area:.1f} um2, cells, taps and macros {placed_area:.1f} um2, "
            f"utilization {utilizations['placed']:.2f}%")
        say(f"  cells and macros with each scan flop at the size of the flop it replaced {synthesized_area:.1f} um2, "
            f"utilization {utilizations['synthesized']:.2f}%")
    else:
        say("  no core rows, so no utilization")

    # Judge the targets
    if cells == 0:
        raise ParseError(f"{path}: no logic cells")
    results = []
    slvt = percent(vts.get("SLVT", 0), cells)
    hold = percent(areas["hold buffer"], cell_area)
    if args.max_slvt_pct is not None:
        results.append((f"SLVT {slvt:.1f}% of cells, at most {args.max_slvt_pct:g}%", slvt <= args.max_slvt_pct))
    if args.max_hold_pct is not None:
        results.append((f"hold buffers {hold:.2f}% of cell area, under {args.max_hold_pct:g}%", hold < args.max_hold_pct))
    # Compare the hold buffers with those that hold repair inserted
    # Setup repair after a hold repair may remove some of them. More missing than it removed
    # means hold buffers under other names, which the share above leaves out.
    if args.hold_log:
        inserted, removed, repairs = read_hold_logs(args.hold_log)
        found = counts["hold buffer"]
        if found <= inserted:
            gap = f"{inserted - found} removed or named otherwise, later repair removed {removed} buffers"
            mean = areas["hold buffer"] / found if found else 0.0
            say(f"  hold buffers {percent(areas['hold buffer'] + (inserted - found) * mean, cell_area):.2f}% "
                f"of the cell area if every missing one stands under another name")
        else:
            gap = f"{found - inserted} more than inserted"
        results.append((f"hold buffers named hold<N>: {found} in the layout, {inserted} inserted by "
                        f"{repairs} hold repairs, {gap}", inserted - removed <= found <= inserted))
    if args.util_pct is not None:
        if not core_area:
            results.append((f"utilization unknown without core rows, target {args.util_pct:g}%", False))
        else:
            utilization = utilizations[args.util_basis]
            results.append((f"utilization {utilization:.2f}% ({args.util_basis}), "
                            f"target {args.util_pct:g} +- {args.util_tol:g}%",
                            abs(utilization - args.util_pct) <= args.util_tol))
    for text, ok in results:
        say(f"cell_report: {level}: {text}: {'PASS' if ok else 'FAIL'}")
    return sum(1 for _, ok in results if ok), sum(1 for _, ok in results if not ok)


def main():
    parser = argparse.ArgumentParser(
        description="Cell counts, Vt shares, hold-buffer area and utilization of placed or routed DEF files "
                    "and Verilog netlists, one level each. Hold buffers are buffers named hold<N>, as the "
                    "router's hold repair names them. Exit 1 on a missed target, 2 on an input that can't be read.")
    parser.add_argument("inputs", nargs="+", metavar="FILE", help="DEF (.def, .def.gz) or Verilog netlist (.v)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"),
                        help="folder whose LEF files give the sites and cells (default: the kit's)")
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a partition's abstract")
    parser.add_argument("--max-slvt-pct", type=float,
                        help="most SLVT cells, in percent of the cells other than taps, fill, decap and macros")
    parser.add_argument("--max-hold-pct", type=float, help="hold-buffer area under this percent of the cell area")
    parser.add_argument("--hold-log", action="append", default=[],
                        help="a log of a flow stage; the hold buffers that the logs report must be those named hold<N>")
    parser.add_argument("--util-pct", type=float, help="target utilization of the core, in percent")
    parser.add_argument("--util-tol", type=float, default=2.0, help="allowed distance from --util-pct (default 2)")
    parser.add_argument("--util-basis", choices=["placed", "synthesized"], default="placed",
                        help="placed: cells, taps and macros; synthesized: cells and macros with each scan flop at "
                             "the size of the plain flop it replaced (default placed)")
    parser.add_argument("--out", help="results file")
    args = parser.parse_args()
    output = Output(args.out)

    try:
        # Read the libraries
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef
        if not lefs:
            raise ParseError(f"no LEF file in {args.lef_dir}")
        masters = {}
        sites = {}
        output.say(f"cell_report: reading {len(lefs)} LEF files")
        for lef in lefs:
            read_lef(lef, masters, sites)
        output.say(f"cell_report: {len(masters)} masters, {len(sites)} sites")

        # Report each level
        passed = failed = 0
        for path in args.inputs:
            output.say(f"cell_report: reading {path}")
            if re.search(r"\.def(\.gz)?$", path):
                level, instances, core_area = read_def(path, sites)
                form = "DEF"
            elif re.search(r"\.s?v(\.gz)?$", path):
                level, instances, core_area = read_netlist(path, masters)
                form = "netlist"
            else:
                raise ParseError(f"{path}: neither a DEF nor a Verilog netlist by its name")
            counts, areas, vts, synthesized_area = count_level(instances, masters, path)
            level_passed, level_failed = report_level(output, level, path, form, counts, areas, vts,
                                                      synthesized_area, core_area, args)
            passed += level_passed
            failed += level_failed
    except ParseError as error:
        output.say(f"cell_report: FAIL: {error}")
        return 2

    output.say(f"\ncell_report: {passed} passed, {failed} failed")
    output.say(f"cell_report: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
