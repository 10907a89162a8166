#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into inner wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to drop, by its name")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
    if not header:
        print(f"drop_ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    for name in args.port:
        if name not in ports:
            print(f"drop_ports: {args.top} has no port {name}", file=sys.stderr)
            return 1
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body)
        if count != 1:
            print(f"drop_ports: no output declaration of {name}", file=sys.stderr)
            return 1

    new_header = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    with open(args.copy, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])
    print(f"drop_ports: {args.copy} without {' '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
