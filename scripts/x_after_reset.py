#!/usr/bin/env python3
"""Simulate the block from unknown state through each reset and report unknown values at its ports."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, cell_library, run_simulation  # noqa: E402

CASES = ("power-up", "core reset", "ring reset")
PORTS = 7
RESULT = re.compile(r"XRESET ([^;]+); (\w+); (\d+); (\d+); (\d+); ([^;]+); (pass|FAIL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="flat gate netlist")
    design.add_argument("--rtl", nargs="+", help="RTL files")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with its options")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=600, help="seconds the simulation may take")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        _, library = cell_library(args.cells, work)
    except (NetlistError, OSError) as error:
        print(f"x after reset: FAIL, {error}")
        return 1
    design_files = [args.netlist] if args.netlist else args.rtl
    missing = [f for f in design_files + args.macro + [args.bench] if not Path(f).is_file()]
    if missing:
        print(f"x after reset: FAIL, missing {', '.join(missing)}")
        return 1

    files = [library] + args.macro + design_files + [args.bench]
    log = work / "simulation.log"
    status, seconds = run_simulation(args.sim, work, files, "x_after_reset_tb", [], log, args.limit)
    print(f"{'netlist ' + args.netlist if args.netlist else 'RTL'}: simulation exit {status} after {seconds:.0f} s, "
          f"log in {log}")

    lines = log.read_text(errors="replace").splitlines()
    rows = [RESULT.match(line) for line in lines]
    rows = [row for row in rows if row]
    errors = [line for line in lines if line.startswith("ERROR")]
    closing = [line for line in lines if re.match(r"XRESET (PASS|FAIL)$", line)]
    ready = [line[len("XRESET "):] for line in lines if "upd_ready rose" in line]

    # Samples with any unknown bit, and the unknown bits of the last sample
    print(f"{'case':<11} {'port':<15} {'samples':>7} {'unknown':>7} {'at end':>6}  {'rule':<26} result")
    for row in rows:
        case, port, samples, unknown, at_end, rule, result = row.groups()
        print(f"{case:<11} {port:<15} {samples:>7} {unknown:>7} {at_end:>6}  {rule:<26} {result}")
    for line in ready:
        print(re.sub(r"\s+", " ", line))
    for line in errors[:20]:
        print(line)

    passed = status == 0 and closing == ["XRESET PASS"] and len(rows) == len(CASES) * PORTS \
        and all(row.group(7) == "pass" for row in rows) and {row.group(1) for row in rows} == set(CASES) \
        and not errors
    print("x after reset: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
