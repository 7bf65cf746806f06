#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CHAINS = 16
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

BUFFERS = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|probe_p|lpflow_clkbufkapwr)_\d+$")
INVERTERS = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
FLOPS = re.compile(r"__s(e?)df(\w+?)_\d+$")
FALLING_FLOPS = ("rtn", "bbn")
LATCHES = re.compile(r"__dlx(t|b)(n|p)_\d+$")


def fail(message):
    print(f"SCAN ERROR {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    source = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\bendmodule\b" % re.escape(top), source, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)

    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body):
        aliases[net_name(left)] = net_name(right)

    drivers = {}
    cells = {}
    statement = re.compile(r"^\s*(sky130_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in connection.findall(pins)}
        cells[name] = (cell, connections)
        for pin in ("Q", "Q_N", "X", "Y"):
            if connections.get(pin):
                drivers[connections[pin]] = (name, pin)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# the clocked elements from scan_in[chain] to scan_out[chain], found backwards from the output
def trace(chain, cells, drivers, aliases):
    elements = []
    inverted = 0
    visited = set()
    net = resolve(f"scan_out[{chain}]", aliases)
    while True:
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            if int(start.group(1)) != chain:
                fail(f"scan_out[{chain}] traces back to scan_in[{start.group(1)}]")
            break
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driving cell")
        name, pin = drivers[net]
        if name in visited:
            fail(f"chain {chain} loops at {name}")
        visited.add(name)
        cell, connections = cells[name]
        if FLOPS.search(cell):
            kind = FLOPS.search(cell).group(2)
            elements.append((name, "fall" if kind.endswith(FALLING_FLOPS) else "rise"))
            inverted ^= pin == "Q_N"
            net = connections.get("SCD", "")
        elif LATCHES.search(cell):
            elements.append((name, "fall" if LATCHES.search(cell).group(2) == "n" else "rise"))
            inverted ^= pin == "Q_N"
            net = connections.get("D", "")
        elif BUFFERS.search(cell):
            net = connections.get("A", "")
        elif INVERTERS.search(cell):
            inverted ^= 1
            net = connections.get("A", "")
        else:
            fail(f"chain {chain} passes through {name} ({cell})")
        if not net:
            fail(f"chain {chain}: {name} has an open scan input")
        net = resolve(net, aliases)
    elements.reverse()
    return elements, inverted


# Cycles from the scan_in bit of cycle n to the scan_out sample that shows it, with the bench's
# edges (rise at 15 ns, fall at 40 ns, sample at 45 ns of each 50 ns cycle).
def offset(elements):
    rise, fall = 15, 40
    appear, vanish = 0, 50
    for position, (_, edge) in enumerate(elements):
        first = rise if edge == "rise" else fall
        capture = first
        while capture <= appear:
            capture += 50
        if capture > vanish or (position == 0 and capture >= vanish):
            fail(f"{elements[position][0]} cannot take its scan input in the cycle it is offered")
        appear, vanish = capture, capture + 50
    sample = 0
    while not (appear < 50 * sample + 45 < vanish):
        sample += 1
    return sample


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist through every chain")
    parser.add_argument("netlist", help="netlist with the stitched chains")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "scan_shift"))
    parser.add_argument("--top", default="octant_concentrator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run together")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_models = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    primitives = os.path.join(cell_models, "primitives.v")
    library = os.path.join(cell_models, "sky130_fd_sc_hd.v")
    memories = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    for path in (primitives, library):
        if not os.path.isfile(path):
            fail(f"no cell models at {path}")
    if not memories:
        fail("no SRAM models in tb/models")

    cells, drivers, aliases = read_netlist(arguments.netlist, arguments.top)
    flops = {name for name, (cell, _) in cells.items() if FLOPS.search(cell)}
    plusargs = []
    on_chains = set()
    for chain in range(CHAINS):
        elements, inverted = trace(chain, cells, drivers, aliases)
        if not elements:
            fail(f"chain {chain} holds no flop")
        on_chains.update(name for name, _ in elements)
        cycles = offset(elements)
        print(f"chain {chain:2d}: {len(elements)} elements, offset {cycles}, {'inverted' if inverted else 'upright'}")
        plusargs += [f"+offset{chain}={cycles}", f"+inverted{chain}={inverted}"]
    missing = flops - on_chains
    if missing:
        fail(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as {sorted(missing)[0]}")
    print(f"{len(flops)} scan flops on {CHAINS} chains")

    os.makedirs(arguments.out, exist_ok=True)
    binary = os.path.join(arguments.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary,
                       "-s", "scan_shift_tb", primitives, library, *memories, arguments.netlist,
                       os.path.join(HERE, "scan_shift_tb.sv")]
    run_command = ["vvp", "-n", binary, *plusargs]
    log_path = os.path.join(arguments.out, "scan_shift.log")
    with open(log_path, "w") as log:
        try:
            for command in (compile_command, run_command):
                log.write(" ".join(command) + "\n")
                log.flush()
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
                if result.returncode != 0:
                    fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
        except subprocess.TimeoutExpired:
            fail(f"{arguments.timeout} s time-out, see {log_path}")

    lines = open(log_path).read().splitlines()
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    for line in verdicts:
        print(line)
    passes = sum(line.startswith("SCAN PASS") for line in verdicts)
    if any(line.startswith(("SCAN ERROR", "SCAN FAIL")) for line in verdicts) or passes != CHAINS:
        print(f"{passes} passed, {CHAINS - passes} failed")
        sys.exit(1)
    print(f"{passes} passed, 0 failed")


if __name__ == "__main__":
    main()
