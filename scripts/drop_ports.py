#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True, help="output port to drop, given whole")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
start = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"drop_ports: no module {arguments.top} in {arguments.netlist}")
end = text.index("endmodule", start.end())
module = text[start.start():end]

# Port list, then the declaration
header_end = module.index(";")
header, body = module[:header_end], module[header_end:]
for port in arguments.port:
    name = re.escape(port)
    header, listed = re.subn(r"\s*,\s*" + name + r"\b(?=\s*[,)])|\b" + name + r"\s*,\s*", "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit(f"drop_ports: output {port} of {arguments.top} not found once in {arguments.netlist}")

open(arguments.output, "w").write(text[:start.start()] + header + body + text[end:])
print(f"drop_ports: dropped {', '.join(arguments.port)} from {arguments.top}")
