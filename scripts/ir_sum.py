#!/usr/bin/env python3
"""Static drop of each rail over both levels"""

import argparse
import json
import re
import sys

DROP_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)")
SS_VOLTS = 0.63


class ParseError(Exception):
    pass


class Output:
    def __init__(self, path):
        self.sink = open(path, "w") if path else None

    def say(self, text):
        print(f"ir_sum: {text}", flush=True)
        if self.sink:
            self.sink.write(f"ir_sum: {text}\n")
            self.sink.flush()


def number(text, path, item):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{path}: '{text}' in item {item} is not a number")


# Read the drop of each rail from one sign-off report

def read_drops(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise ParseError(f"can't read {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ParseError(f"{path}: no checks, so not a sign-off report")
    name = report.get("name", "?")
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        skipped = ", since the run left it out" if "ir" in report.get("not_run", []) else ""
        raise ParseError(f"{path}: {name} has no IR check{skipped}")

    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][5:]
        if item.get("status") not in ("pass", "fail"):
            raise ParseError(f"{path}: {name}'s item {item['name']} has no figure: {item.get('text', '')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ParseError(f"{path}: can't read item {item['name']}: '{item.get('text', '')}'")
        percent = number(match.group(1), path, item["name"])
        millivolts = number(match.group(3), path, item["name"])
        if percent <= 0 or millivolts <= 0:
            raise ParseError(f"{path}: item {item['name']} gives no drop to sum ({percent} %, {millivolts} mV)")
        drops[rail] = {
            "percent": percent,
            "limit": number(match.group(2), path, item["name"]),
            "millivolts": millivolts,
            "volts": millivolts / percent / 10.0,
            "where": match.group(4),
        }
    if not drops:
        raise ParseError(f"{path}: {name}'s IR check has no drop item (status {check.get('status')})")
    return name, drops


def main():
    parser = argparse.ArgumentParser(
        description="Sum the static drop of each rail over the partition and the top, from the sign-off "
                    "reports' IR items, and hold the sum to the limit. Exit 1 over the limit, 2 on a report "
                    "that can't be read or has no IR figure.")
    parser.add_argument("partition", help="the partition's report.json")
    parser.add_argument("top", help="the top's report.json")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="most summed drop, in percent of the supply (default 3)")
    parser.add_argument("--out", help="results file")
    args = parser.parse_args()
    output = Output(args.out)

    # Read both reports
    try:
        levels = []
        for path in (args.partition, args.top):
            output.say(f"reading {path}")
            name, drops = read_drops(path)
            levels.append((name, drops))
            for rail, drop in sorted(drops.items()):
                output.say(f"{name} {rail}: {drop['percent']:.4g}% ({drop['millivolts']:.3g} mV, "
                           f"its limit {drop['limit']:g}%) at {drop['where']}")
        rails = sorted(set(levels[0][1]) | set(levels[1][1]))
        for name, drops in levels:
            absent = [rail for rail in rails if rail not in drops]
            if absent:
                raise ParseError(f"{name} gives no drop for {', '.join(absent)}")

        # Find the supply that sign-off took, which its percent and millivolt figures imply
        supplies = [drop["volts"] for _, drops in levels for drop in drops.values()]
        supply = sum(supplies) / len(supplies)
        if max(supplies) - min(supplies) > 0.02 * supply:
            raise ParseError(f"the reports' drops rest on different supplies, {min(supplies):.3f} to {max(supplies):.3f} V")
        output.say(f"sign-off took a supply of {supply:.3f} V")
    except ParseError as error:
        output.say(f"FAIL: {error}")
        return 2

    # Sum each rail over the levels
    failed = 0
    for rail in rails:
        percent = sum(drops[rail]["percent"] for _, drops in levels)
        millivolts = sum(drops[rail]["millivolts"] for _, drops in levels)
        ok = percent <= args.limit_pct
        failed += 0 if ok else 1
        output.say(f"{rail} summed: {percent:.3f}% of {supply:.3f} V ({millivolts:.3g} mV, "
                   f"{100.0 * millivolts / 1000.0 / SS_VOLTS:.3f}% of the SS supply of {SS_VOLTS:g} V), "
                   f"at most {args.limit_pct:g}%: {'PASS' if ok else 'FAIL'}")
    output.say(f"{len(rails) - failed} passed, {failed} failed")
    output.say("PASS" if not failed else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
