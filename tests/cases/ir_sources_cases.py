#!/usr/bin/env python3
"""Layouts for the bump source generator"""

import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GENERATOR = os.path.join(ROOT, "scripts", "ir_sources.py")
WORK = os.path.join(ROOT, "build", "pdn", "cases")

DIE = "DIEAREA ( 0 0 ) ( 120000 70000 ) ;"
HEIGHT = 70000


def straps(net, pitch, offset):
    wires = []
    x = offset
    while x < 120000:
        wires.append(f"M9 1600 + SHAPE STRIPE ( {x} 0 ) ( {x} {HEIGHT} )")
        wires.append(f"M8 0 + SHAPE STRIPE ( {x} 2400 ) via8_9_1600_1600_14_14_114_114")
        x += pitch
    return wires


def layout(die=DIE, vdd=None, vss=None, nets=("VDD", "VSS")):
    wires = {"VDD": vdd or straps("VDD", 5200, 3600), "VSS": vss or straps("VSS", 5200, 1000)}
    lines = ["VERSION 5.8 ;", "DESIGN ir_case ;", "UNITS DISTANCE MICRONS 1000 ;"]
    if die:
        lines.append(die)
    lines.append(f"SPECIALNETS {len(nets)} ;")
    for net in nets:
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append(f"      + ROUTED {wires[net][0]}")
        lines.extend(f"      NEW {wire}" for wire in wires[net][1:])
        lines.append("    ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def on_straps(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    offsets = {"VDD": 3600, "VSS": 1000}
    for net, offset in offsets.items():
        for layer, x, y in sources.get(net, []):
            if layer != "M9" or (round(x * 1000) - offset) % 5200 or not 0 <= y <= HEIGHT / 1000:
                return False
    return all(sources.get(net) for net in offsets)


def bent(net):
    wires = straps(net, 5200, 3600)
    wires[2] = "M9 1600 + SHAPE STRIPE ( 8800 0 ) ( 8800 30000 ) ( 20000 * )"
    return wires


def shaped(net):
    wires = straps(net, 5200, 3600)
    wires[-1] += " + POLYGON M9 ( 0 0 ) ( 2000 0 ) ( 2000 2000 ) ( 1000 2000 ) ( 1000 1000 ) ( 0 1000 )"
    return wires


# Name, layout, the exit code that passes, and a phrase that the message must hold
CASES = [
    ("good", layout(), 0, "wrote"),
    ("no_die", layout(die=""), 1, "no DIEAREA"),
    ("bent_die", layout(die="DIEAREA ( 0 0 ) ( 120000 0 ) ( 120000 70000 ) ( 60000 35000 ) ;"), 1,
     "not a rectangle"),
    ("sparse_straps", layout(vdd=straps("VDD", 60000, 3600)), 1, "has no M9 strap of its net"),
    ("bent_strap", layout(vdd=bent("VDD")), 1, "no straight strap"),
    ("polygon", layout(vss=shaped("VSS")), 1, "which is no strap"),
    ("no_ground", layout(nets=("VDD",)), 1, "no special net VSS"),
    ("no_file", None, 1, "can't read"),
]


def main():
    os.makedirs(WORK, exist_ok=True)
    failed = 0
    for name, text, expected, phrase in CASES:
        path = os.path.join(WORK, f"{name}.def")
        if text is None:
            path = os.path.join(WORK, "missing.def")
            if os.path.exists(path):
                os.remove(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
        output = os.path.join(WORK, f"{name}.toml")
        if os.path.exists(output):
            os.remove(output)

        # Run the generator and judge its exit and message
        result = subprocess.run([sys.executable, GENERATOR, "--def", path, "--output", output],
                                capture_output=True, text=True, timeout=60)
        message = result.stdout + result.stderr
        wrote = os.path.exists(output)
        ok = result.returncode == expected and phrase in message and wrote == (expected == 0)
        if ok and wrote:
            ok = on_straps(output)
        print(f"ir_sources_cases: {name}: {'PASS' if ok else 'FAIL'} (exit {result.returncode}, "
              f"expected {expected}): {message.strip().splitlines()[-1] if message.strip() else 'no message'}",
              flush=True)
        if not ok:
            failed += 1

    print(f"ir_sources_cases: {len(CASES) - failed} of {len(CASES)} cases behave", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
