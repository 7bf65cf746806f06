#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CAUSES = ("crossings", "macro_pins", "scan_hops", "ports", "other")
CAP = 0.08


def fail(message):
    print(f"HOLD BUFFERS ERROR {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="hold-buffer area per mode and corner, split by cause")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/sky130hd/octant_concentrator/base/6_final.odb"))
    parser.add_argument("--spef-dir", default=os.path.join(ROOT, "build/signoff/octant_concentrator/parasitics"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/tests/hold_buffers"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()

    if not shutil.which("openroad"):
        fail("openroad is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(arguments.odb):
        fail(f"no database at {arguments.odb}")
    os.makedirs(arguments.out, exist_ok=True)

    # one session for each mode and corner, since an SDC with port budgets can't be swapped in a session
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            spef = os.path.join(arguments.spef_dir, f"{corner}.spef")
            if not os.path.isfile(spef):
                fail(f"no parasitics at {spef}")
            result = os.path.join(arguments.out, f"{mode}_{corner}.tsv")
            if os.path.exists(result):
                os.remove(result)
            log = os.path.join(arguments.out, f"{mode}_{corner}.log")
            environment = dict(os.environ, ODB=arguments.odb, SPEF=spef, MODE=mode, CORNER=corner, RESULT=result)
            command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                       os.path.join(ROOT, "scripts", "hold_buffers.tcl")]
            try:
                with open(log, "w") as output:
                    status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                            timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                fail(f"{mode} at {corner} ran past {arguments.timeout} s, see {log}")
            if status != 0 or not os.path.isfile(result):
                fail(f"{mode} at {corner} stopped with status {status}, see {log}")
            tables[mode, corner] = read_result(result)

    cell_areas = {round(table[0], 1) for table in tables.values()}
    if len(cell_areas) != 1:
        fail(f"the sessions disagree on the standard-cell area: {sorted(cell_areas)}")
    cell_area = cell_areas.pop()
    buffers = tables[MODES[0], CORNERS[0]][1]
    if any(set(table[1]) != set(buffers) for table in tables.values()):
        fail("the sessions found different hold buffers")
    cap = CAP * cell_area

    # needed: the buffers that some path through them would miss hold without, in that mode and corner
    missed = []
    print(f"standard-cell area {cell_area:.0f} um2, cap {cap:.0f} um2 (8%)")
    print(f"{'mode':6s} {'corner':13s} " + " ".join(f"{cause:>11s}" for cause in CAUSES) + f" {'needed um2':>10s} {'share':>6s}")
    for (mode, corner), (_, table) in tables.items():
        split = {cause: 0.0 for cause in CAUSES}
        for area, cause, slack in table.values():
            if slack < 0.0:
                split[cause] += area
        needed = sum(split.values())
        print(f"{mode:6s} {corner:13s} " + " ".join(f"{split[cause]:11.1f}" for cause in CAUSES)
              + f" {needed:10.1f} {100 * needed / cell_area:5.2f}%")
        if needed > cap:
            missed.append(f"{mode} at {corner}")

    # every buffer in the layout, charged to the cause of its worst path over all modes and corners
    split = {cause: 0.0 for cause in CAUSES + ("none",)}
    for name in buffers:
        area, cause, _ = min((table[1][name] for table in tables.values()), key=lambda entry: entry[2])
        split[cause] += area
    total = sum(split.values())
    print(f"{'all':6s} {'layout':13s} " + " ".join(f"{split[cause]:11.1f}" for cause in CAUSES)
          + f" {total:10.1f} {100 * total / cell_area:5.2f}%  ({len(buffers)} cells, {split['none']:.1f} um2 on no timed path)")
    if total > cap:
        missed.append("all hold buffers together")
    if missed:
        print("HOLD BUFFERS FAIL over the 8% cap: " + ", ".join(missed))
        sys.exit(1)
    print("HOLD BUFFERS PASS")


def read_result(path):
    cell_area = None
    buffers = {}
    for line in open(path).read().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell_area" and len(fields) == 2:
            cell_area = float(fields[1])
        elif len(fields) == 4 and fields[2] in CAUSES + ("none",):
            buffers[fields[0]] = (float(fields[1]), fields[2], float(fields[3]))
        else:
            fail(f"unread line in {path}: {line}")
    if not cell_area:
        fail(f"no standard-cell area in {path}")
    return cell_area, buffers


if __name__ == "__main__":
    main()
