#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OUTPUTS = ("l1_valid", "l2_valid", "ro_valid")


def fail(message):
    print(f"RESET_X ERROR {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL through reset")
    parser.add_argument("--root", default=ROOT, help="tree with design.json, the RTL and tb/models")
    parser.add_argument("--design", help="design.json to read in place of the tree's, its file names taken from the tree")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "reset_x"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and run together")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    design_path = arguments.design or os.path.join(arguments.root, "design.json")
    if not os.path.isfile(design_path):
        fail(f"no {design_path}")
    design = json.load(open(design_path))
    sources = [os.path.join(arguments.root, name) for name in design["files"]]
    memories = sorted(glob.glob(os.path.join(arguments.root, "tb", "models", "*.v")))
    cell_models = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    cells = [os.path.join(cell_models, "primitives.v"), os.path.join(cell_models, "sky130_fd_sc_hd.v")]
    for path in sources + cells:
        if not os.path.isfile(path):
            fail(f"no {path}")
    if not memories:
        fail("no SRAM models in tb/models")

    # the kit's cells in the wrappers, with their flops and latches one unit late
    os.makedirs(arguments.out, exist_ok=True)
    binary = os.path.join(arguments.out, "reset_x.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary, "-s", "reset_x_tb"]
    compile_command += [f"-I{os.path.join(arguments.root, folder)}" for folder in design.get("inc") or []]
    compile_command += [f"-D{name}" if value is None else f"-D{name}={value}"
                        for name, value in (design.get("defines") or {}).items()]
    compile_command += cells + memories + sources + [os.path.join(HERE, "reset_x_tb.sv")]
    run_command = ["vvp", "-n", binary]
    log_path = os.path.join(arguments.out, "reset_x.log")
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

    verdicts = [line for line in open(log_path).read().splitlines() if line.startswith("RESET_X ")]
    for line in verdicts:
        print(line)
    passed = [name for name in OUTPUTS if any(line.startswith(f"RESET_X PASS {name} ") for line in verdicts)]
    if len(passed) != len(OUTPUTS) or any(line.startswith("RESET_X FAIL") for line in verdicts):
        print(f"{len(passed)} passed, {len(OUTPUTS) - len(passed)} failed")
        sys.exit(1)
    print(f"{len(passed)} passed, 0 failed")


if __name__ == "__main__":
    main()
