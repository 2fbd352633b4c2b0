#!/usr/bin/env python3
"""Simulate core resets at the cell port of the block, on RTL or a gate netlist, and compare the verdict
with the one expected."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, cell_library, run_simulation  # noqa: E402

PLANNED = re.compile(r"CELLPORT cases (\d+)$")
CASE = re.compile(r"CASE (\w)-(\d+) (.*): (PASS|FAIL)(?: \((\d+) faults\))?$")
CLOSING = re.compile(r"CELLPORT (PASS|FAIL)$")
SUMMARY = re.compile(r"CELLPORT \d+ cases, ")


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
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--failing", default="",
                        help="with --expect fail, case groups that must hold a failed case, such as 'a'")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design_files = [args.netlist] if args.netlist else args.rtl
    missing = [f for f in design_files + args.macro + [args.bench] if not Path(f).is_file()]
    if missing:
        print(f"cell port reset: FAIL, missing {', '.join(missing)}")
        return 2
    try:
        _, library = cell_library(args.cells, work)
    except (NetlistError, OSError) as error:
        print(f"cell port reset: FAIL, {error}")
        return 2

    files = [library] + args.macro + design_files + [args.bench]
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    status, seconds = run_simulation(args.sim, work, files, "cell_port_reset_tb", [], log, args.limit)
    print(f"{'netlist ' + args.netlist if args.netlist else 'RTL ' + ' '.join(design_files)}")
    print(f"simulation exit {status} after {seconds:.0f} s, log in {log}")

    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    planned = [int(m.group(1)) for m in map(PLANNED.match, lines) if m]
    cases = [m for m in map(CASE.match, lines) if m]
    errors = [line for line in lines if line.startswith("ERROR")]
    closing = [m.group(1) for m in map(CLOSING.match, lines) if m]

    for case in cases:
        print(case.group(0))
    for line in errors[:40]:
        print(line)
    if len(errors) > 40:
        print(f"and {len(errors) - 40} ERROR lines more in the log")
    for line in lines:
        if SUMMARY.match(line):
            print(line)

    # A verdict counts only from a whole run: every planned case reported and one closing line that agrees
    # with the cases and the exit status. Anything else is a broken run, whatever is expected.
    problems = []
    if status == "timeout":
        problems.append(f"time-out after {args.limit} s")
    elif not isinstance(status, int):
        problems.append(f"simulator did not start: {status}")
    if len(planned) != 1:
        problems.append("no case count in the log")
    elif len(cases) != planned[0]:
        problems.append(f"{len(cases)} case lines, {planned[0]} planned")
    if len(closing) != 1:
        problems.append("no verdict line in the log")
    verdict = closing[0] if len(closing) == 1 else None
    failed_groups = sorted({case.group(1) for case in cases if case.group(4) == "FAIL"})
    if verdict == "PASS" and (status != 0 or failed_groups or errors):
        problems.append(f"PASS with exit {status}, failed groups {failed_groups} and {len(errors)} ERROR lines")
    if verdict == "FAIL" and not errors:
        problems.append("FAIL without an ERROR line")
    if problems:
        for problem in problems:
            print(f"broken run: {problem}")
        tail = [line for line in lines[-15:] if line.strip()]
        for line in tail:
            print(f"  | {line}")
        print("cell port reset: FAIL, no valid verdict")
        return 2

    print(f"cell port reset: {verdict} (expected {args.expect.upper()})"
          + (f", failed groups {' '.join(failed_groups)}" if failed_groups else ""))
    if verdict.lower() != args.expect:
        return 1
    absent = [group for group in args.failing if group not in failed_groups]
    if args.expect == "fail" and absent:
        print(f"cell port reset: expected a failed case in group {' '.join(absent)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
