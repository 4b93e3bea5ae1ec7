#!/usr/bin/env python3
"""Manifest of the hand-off"""

import argparse
import csv
import hashlib
import json
import os
import sys

EXTRACTIONS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def digest(path):
    """Return the SHA-256 of a file."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def signoff_run(signoff, level):
    """Return a line that names sign-off's run of a level and its verdict."""
    report = os.path.join(signoff, level, "report.json")
    with open(report) as handle:
        verdict = json.load(handle).get("verdict", "unknown")
    return f"sign-off run {level} in {os.path.join(signoff, level)}, verdict {verdict}"


def layout_run(level):
    """Return a line that names the final layout run of a level and the record of its inputs."""
    record = os.path.join("build", level, "final.inputs")
    if os.path.exists(record):
        return f"final layout run of {level}, inputs record {digest(record)[:12]}"
    return f"final layout run of {level} in build/{level}/final"


def describe(relative, signoff, work):
    """Return the run that made one hand-off file."""
    parts = relative.split("/")
    name = parts[-1]
    stem, _ = os.path.splitext(name)
    if parts[0] == "lib":
        level, corner = stem.rsplit("_", 1)
        return (f"timing view session of {level} at {corner}, log {work}/{level}/views_{corner}.log,"
                f" from the routed database and {signoff_run(signoff, level)}, parasitics {EXTRACTIONS[corner]}")
    if parts[0] == "lef":
        return f"layout view of {stem}, written with the slow timing view, log {work}/{stem}/views_slow.log"
    if parts[0] == "gds" or (parts[0] == "netlist" and not name.endswith(".pg.v")):
        return f"copy of build/{stem}/final/{name}, {layout_run(stem)}"
    if parts[0] == "netlist":
        level = name[:-len(".pg.v")]
        return f"copy of layout/final.pg.v of the {signoff_run(signoff, level)}"
    if parts[0] == "spef":
        level, extraction = stem.rsplit("_", 1)
        return f"copy of parasitics/{extraction}.spef of the {signoff_run(signoff, level)}"
    if parts[0] == "sdc":
        mode, corner = stem.split("_", 1)
        return (f"plain constraints of {parts[1]} in the {mode} mode at {corner}, taken from the layout in the session"
                f" logged in {work}/sdc/{parts[1]}_{stem}_project.log, {signoff_run(signoff, parts[1])},"
                f" parasitics {EXTRACTIONS[corner]}")
    if parts[0] == "doc" and name.endswith(".rst"):
        return "offset table written from doc/offsets.csv and the clock runs in build/checks/clock"
    if parts[0] == "doc":
        return f"copy of doc/{name}"
    if name.endswith("_check.txt"):
        return f"report of make handoff-check, {name[:-len('.txt')].replace('_', ' ')}"
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="work folder of the sessions")
    parser.add_argument("--signoff", required=True, help="folder of sign-off's runs")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Check that sign-off judged the layouts handed off
    # The final DEF is the same byte for byte when the layout is, unlike the GDS, whose header
    # carries the time it was written.
    faults = 0
    for level in ("rlc_chan", "rlc_top"):
        definition = os.path.join("build", level, "final", f"{level}.def")
        with open(os.path.join(args.signoff, level, "report.json")) as handle:
            inputs = json.load(handle).get("inputs", {})
        judged = inputs.get(definition)
        if judged is None:
            print(f"handoff_manifest: sign-off's run of {level} names no {definition}: FAIL")
            faults += 1
        elif judged != digest(definition):
            print(f"handoff_manifest: sign-off's run of {level} judged another {definition}; run sign-off again: FAIL")
            faults += 1
        else:
            print(f"handoff_manifest: sign-off's run of {level} judged {definition} as handed off,"
                  f" {signoff_run(args.signoff, level).split(', ')[-1]}")
    if faults:
        sys.exit(1)

    # List every file of the hand-off but the manifest
    rows = []
    output = os.path.abspath(args.output)
    for root, _, names in os.walk(args.folder):
        for name in sorted(names):
            path = os.path.join(root, name)
            if os.path.abspath(path) == output or name.endswith(".new"):
                continue
            relative = os.path.relpath(path, args.folder)
            rows.append([relative, os.path.getsize(path), digest(path), args.commit,
                         describe(relative, args.signoff, args.work)])
    rows.sort()
    with open(args.output + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "size", "sha256", "commit", "run"])
        writer.writerows(rows)
    os.replace(args.output + ".new", args.output)
    print(f"handoff_manifest: {len(rows)} files, {sum(row[1] for row in rows)} bytes, commit {args.commit}")


if __name__ == "__main__":
    main()
