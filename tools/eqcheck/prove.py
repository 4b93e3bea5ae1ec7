#!/usr/bin/env python3
# Equivalence run of one level

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

TOOL_DIR = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"eqcheck {arguments.top}: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"eqcheck {arguments.top}: {message}", flush=True)


def quoted_list(items):
    return ", ".join(f"'{item}'" for item in items)


def show_progress(path, shown):
    with open(path, errors="replace") as output:
        lines = output.readlines()
    for line in lines[shown:]:
        if line.startswith("eqcheck:") or "Verdict:" in line:
            print("  " + line.rstrip(), flush=True)
    return len(lines)


def remove_output_ports(text, top, ports):
    """Turn outputs of the top module into plain wires"""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        fail(f"the netlist has no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {top} of the netlist has no end")
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)

        # Drop the declaration where a wire of that name is declared as well.
        declaration = re.compile(r"^([ \t]*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if declaration.search(body) is None:
            fail(f"the netlist has no output declaration of {port}")
        wire = re.compile(r"^[ \t]*wire(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1)

    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    return text[:header.start()] + new_header + body + text[end:]


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--run", default="final")
parser.add_argument("--hints", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--blackboxes", default="")
parser.add_argument("--remove-ports", default="scan_out")
parser.add_argument("--budget", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--gatesyn", default="gatesyn")
parser.add_argument("--eqcheck", default="eqcheck")
arguments = parser.parse_args()

# Check the inputs
if not os.path.isfile(arguments.netlist):
    fail(f"no netlist {arguments.netlist}")
for tool in (arguments.gatesyn, arguments.eqcheck):
    if shutil.which(tool) is None:
        fail(f"no tool {tool}")
liberty = [os.path.realpath(path) for path in arguments.liberty.split()]
for path in liberty:
    if not os.path.isfile(path):
        fail(f"no library {path}")
sources = arguments.sources.split()
clocks = arguments.clocks.split()
removed_ports = arguments.remove_ports.split()
if not liberty or not sources or not clocks:
    fail("libraries, sources and clocks must be given")

# Work in the real folder, with the inputs one folder below
work = os.path.realpath(arguments.work)
run_dir = os.path.join(work, arguments.run)
if not os.path.isdir(os.path.join(work, arguments.hints)):
    fail(f"no stages of synthesis in {os.path.join(work, arguments.hints)}")
shutil.rmtree(run_dir, ignore_errors=True)
os.makedirs(run_dir)
for suffix in (".json", ".log", ".out", ".verdict", ".yaml"):
    path = os.path.join(work, arguments.run + suffix)
    if os.path.exists(path):
        os.remove(path)
say(f"netlist {arguments.netlist}, work {work}, run {arguments.run}")

# Write the reference
reference = os.path.join(run_dir, "ref.v")
findings = os.path.join(run_dir, "ref.findings")
command = [arguments.gatesyn, "ref", "--top", arguments.top]
for path in liberty:
    command += ["--lib", path]
for box in arguments.blackboxes.split():
    command += ["--blackbox", box]
for port in removed_ports:
    command += ["--remove-port", port]
command += ["--ignore-assertions", "--threads", str(arguments.threads), "-o", reference, "--findings", findings]
command += sources
with open(os.path.join(run_dir, "ref.log"), "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
    fail(f"the reference was not written, see {run_dir}/ref.log")
kinds = collections.Counter()
with open(findings) as lines:
    for line in lines:
        if line.strip() and not line.startswith("/*"):
            kinds[line.split()[0]] += 1
if kinds["stop"]:
    fail(f"the reference was stopped, see {findings}")
say("reference written, findings " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

# Copy the netlist without the scan outputs
with open(arguments.netlist) as source:
    netlist = remove_output_ports(source.read(), arguments.top, removed_ports)
with open(os.path.join(run_dir, "netlist.v"), "w") as copy:
    copy.write(netlist)
say(f"netlist copied without {' '.join(removed_ports)}")

# Write the job
with open(os.path.join(TOOL_DIR, "job.yaml")) as template:
    job = template.read().format(
        run=arguments.run,
        top=arguments.top,
        liberty=quoted_list(liberty),
        clocks=quoted_list(clocks),
        hints=arguments.hints,
        threads=arguments.threads,
        budget=arguments.budget,
    )

# Add the keys that the hints of synthesis ask for, such as the treatment of inferred clock gates
hints_file = os.path.join(work, arguments.hints, "hints.lec")
if not os.path.isfile(hints_file):
    fail(f"no hints.lec in {os.path.join(work, arguments.hints)}")
with open(hints_file) as lines:
    for line in lines:
        match = re.match(r"# the job needs (\w+): (.+)$", line.strip())
        if match:
            job += f"{match.group(1)}: {match.group(2)}\n"
            say(f"job key from the hints: {match.group(1)}: {match.group(2)}")
        elif not line.startswith("#"):
            break
job_file = arguments.run + ".yaml"
with open(os.path.join(work, job_file), "w") as output:
    output.write(job)

# Run the check
# The budget stops the search; the outer limit only catches a run that hangs past it.
say(f"checking, budget {arguments.budget} s")
output_path = os.path.join(work, arguments.run + ".out")
limit = arguments.budget + 300
start = time.monotonic()
shown = 0
with open(output_path, "w") as log:
    process = subprocess.Popen([arguments.eqcheck, "--config", job_file], cwd=work,
                               stdout=log, stderr=subprocess.STDOUT)
    while True:
        try:
            status = process.wait(timeout=10)
        except subprocess.TimeoutExpired:
            status = None
        shown = show_progress(output_path, shown)
        if status is not None:
            break
        if time.monotonic() - start > limit:
            process.kill()
            process.wait()
            break
elapsed = time.monotonic() - start

# Judge the result
verdict = "none"
report_path = os.path.join(work, arguments.run + ".json")
if os.path.isfile(report_path):
    try:
        with open(report_path) as report:
            verdict = json.load(report).get("verdict", "none")
    except (OSError, ValueError):
        verdict = "unreadable"
with open(os.path.join(work, arguments.run + ".verdict"), "w") as output:
    output.write(f"exit {status} verdict {verdict} seconds {elapsed:.0f}\n")
if status is None:
    fail(f"no answer within {limit} s")
if status != 0 or verdict != "EQUIVALENT":
    fail(f"exit {status}, verdict {verdict}, after {elapsed:.0f} s; see {work}/{arguments.run}.log")
say(f"pass, EQUIVALENT in {elapsed:.0f} s")
