#!/usr/bin/env python3
# Copy of a netlist without some output ports

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist's top into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header[1].split(",")]
    body_start = header.end()
    for port in arguments.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {arguments.top}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", text[body_start:], count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        text = text[:body_start] + body
    new_header = f"module {arguments.top} ({', '.join(names)});"
    text = text[:header.start()] + new_header + text[body_start:]
    Path(arguments.copy).write_text(text)
    print(f"remove_ports: {arguments.copy} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
