#!/usr/bin/env python3
"""Compare the testbench's result lines of two folders of run logs, allowing only added lines, or none with --exact."""

import argparse
import sys
from pathlib import Path

KINDS = ("NOTE", "ERROR", "FIGURE", "SUMMARY", "BENCH")


def result_lines(path):
    with open(path, errors="replace") as log:
        return [line.rstrip("\n") for line in log if line.startswith(KINDS)]


def compare(reference, candidate):
    """Return (added, missing): the candidate's extra lines, and the first reference line it lacks."""
    position = 0
    for number, line in enumerate(reference):
        try:
            found = candidate.index(line, position)
        except ValueError:
            return None, (number, line, position)
        position = found + 1
    return len(candidate) - len(reference), None


def first_added(reference, candidate):
    """Return the position of the candidate's first line that the reference does not have."""
    kept = iter(reference)
    expected = next(kept, None)
    for position, line in enumerate(candidate):
        if line == expected:
            expected = next(kept, None)
        else:
            return position
    return None


def run_logs(folder):
    logs = {}
    for path in sorted(folder.rglob("*.log")):
        lines = result_lines(path)
        if any(line.startswith("BENCH") for line in lines):
            logs[path.relative_to(folder)] = lines
    return logs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference logs")
    parser.add_argument("candidate", type=Path, help="folder of the logs to compare")
    parser.add_argument("--verbose", action="store_true", help="print the added lines")
    parser.add_argument("--exact", action="store_true",
                        help="fail on an added line or run log as on a missing one")
    args = parser.parse_args()

    reference = run_logs(args.reference)
    candidate = run_logs(args.candidate)
    if not reference:
        print(f"FAIL  no run log with a BENCH line under {args.reference}")
        return 1

    same = 0
    extended = 0
    failed = 0
    for name, lines in reference.items():
        if name not in candidate:
            print(f"FAIL  {name}: no such log under {args.candidate}")
            failed += 1
            continue
        added, missing = compare(lines, candidate[name])
        if missing:
            number, line, position = missing
            print(f"FAIL  {name}: reference line {number + 1} of {len(lines)} is missing from result line "
                  f"{position + 1} on:\n      {line}")
            failed += 1
        elif added and args.exact:
            position = first_added(lines, candidate[name])
            print(f"FAIL  {name}: result line {position + 1} of {len(candidate[name])} is added, "
                  f"{added} in all:\n      {candidate[name][position]}")
            failed += 1
        elif added:
            print(f"pass  {name}: {len(lines)} lines kept, {added} added")
            extended += 1
            if args.verbose:
                kept = iter(lines)
                expected = next(kept, None)
                for line in candidate[name]:
                    if line == expected:
                        expected = next(kept, None)
                    else:
                        print(f"      + {line}")
        else:
            print(f"pass  {name}: {len(lines)} lines, the same")
            same += 1

    unpaired = sorted(set(candidate) - set(reference))
    for name in unpaired:
        if args.exact:
            print(f"FAIL  {name}: a run log that the reference does not have")
        else:
            print(f"note  {name}: a run log that the reference does not have")

    if args.exact:
        print(f"{len(reference)} logs: {same} the same, {failed} failed, {len(unpaired)} not in the reference")
        return 1 if failed or unpaired else 0
    print(f"{len(reference)} logs: {same} the same, {extended} with added lines only, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
