#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist and shift them in simulation."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP_OUTPUTS = {"QN": 1, "Q": 0}
HOP_LIMIT = 10000


class NetlistError(Exception):
    pass


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def is_buffer(cell):
    return re.match(r"(BUF|HB)", base_cell(cell)) is not None


def is_inverter(cell):
    return base_cell(cell).startswith("INV")


def is_clock_gate(cell):
    return base_cell(cell).startswith("ICG")


# Netlist reading

def net_name(expression):
    """One net from a pin or assign expression, or None where the pin is open."""
    if not expression:
        return None
    if len(expression) == 1:
        token = expression[0]
        if token.startswith("\\"):
            return token
        if re.match(r"\d*'", token):
            return "const:" + token
        if re.match(r"[A-Za-z_]", token):
            return token
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]" and expression[2].isdigit():
        return f"{expression[0]}[{expression[2]}]"
    raise NetlistError(f"unreadable connection: {' '.join(expression[:12])}")


def connections(pin, expression):
    """Pin and net pairs of one connection. A concatenation goes to the pin's bits, highest first."""
    if expression[:1] != ["{"]:
        net = net_name(expression)
        return [] if net is None else [(pin, net)]
    if expression[-1] != "}":
        raise NetlistError(f"unreadable connection: {' '.join(expression[:12])}")
    elements, current = [], []
    for token in expression[1:-1]:
        if token == ",":
            elements.append(current)
            current = []
        else:
            current.append(token)
    elements.append(current)
    width = len(elements)
    return [(f"{pin}[{width - 1 - i}]", net_name(element)) for i, element in enumerate(elements)]


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.ports = {}
        self.pins_on = defaultdict(list)
        self.assigned = {}
        self.read(Path(path).read_text(), top)

    def read(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement, current, found = [], None, False
        for token in TOKEN.findall(text):
            if token == "endmodule":
                current = None
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] == "module":
                current = statement[1].lstrip("\\")
                if current != top:
                    raise NetlistError(f"module {current} besides {top}: the checks take a flat netlist")
                found = True
            elif statement and current is not None:
                self.statement(statement)
            statement = []
        if current is not None or statement:
            raise NetlistError("the netlist ends inside a module")
        if not found:
            raise NetlistError(f"no module {top}")

    def statement(self, statement):
        head = statement[0]
        if head in DECLARATIONS:
            if head in ("input", "output", "inout"):
                self.declare_ports(head, statement[1:])
            return
        if head == "assign":
            split = statement.index("=")
            self.assigned[net_name(statement[1:split])] = net_name(statement[split + 1:])
            return
        cell, name, body = statement[0], statement[1], statement[2:]
        if body[:1] != ["("] or body[-1:] != [")"]:
            raise NetlistError(f"unreadable statement: {' '.join(statement[:8])}")
        pins = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name}: positional or unreadable connection")
            pin = body[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            for bit, net in connections(pin, body[index + 3:end - 1]):
                pins[bit] = net
                self.pins_on[net].append((name, bit))
            index = end
        self.instances[name] = (cell.lstrip("\\"), pins)

    def declare_ports(self, direction, tokens):
        width = None
        if tokens[:1] == ["["]:
            close = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            tokens = tokens[close + 1:]
        for token in tokens:
            if token == ",":
                continue
            if width is None:
                self.ports[token] = direction
            else:
                for bit in width:
                    self.ports[f"{token}[{bit}]"] = direction


def pin_directions(cell_files, macro_files):
    """Input and output pin names of each cell, taken from its simulation model."""
    directions = {}
    for path in list(cell_files) + list(macro_files):
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            started = re.match(r"\s*module\s+(\w+)", line)
            if started:
                module = base_cell(started.group(1))
                directions.setdefault(module, {"input": set(), "output": set()})
            declared = re.match(r"\s*(input|output)\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+)", line)
            if module and declared:
                names = (n.strip() for n in declared.group(2).split(","))
                directions[module][declared.group(1)].update(n for n in names if n)
    return directions


# Tracing

class Tracer:
    def __init__(self, netlist, directions, scan_enable="scan_en"):
        self.netlist = netlist
        self.directions = directions
        self.scan_enable = scan_enable

    def pins_of(self, name, direction):
        return self.directions.get(base_cell(self.netlist.instances[name][0]), {}).get(direction, set())

    def driver(self, net):
        return [(name, pin) for name, pin in self.netlist.pins_on.get(net, [])
                if pin.split("[")[0] in self.pins_of(name, "output")]

    def is_scan_flop(self, name):
        return {"SI", "SE", "CLK"} <= self.pins_of(name, "input")

    def is_plain_flop(self, name):
        cell = self.netlist.instances[name][0]
        return ("CLK" in self.pins_of(name, "input") and not is_clock_gate(cell) and not self.is_scan_flop(name)
                and bool(set(FLOP_OUTPUTS) & self.pins_of(name, "output")))

    def pin_source(self, name, pin, through_clock_gates=False):
        net = self.netlist.instances[name][1].get(pin)
        if net is None:
            return "open pin", f"{pin} of {name}", 0
        return self.source(net, through_clock_gates)

    def source(self, net, through_clock_gates=False):
        """Walks back through buffers and inverters. Returns kind, name and inversion count."""
        inversions = 0
        for _ in range(HOP_LIMIT):
            if net.startswith("const:"):
                return "constant", net[6:], inversions
            if self.netlist.ports.get(net) == "input":
                return "port", net, inversions
            if net in self.netlist.assigned:
                net = self.netlist.assigned[net]
                continue
            drivers = self.driver(net)
            if not drivers:
                return "undriven", net, inversions
            if len(drivers) > 1:
                return "contention", net, inversions
            name, pin = drivers[0]
            cell, pins = self.netlist.instances[name]
            if self.is_scan_flop(name) and pin in FLOP_OUTPUTS:
                return "flop", name, inversions + FLOP_OUTPUTS[pin]
            if is_buffer(cell) and "A" in pins:
                net = pins["A"]
            elif is_inverter(cell) and "A" in pins:
                net = pins["A"]
                inversions += 1
            elif through_clock_gates and is_clock_gate(cell) and "CLK" in pins:
                net = pins["CLK"]
            elif self.shift_gate(cell, pins) is not None:
                # A metal-only change may gate a scan input or enable with the scan enable, which is
                # transparent in shift: an AND that passes the other input, or an OR that is then high.
                passed = self.shift_gate(cell, pins)
                if passed == "high":
                    return "port", self.scan_enable, inversions
                net = passed
            else:
                return "logic", f"{name} ({cell})", inversions
        return "loop", net, inversions

    def is_low(self, net):
        kind, name, inversions = self.source(net)
        if kind == "constant":
            return (name in ("1'b0", "1'h0", "0")) != (inversions % 2 == 1)
        return kind == "logic" and base_cell(name.split(" (")[-1]).startswith("TIELO") and inversions % 2 == 0

    def is_enable(self, net):
        kind, name, inversions = self.source(net)
        return kind == "port" and name == self.scan_enable and inversions % 2 == 0

    def is_disable(self, net):
        kind, name, inversions = self.source(net)
        return kind == "port" and name == self.scan_enable and inversions % 2 == 1

    def shift_gate(self, cell, pins):
        """For a gate wired with the scan enable: the net it passes in shift, or "high"."""
        base = base_cell(cell)
        if base.startswith(("AND2", "OR2")) and {"A", "B"} <= pins.keys():
            # A later change may gate a scan input with an AND2, or take a scan enable through an OR2
            a, b = pins["A"], pins["B"]
            if base.startswith("OR2"):
                return "high" if self.is_enable(a) or self.is_enable(b) else None
            if self.is_enable(a):
                return b
            if self.is_enable(b):
                return a
            return None
        if not base.startswith("AO22") or not {"A1", "A2", "B1", "B2"} <= pins.keys():
            return None
        a1, a2, b1, b2 = (pins[pin] for pin in ("A1", "A2", "B1", "B2"))
        if self.is_low(b1) and self.is_low(b2):
            if self.is_enable(a2):
                return a1
            if self.is_enable(a1):
                return a2
        if a1 == a2 and b1 == b2 and (self.is_enable(a1) or self.is_enable(b1)):
            return "high"
        # A multiplexer on the scan enable: one product takes it, the other its inverse
        for (enable, passed), other in (((a1, a2), (b1, b2)), ((a2, a1), (b1, b2)),
                                        ((b1, b2), (a1, a2)), ((b2, b1), (a1, a2))):
            if self.is_enable(enable) and any(self.is_disable(net) or self.is_low(net) for net in other):
                return passed
        return None


def trace_chains(netlist, tracer, chain_count, scan_in, scan_out, scan_enable):
    """Returns the chains as lists of flops, their inversion parities and the faults found."""
    faults = []
    flops = sorted(name for name in netlist.instances if tracer.is_scan_flop(name))

    # Scan input of each flop
    followers = defaultdict(list)
    inversions_to = {}
    for flop in flops:
        kind, name, inversions = tracer.pin_source(flop, "SI")
        if kind not in ("port", "flop") or (kind == "port" and not name.startswith(f"{scan_in}[")):
            faults.append(f"flop {flop}: scan input comes from {kind} {name}")
            continue
        followers[(kind, name)].append(flop)
        inversions_to[flop] = inversions

    # Forks
    for key, members in followers.items():
        if len(members) > 1:
            faults.append(f"{key[0]} {key[1]} feeds the scan inputs of {len(members)} flops: "
                          + ", ".join(members[:4]))

    # Chains from each scan input
    chains, parities, on_chain = [], [], set()
    for index in range(chain_count):
        port_in, port_out = f"{scan_in}[{index}]", f"{scan_out}[{index}]"
        members, inversions = [], 0
        key = ("port", port_in)
        if netlist.ports.get(port_in) != "input":
            faults.append(f"chain {index}: no input port {port_in}")
        while len(followers.get(key, [])) == 1:
            flop = followers[key][0]
            if flop in on_chain:
                faults.append(f"chain {index}: closes a loop at {flop}")
                break
            members.append(flop)
            on_chain.add(flop)
            inversions += inversions_to[flop]
            key = ("flop", flop)
        kind, name, tail = ("missing", port_out, 0)
        if netlist.ports.get(port_out) == "output":
            kind, name, tail = tracer.source(port_out)
        if not members:
            faults.append(f"chain {index}: {port_in} reaches no scan flop")
        elif (kind, name) != ("flop", members[-1]):
            faults.append(f"chain {index}: ends at {members[-1]} after {len(members)} flops, "
                          f"but {port_out} comes from {kind} {name}")
        chains.append(members)
        parities.append((inversions + tail) % 2)

    # Flops left over
    orphans = [flop for flop in flops if flop not in on_chain]
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, such as {', '.join(orphans[:4])}")

    # Scan enables
    stray = []
    for flop in flops:
        kind, name, inversions = tracer.pin_source(flop, "SE")
        if (kind, name, inversions % 2) != ("port", scan_enable, 0):
            stray.append(f"{flop} from {'inverted ' if inversions % 2 else ''}{kind} {name}")
    if stray:
        faults.append(f"{len(stray)} flops take their scan enable elsewhere than {scan_enable}, such as "
                      + ", ".join(stray[:4]))
    return chains, parities, faults


def chain_clocks(netlist, tracer, chains):
    clocks = []
    for members in chains:
        found = set()
        for flop in members:
            kind, name, _ = tracer.pin_source(flop, "CLK", through_clock_gates=True)
            found.add(name if kind == "port" else f"{kind} {name}")
        clocks.append(sorted(found))
    return clocks


def plain_flops(netlist, tracer):
    return sorted(name for name in netlist.instances if tracer.is_plain_flop(name))


# Simulation set-up

def cell_library(cell_dir, work):
    """The kit's models for every Vt. The kit has RVT models only, so the LVT and SLVT cells are
    RVT copies under the other names, written into the work folder."""
    sources = sorted(p for p in Path(cell_dir).glob("*.v") if p.name != "dff.v")
    if not any(p.name.startswith("asap7sc7p5t_SEQ") for p in sources):
        raise NetlistError(f"no sequential cell models in {cell_dir}")
    library = Path(work) / "cells.v"
    parts = []
    for path in sources:
        text = path.read_text(errors="replace")
        parts.append(text)
        for flavour in ("L", "SL"):
            parts.append(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
    library.write_text("\n".join(parts))
    return sources, library


def run_simulation(command, work, files, top, plusargs, log, limit):
    file_list = (Path(work) / f"{top}.f").resolve()
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    arguments = shlex.split(command) + ["--top-module", top, "-f", str(file_list)] + plusargs
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = str(error)
    return status, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="crq")
    parser.add_argument("--chains", nargs="+", default=["clk:8", "ring_clk:1"],
                        help="clock and chain count, in the order of the scan ports")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with its netlist options")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=600, help="seconds the simulation may take")
    args = parser.parse_args()

    expected_clocks = []
    for group in args.chains:
        clock, count = group.split(":")
        expected_clocks += [clock] * int(count)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        cell_files, library = cell_library(args.cells, work)
        netlist = Netlist(args.netlist, args.top)
        tracer = Tracer(netlist, pin_directions(cell_files, args.macro), "scan_en")
        chains, parities, faults = trace_chains(netlist, tracer, len(expected_clocks), "scan_in", "scan_out",
                                                "scan_en")
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    clocks = chain_clocks(netlist, tracer, chains)
    outside = plain_flops(netlist, tracer)

    # Structure
    print(f"Netlist {args.netlist}: {sum(map(len, chains))} flops on {len(chains)} chains, "
          f"{len(outside)} flops outside them")
    for name in outside:
        print(f"  outside the chains: {name} ({netlist.instances[name][0]})")
    for index, members in enumerate(chains):
        if members and clocks[index] != [expected_clocks[index]]:
            faults.append(f"chain {index}: clocked from {', '.join(clocks[index])}, not {expected_clocks[index]}")
    for fault in faults[:40]:
        print(f"  fault: {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} faults more")

    # Chains whose ends trace cleanly are shifted, the others fail on their trace alone
    broken = {index for index, members in enumerate(chains)
              if not members or any(f.startswith(f"chain {index}:") for f in faults)}
    plusargs = [f"+chains={len(chains)}", f"+margin={args.margin}", f"+seed={args.seed}"]
    for index, members in enumerate(chains):
        if index not in broken:
            plusargs += [f"+length{index}={len(members)}", f"+invert{index}={parities[index]}"]
    files = [library] + args.macro + [args.netlist, args.bench]
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    if len(broken) < len(chains):
        status, seconds = run_simulation(args.sim, work, files, "scan_shift_tb", plusargs, log, args.limit)
        print(f"Simulation: exit {status} after {seconds:.0f} s, log in {log}")
    else:
        status = "not run"
        log.write_text("")

    results = {}
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"SCAN chain (\d+) .*\b(PASS|FAIL|SKIPPED)$", line)
        if found:
            results[int(found.group(1))] = line
    closing = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"SCAN (PASS|FAIL)$", line)]

    print(f"{'chain':>5} {'clock':<10} {'flops':>6} {'inverted':>8}  result")
    passed = status == 0 and closing == ["SCAN PASS"]
    for index, members in enumerate(chains):
        line = results.get(index, "")
        if index in broken:
            verdict = "FAIL, not shifted for the faults above"
            passed = False
        elif not line:
            verdict = "FAIL (no result from the simulation)"
            passed = False
        else:
            detail = re.sub(r"^SCAN chain \d+ length \d+ | (PASS|FAIL)$", "", line)
            verdict = ("pass, " if line.endswith("PASS") else "FAIL, ") + detail
            passed &= line.endswith("PASS")
        clock = clocks[index][0] if len(clocks[index]) == 1 else ("mixed" if clocks[index] else "-")
        inverted = "yes" if parities[index] else "no"
        print(f"{index:>5} {clock:<10} {len(members):>6} {inverted:>8}  {verdict}")
    if faults:
        passed = False
    print("scan shift: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
