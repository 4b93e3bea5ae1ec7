#!/usr/bin/env python3
"""Small designs and results for the clock checks"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "clock")
MEASURE = os.path.join(ROOT, "scripts", "clock_measure.tcl")
BLOCK = os.path.join(ROOT, "scripts", "clock_block.py")
TABLE = os.path.join(ROOT, "scripts", "offset_table.py")
OUTPUTS = {"Y", "QN", "GCLK"}


def write_parasitics(netlist, path):
    """Give every net of a small netlist 0.5 fF at each pin and 20 ohm from its driver to each load."""
    with open(netlist) as source:
        text = source.read()
    module = re.search(r"module\s+(\w+)", text).group(1)
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in names.split(","):
            directions[name.strip()] = "I" if kind == "input" else "O"
    drivers = {}
    loads = {}
    for port, direction in directions.items():
        if direction == "I":
            drivers[port] = f"*P {port} I"
            loads.setdefault(port, [])
        else:
            loads.setdefault(port, []).append((f"*P {port} O", port))
    for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", pins):
            node = f"{instance}:{pin}"
            if pin in OUTPUTS:
                drivers[net] = f"*I {node} O"
            else:
                loads.setdefault(net, []).append((f"*I {node} I", node))
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in directions.items()]
    lines.append("")
    for net, driver in sorted(drivers.items()):
        sinks = loads.get(net, [])
        source = driver.split()[1]
        lines += [f"*D_NET {net} {0.5 * (len(sinks) + 1):.1f}", "*CONN", driver]
        lines += [entry for entry, _ in sinks]
        lines += ["*CAP", f"1 {source} 0.5"]
        lines += [f"{index + 2} {node} 0.5" for index, (_, node) in enumerate(sinks)]
        lines.append("*RES")
        lines += [f"{index + 1} {source} {node} 20.0" for index, (_, node) in enumerate(sinks)]
        lines += ["*END", ""]
    with open(path, "w") as sink:
        sink.write("\n".join(lines))


def write_unannotated(netlist, path):
    """Parasitics of a netlist without the net of the core clock's root buffer."""
    write_parasitics(netlist, path)
    with open(path) as source:
        text = source.read()
    text, count = re.subn(r"\*D_NET core_root .*?\*END\n", "", text, flags=re.S)
    if count != 1:
        sys.exit("clock_cases: no net core_root in the parasitics")
    with open(path, "w") as sink:
        sink.write(text)


def write_results(folder, level, lines):
    """Results of one run at the slow corner in the functional mode, as the measurement writes them."""
    os.makedirs(folder, exist_ok=True)
    label = f"{level} slow func"
    head = [f"{label}: run commit 0123456789ab, netlist {level}.v sha256 111111111111, parasitics {level}.spef "
            f"sha256 222222222222, extracted"]
    with open(os.path.join(folder, f"{level}_slow_func.txt"), "w") as sink:
        sink.write("\n".join(head + [f"{label}{line}" for line in lines]) + "\n")


def partition_lines(core_latest, verdict=True):
    lines = [f" core_clk insertion: 280.0 to {core_latest:.1f} ps over 100 registers and 3 SRAM pins, latest at a/CLK: "
             "figure",
             " phy_clk insertion: 150.0 to 170.0 ps over 10 registers and 0 SRAM pins, latest at b/CLK; limit 380: PASS",
             " offset window_search: setup slack 90.0 ps after, 90.0 ps before its 0 ps, worst at w/D: figure",
             " offset queue_read: setup slack 400.0 ps after, 400.0 ps before its 0 ps, worst at q/D: figure",
             " offset shadow_read: setup slack 120.0 ps after, 120.0 ps before its 0 ps, worst at s/D: figure",
             " core_clk skew: 40.0 ps over 100 registers, from 270.0 ps at a/CLK to 310.0 ps at b/CLK; limit 60: PASS",
             " phy_clk skew: 8.0 ps over 10 registers, from 150.0 ps at c/CLK to 158.0 ps at d/CLK; limit 60: PASS"]
    return lines + ([": PASS"] if verdict else [])


def top_lines():
    lines = [" core_clk insertion: 250.0 to 300.0 ps over 1000 registers and 20 SRAM pins, latest at e/CLK; "
             "limit 650: PASS"]
    for channel in range(4):
        lines.append(f" core_clk to u_chan{channel}/core_clk: 240.0 ps with derates, 228.0 ps without: figure")
        lines.append(f" phy_clk{channel} to u_chan{channel}/phy_clk: 20.4 ps with derates, 19.4 ps without: figure")
    lines.append(" core_clk skew: 30.0 ps over 1000 registers, from 480.0 ps at f/CLK to 510.0 ps at g/CLK; "
                 "limit 120: PASS")
    return lines + [": PASS"]


def write_offsets(path, rows):
    with open(path, "w") as sink:
        sink.write("level,name,launch,capture,delay_ps,reason\n")
        for row in rows:
            sink.write(",".join(str(field) for field in row) + "\n")


def run(name, command, environment, expected, needed, log):
    """Run one case and check its exit and the lines that its output must hold."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=600)
        status, output = result.returncode, result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        status, output = -1, str(error)
    log.write(f"$ {name}: {' '.join(command)}\n{output}\n")
    absent = [line for line in needed if line not in output]
    ok = status == expected and not absent
    detail = f"exit {status}, expected {expected}"
    if absent:
        detail += f", missing '{absent[0]}'"
    print(f"clock_cases: {name}: {'PASS' if ok else 'FAIL'} ({detail})", flush=True)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Run the clock checks on small cases and check the verdict of each.")
    parser.add_argument("--slow-libs", required=True, help="SS Liberty files and the SRAM view, separated by spaces")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def case(name):
        return os.path.join(CASES, name)

    def work(name):
        return os.path.join(args.out, name)

    # Write the parasitics, constraints and offset lists of the small designs
    write_parasitics(case("balanced.v"), work("balanced.spef"))
    write_parasitics(case("skewed.v"), work("skewed.spef"))
    write_unannotated(case("balanced.v"), work("unannotated.spef"))
    with open(case("clock_case.sdc")) as source:
        constraints = source.read()
    with open(work("slew.sdc"), "w") as sink:
        sink.write(constraints + "\n# Limit the clock-path slew\nset_max_transition 5 -clock_path [get_clocks core_clk]\n")
    with open(work("unread.sdc"), "w") as sink:
        sink.write(constraints + "\n# Limit the clock-path slew\nset limit 5\nset_max_transition $limit -clock_path [get_clocks core_clk]\n")
    write_offsets(work("late_flop.csv"), [["case", "late_flop", "", "second_reg", 100, "the flop behind four buffers"]])

    # List each measurement with its inputs, its exit and the lines its output must hold
    measurements = [
        ("balanced", case("balanced.v"), work("balanced.spef"), case("clock_case.sdc"), {}, 0,
         ["case slow func core_clk skew: ", "over 3 registers", "limit 60: PASS", "phy_clk insertion: ",
          "limit 380: PASS", "2 SRAM pins", "clock-pin slew: nothing to judge", "case slow func: PASS"]),
        ("skewed", case("skewed.v"), work("skewed.spef"), case("clock_case.sdc"), {}, 1,
         ["to 186.2 ps at second_reg/CLK; limit 60: FAIL", "case slow func: FAIL"]),
        ("skewed_with_offset", case("skewed.v"), work("skewed.spef"), case("clock_case.sdc"),
         {"CLOCK_OFFSETS": work("late_flop.csv")}, 0,
         ["1 offset row for case", "base insertion: ", "without the 1 clock pin of the offsets",
          "offset late_flop: setup slack ", "core_clk skew: ", "limit 60: PASS", "case slow func: PASS"]),
        ("closed_gate", case("balanced.v"), work("balanced.spef"), case("clock_case_shift.sdc"),
         {"CLOCK_MODE": "shift"}, 0,
         ["1 clock pin had no rising clock arrival", "of 1 clock gate are taken as unknown",
          "from 69.8 ps at second_reg/CLK to 110.0 ps at gated_reg/CLK; limit 60: PASS",
          "clock_case_shift.sdc, ", "case slow shift: PASS"]),
        ("phy_limit", case("balanced.v"), work("balanced.spef"), case("clock_case.sdc"),
         {"CLOCK_INSERTION_LIMITS": "phy_clk=20"}, 1, ["phy_clk insertion: 29.9 to 29.9 ps", "limit 20: FAIL"]),
        ("core_limit", case("balanced.v"), work("balanced.spef"), case("clock_case.sdc"),
         {"CLOCK_INSERTION_LIMITS": "core_clk=100 phy_clk=380"}, 1, ["latest at memory/rclk; limit 100: FAIL"]),
        ("slew_limit", case("balanced.v"), work("balanced.spef"), work("slew.sdc"), {}, 1,
         ["core_clk clock-pin slew: ", "limit 5: FAIL"]),
        ("slew_unread", case("balanced.v"), work("balanced.spef"), work("unread.sdc"), {}, 1,
         ["can't read 'set_max_transition $limit -clock_path [get_clocks core_clk]'"]),
        ("unannotated", case("balanced.v"), work("unannotated.spef"), case("clock_case.sdc"), {}, 1,
         ["1 clock net without parasitics, such as the one driven by core_root_buffer/Y: FAIL"]),
        ("missing_netlist", work("missing.v"), work("balanced.spef"), case("clock_case.sdc"), {}, 1,
         ["missing input", "missing.v"]),
    ]

    # Write the results of both levels, good and edited, and the offset lists of the sums
    write_results(work("block_good"), "rlc_chan", partition_lines(330.0))
    write_results(work("block_good"), "rlc_top", top_lines())
    write_results(work("block_late"), "rlc_chan", partition_lines(430.0))
    write_results(work("block_late"), "rlc_top", top_lines())
    write_results(work("block_unfinished"), "rlc_chan", partition_lines(330.0, verdict=False))
    write_results(work("block_unfinished"), "rlc_top", top_lines())
    write_results(work("block_no_top"), "rlc_chan", partition_lines(330.0))
    planned = [["rlc_chan", name, "", "", 0, "planned"] for name in ("window_search", "queue_read", "shadow_read")]
    write_offsets(work("planned.csv"), planned)
    write_offsets(work("small_offset.csv"), planned[:2] + [["rlc_chan", "shadow_read", "", "", 50, "applied"]])
    write_offsets(work("large_offset.csv"), planned[:2] + [["rlc_chan", "shadow_read", "", "", 100, "applied"]])

    def block(folder, offsets):
        return ["python3", BLOCK, "--chan", work(folder), "--top", work(folder), "--offsets", work(offsets),
                "--corners", "slow", "--modes", "func", "--core-limit", "650", "--phy-limit", "380",
                "--skew-limit", "120", "--offset-limit", "120", "--out", work(f"{folder}_{offsets}.txt")]

    def offset_table(folder, offsets, output):
        return ["python3", TABLE, "--offsets", work(offsets), "--chan", work(folder), "--top", work(folder),
                "--corners", "slow", "--core-limit", "650", "--offset-limit", "120", "--output", work(output),
                "--out", work(f"{output}.txt")]

    # List each sum and table with its exit and the lines its output must hold
    scripts = [
        ("block_good", block("block_good", "planned.csv"), 0,
         ["u_chan0 core_clk insertion: 240.0 ps at the top and 330.0 ps in the partition, 570.0 ps in all; "
          "limit 650: PASS", "u_chan3 phy_clk3 insertion: 20.4 ps in the strip and 170.0 ps in the partition",
          "core_clk skew across the block: 58.0 ps", "offset cap is 650 less that, 80.0 ps", "block: PASS"]),
        ("block_late", block("block_late", "planned.csv"), 1, ["670.0 ps in all; limit 650: FAIL", "block: FAIL"]),
        ("block_small_offset", block("block_good", "small_offset.csv"), 0,
         ["offset shadow_read: 50 ps against the cap of 80.0 ps", "block: PASS"]),
        ("block_large_offset", block("block_good", "large_offset.csv"), 1,
         ["offset shadow_read: 100 ps against the cap of 80.0 ps", "limit 80: FAIL", "block: FAIL"]),
        ("block_unfinished", block("block_unfinished", "planned.csv"), 1, ["did not finish: FAIL", "block: FAIL"]),
        ("block_no_top", block("block_no_top", "planned.csv"), 1, ["missing results", "block: FAIL"]),
        ("table_good", offset_table("block_good", "planned.csv", "table_good.rst"), 0,
         ["3 planned paths, cap 80.0 ps at slow", "offset_table: PASS"]),
        ("table_large_offset", offset_table("block_good", "large_offset.csv", "table_large.rst"), 1,
         ["offset shadow_read: 100 ps against 80.0 ps: FAIL", "offset_table: FAIL"]),
        ("table_no_top", offset_table("block_no_top", "planned.csv", "table_no_top.rst"), 1,
         ["missing results", "FAIL"]),
    ]

    # Run every case
    passed = failed = 0
    log_path = work("cases.log")
    with open(log_path, "w") as log:
        for name, netlist, parasitics, constraints, extra, expected, needed in measurements:
            environment = dict(os.environ, CLOCK_LEVEL="case", CLOCK_TOP="clock_case", CLOCK_CORNER="slow",
                               CLOCK_MODE="func", CLOCK_NETLIST=netlist, CLOCK_SPEF=parasitics, CLOCK_SDC=constraints,
                               CLOCK_LIBS=args.slow_libs, CLOCK_MACROS="fakeregfile_128x64",
                               CLOCK_INSERTION_LIMITS="phy_clk=380", CLOCK_SKEW_LIMIT="60",
                               CLOCK_OUT=work(f"{name}.txt"))
            environment.pop("CLOCK_OFFSETS", None)
            environment.update(extra)
            command = ["sta", "-no_init", "-no_splash", "-exit", MEASURE]
            if run(name, command, environment, expected, needed, log):
                passed += 1
            else:
                failed += 1
        for name, command, expected, needed in scripts:
            if run(name, command, dict(os.environ), expected, needed, log):
                passed += 1
            else:
                failed += 1
        text = ""
        if os.path.exists(work("table_good.rst")):
            with open(work("table_good.rst")) as page:
                text = page.read()
        wanted = ["No offset is applied.", "Each of them meets setup without an offset", "The cap in force is 80.0 ps"]
        absent = [line for line in wanted if line not in text]
        print(f"clock_cases: table_good_page: {'FAIL' if absent else 'PASS'}"
              + (f" (missing '{absent[0]}')" if absent else ""), flush=True)
        passed, failed = (passed, failed + 1) if absent else (passed + 1, failed)
    print(f"clock_cases: log in {log_path}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
