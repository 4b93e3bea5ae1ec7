#!/usr/bin/env python3
"""Broken scan chain generator"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDFHx\d+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain_name(name):
    return name.replace("\\", "").strip()


def read_flops(text):
    flops = []
    for match in FLOP.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    return flops


def set_pin(text, match, pin, net):
    """Rewrite one pin of one instance"""
    body = match.group(0)
    new_body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"break_chain: {match.group(2)} has no pin {pin}")
    return text[:match.start()] + new_body + text[match.end():]


def read_report(path):
    rows = []
    with open(path) as report:
        for line in report.read().splitlines()[1:]:
            fields = line.split()
            if len(fields) == 6:
                rows.append({"chain": int(fields[0]), "domain": fields[1], "first": plain_name(fields[4])})
    return rows


def cross(text, instance, pin, bits):
    """Swap two bits of a bus pin of one instance"""
    statement = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.M | re.S)
    if statement is None:
        sys.exit(f"break_chain: no instance {instance}")
    connection = re.search(r"\." + pin + r"\(\{([^{}]*)\}\)", statement.group(0))
    if connection is None:
        sys.exit(f"break_chain: {instance}.{pin} is not a concatenation")
    nets = [net.strip() for net in connection.group(1).split(",")]

    # The concatenation lists the most significant bit first.
    positions = [len(nets) - 1 - bit for bit in bits]
    if min(positions) < 0:
        sys.exit(f"break_chain: {instance}.{pin} has {len(nets)} bits")
    first, second = positions
    nets[first], nets[second] = nets[second], nets[first]
    start = statement.start() + connection.start(1)
    end = statement.start() + connection.end(1)
    print(f"break_chain: {instance}.{pin}[{bits[0]}] and [{bits[1]}] swapped")
    return text[:start] + ", ".join(nets) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["tie", "open", "skip", "enable", "clock", "cross"], default="tie",
                        help="tie one scan input low, leave it open, bypass one flop, tie one scan enable low, "
                        "move one flop to another clock, or swap two scan inputs of a partition")
    parser.add_argument("--index", type=int, help="scan flop to break, in file order (default: the middle one)")
    parser.add_argument("--report", help="the stitch's chain report, which the clock mode takes its flops from")
    parser.add_argument("--instance", help="the partition instance of the cross mode")
    parser.add_argument("--bits", default="0,7", help="the two scan inputs that the cross mode swaps")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"break_chain: {error}")

    if args.mode == "cross":
        if not args.instance:
            sys.exit("break_chain: the cross mode needs --instance")
        bits = [int(bit) for bit in args.bits.split(",")]
        if len(bits) != 2 or bits[0] == bits[1]:
            sys.exit("break_chain: --bits takes two different bits")
        text = cross(text, args.instance, "scan_in", bits)
    else:
        flops = read_flops(text)
        if not flops:
            sys.exit(f"break_chain: no scan flop in {args.netlist}")
        index = len(flops) // 2 if args.index is None else args.index
        if args.mode == "clock":
            if not args.report:
                sys.exit("break_chain: the clock mode needs --report")
            rows = read_report(args.report)
            by_name = {plain_name(match.group(2)): number for number, (match, _) in enumerate(flops)}

            # Move the first flop of the first chain onto the clock net of another domain's first flop
            other = next((row for row in rows if row["domain"] != rows[0]["domain"]), None) if rows else None
            if other is None or rows[0]["first"] not in by_name or other["first"] not in by_name:
                sys.exit(f"break_chain: no two domains with their flops in {args.report}")
            index = by_name[rows[0]["first"]]
            new_net = flops[by_name[other["first"]]][1]["CLK"]
            pin = "CLK"
        elif index >= len(flops):
            sys.exit(f"break_chain: only {len(flops)} scan flops in {args.netlist}")
        elif args.mode == "tie":
            pin, new_net = "SI", "1'b0"
        elif args.mode == "open":
            pin, new_net = "SI", ""
        elif args.mode == "enable":
            pin, new_net = "SE", "1'b0"
        else:
            # Connect the flop to the scan input of the flop that drives it
            by_output = {pins.get("QN"): pins for _, pins in flops}
            previous = by_output.get(flops[index][1]["SI"])
            if previous is None:
                name = flops[index][0].group(2)
                sys.exit(f"break_chain: no scan flop drives {name} straight, pick another index")
            pin, new_net = "SI", previous["SI"]
        target = flops[index][0]
        text = set_pin(text, target, pin, new_net)
        print(f"break_chain: {target.group(2)} {pin} now {new_net or 'open'} ({args.mode})")

    with open(args.output, "w") as sink:
        sink.write(text)


if __name__ == "__main__":
    main()
