#!/usr/bin/env python3
# Writes a copy of a scan netlist in which one flop in the middle of chain 3 has its SCE tied
# low, so that it takes D while the others shift. The scan shift simulation must fail on it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
netlist = open(source).read()

drivers = {}
for match in re.finditer(r"^\s*(sky130_fd_sc_hd__s\w*df\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.S | re.M):
    pins = dict((pin, net.strip().lstrip("\\").strip())
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)))
    if "Q" in pins:
        drivers[pins["Q"]] = (match, pins)

# walk chain 3 back from its scan_out through flops and buffers to the middle
net = "scan_out[3]"
chain = []
buffers = {}
for match in re.finditer(r"^\s*sky130_fd_sc_hd__(?:buf|clkbuf|dlygate\w*)_\d+\s+(\\\S+|\w+)\s*\(\s*\.A\((\\\S+\s|[^()\s]*)\)\s*,\s*\.X\((\\\S+\s|[^()\s]*)\)", netlist, re.M):
    buffers[match.group(3).strip().lstrip("\\").strip()] = match.group(2).strip().lstrip("\\").strip()
aliases = dict((left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip())
               for left, right in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", netlist))
while True:
    while net in buffers or net in aliases:
        net = buffers.get(net) or aliases[net]
    if net not in drivers:
        break
    match, pins = drivers[net]
    chain.append(match)
    net = pins["SCD"]
if len(chain) < 3:
    sys.exit(f"chain 3 not found in {source}")

middle = chain[len(chain) // 2]
held = re.sub(r"\.SCE\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SCE(1'b0)", middle.group(0), count=1)
open(target, "w").write(netlist[:middle.start()] + held + netlist[middle.end():])
print(f"SCE tied low on {middle.group(2)}, flop {len(chain) - len(chain) // 2} of {len(chain)} in chain 3")
