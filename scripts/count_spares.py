#!/usr/bin/env python3
"""Count the spare gates and flops that each metal-only change uses, from the A0 and B0 netlists."""
import argparse
import re
import sys

SPARE = re.compile(r"^g_spare\[(\d+)\]\.u_spare\.")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
CHANGE = re.compile(r"^eco(\d+)\.")


def instances(path):
    """Instance name: (cell, {pin: net}) for every cell of the netlist."""
    text = open(path).read()
    found = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: (net or "").strip().lstrip("\\") for pin, net in PIN.findall(body)}
        found[name.lstrip("\\").strip()] = (cell, pins)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0")
    parser.add_argument("b0")
    parser.add_argument("--max-gates", type=int, default=30)
    args = parser.parse_args()

    a0, b0 = instances(args.a0), instances(args.b0)
    spares = {name: cell for name, (cell, _) in a0.items() if SPARE.match(name)}
    if not spares:
        sys.exit(f"{args.a0}: no spare cells found")
    missing = sorted(set(spares) - set(b0))
    if missing:
        sys.exit(f"{args.b0}: spare cells missing, such as {missing[:3]}")

    used = {}
    faults = []
    restitched = []
    for name, cell in sorted(spares.items()):
        before, after = a0[name][1], b0[name][1]
        if b0[name][0] != cell:
            faults.append(f"{name} changed from {cell} to {b0[name][0]}")
            continue
        if before == after:
            continue
        flop = "CLK" in after
        # A later change that cuts a chain or buffers it for hold gives a spare flop a new scan input. Its data,
        # enable and clock stay as they were, so it is still a spare.
        changed = {pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin)}
        if flop and changed == {"SI"}:
            restitched.append(name)
            continue
        # A gate belongs to the change that names its output; a flop to the change whose gate drives its D pin
        net = after.get("D") if flop else after.get("Y")
        match = CHANGE.match(net or "")
        if not match:
            faults.append(f"{name} changed, but its {'D' if flop else 'Y'} net {net} belongs to no change")
            continue
        used.setdefault(int(match.group(1)), {"gates": [], "flops": []})["flops" if flop else "gates"].append(name)

    if not used:
        faults.append("no spare cell is used")
    for change in sorted(used):
        gates, flops = used[change]["gates"], used[change]["flops"]
        verdict = "pass" if len(gates) <= args.max_gates else "FAIL"
        print(f"{verdict}  change {change}: {len(gates)} spare gates (at most {args.max_gates}), {len(flops)} spare flops")
        if len(gates) > args.max_gates:
            faults.append(f"change {change} uses {len(gates)} spare gates")
    if restitched:
        print(f"note  {len(restitched)} spare flops with a new scan input alone, still spares: {', '.join(restitched)}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print("SPARES FAIL" if faults else "SPARES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
