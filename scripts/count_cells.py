#!/usr/bin/env python3
"""Count the cells of a gate netlist by class and by threshold voltage."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}
CLASSES = ["flops", "clock gates", "macros", "inverters and buffers", "combinational", "tie and physical", "spare cells"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_modules(text):
    """Map each module to its instances as (cell, name) pairs."""
    modules, current, statement = {}, None, []
    for token in tokens(text):
        if token == "endmodule":
            if current is None or statement:
                raise NetlistError("endmodule outside a module or after an unfinished statement")
            current = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if current is not None:
                raise NetlistError(f"module {statement[1]} begins inside module {current}")
            current = statement[1].lstrip("\\")
            modules[current] = []
        elif current is None:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:6])}")
        elif head not in KEYWORDS:
            modules[current].append(instance(statement))
        statement = []
    if current is not None or statement:
        raise NetlistError("the netlist ends inside a module")
    if not modules:
        raise NetlistError("no module found")
    return modules


def instance(statement):
    cell, rest = statement[0], statement[1:]
    if rest[:1] == ["#"]:
        depth, index = 0, 1
        for index, token in enumerate(rest[1:], start=1):
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                break
        rest = rest[index + 1:]
    if len(rest) < 3 or not re.match(r"\\|[A-Za-z_]", rest[0]) or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError(f"unreadable statement: {' '.join(statement[:6])}")
    return cell.lstrip("\\"), rest[0].lstrip("\\")


def leaves(modules, top, path=""):
    for cell, name in modules[top]:
        full = f"{path}{name}"
        if cell in modules:
            yield from leaves(modules, cell, full + ".")
        else:
            yield cell, full


def classify(cell, name, macros, spare):
    if spare.search(name):
        return "spare cells"
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
        return "macros"
    found = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    if not found:
        raise NetlistError(f"cell {cell} of {name} is neither a kit cell nor a macro")
    base = found[1]
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("INV", "BUF", "HB")):
        return "inverters and buffers"
    if base.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
        return "tie and physical"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; by default the one that no other instantiates")
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_*", "fakeram*"], help="cell patterns of macros")
    parser.add_argument("--spare", default=r"(^|\.)u_spare\.", help="instance path pattern of spare cells")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share of standard cells, in percent")
    parser.add_argument("-o", "--output", help="write the table here as well")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = read_modules(handle.read())
        used = {cell for pairs in modules.values() for cell, _ in pairs}
        tops = [args.top] if args.top else [name for name in modules if name not in used]
        if len(tops) != 1 or tops[0] not in modules:
            raise NetlistError(f"cannot tell the top module among {sorted(modules)}")
        classes, vts = Counter(), Counter()
        for cell, name in leaves(modules, tops[0]):
            classes[classify(cell, name, args.macros, re.compile(args.spare))] += 1
            found = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
            if found:
                vts[VT_NAMES[found[1]]] += 1
    except (OSError, NetlistError) as error:
        print(f"count_cells: {args.netlist}: {error}", file=sys.stderr)
        return 2

    total = sum(classes.values())
    if not total:
        print(f"count_cells: {args.netlist}: no cells", file=sys.stderr)
        return 2
    standard = sum(vts.values())
    lines = [f"{'class':<24}{'cells':>8}"]
    lines += [f"{name:<24}{classes[name]:>8}" for name in CLASSES]
    lines += [f"{'total':<24}{total:>8}", "", f"{'threshold':<24}{'cells':>8}{'share':>9}"]
    lines += [f"{vt:<24}{vts[vt]:>8}{100 * vts[vt] / standard:>8.1f}%" for vt in ("RVT", "LVT", "SLVT", "SRAM") if vts[vt]]
    table = "\n".join(lines) + "\n"
    sys.stdout.write(table)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(table)

    slvt = 100 * vts["SLVT"] / standard if standard else 0.0
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"count_cells: SLVT share {slvt:.1f}% is over {args.max_slvt:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
