#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    found = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(", text)
    if not found:
        raise ValueError(f"no module {top}")
    head_end = text.index(";", found.end())
    end = text.find("endmodule", head_end)
    if end < 0:
        raise ValueError(f"module {top} has no endmodule")
    names = [name.strip() for name in text[found.end():text.rindex(")", 0, head_end)].split(",")]
    if any(re.search(r"\s", name) for name in names):
        raise ValueError(f"module {top} declares its ports in its header, which is not handled")
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    header = f"module {top}({', '.join(name for name in names if name not in ports)});"

    turned = set()

    def declaration(match):
        indent, width, listed = match[1], match[2] or "", [name.strip() for name in match[3].split(",")]
        kept = [name for name in listed if name not in ports]
        gone = [name for name in listed if name in ports]
        turned.update(gone)
        lines = [f"{indent}output {width}{', '.join(kept)};"] if kept else []
        lines += [f"{indent}wire {width}{name};" for name in gone]
        return "\n".join(lines)

    body = re.sub(r"(?m)^([ \t]*)output\s+(\[[^\]]*\]\s*)?([^;]+);", declaration, text[head_end + 1:end])
    if turned != set(ports):
        raise ValueError(f"no output declaration of {', '.join(sorted(set(ports) - turned))}")
    return text[:found.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to remove; repeat for more")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = remove_ports(handle.read(), args.top, args.port)
        with open(args.output, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        print(f"remove_ports: {args.netlist}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
