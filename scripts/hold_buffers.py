#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SESSIONS = tuple((mode, corner) for mode in MODES for corner in CORNERS)
FAST_CORNER = "ff_n40C_1v95"
CAP = 0.08
SECTIONS = ("inputs", "buffers", "margins", "summary", "cells")
INPUT_KINDS = ("database", "parasitics", "constraints", "cells", "sram")

# LEF classes, and whether they count as standard-cell area
CELL_CLASSES = {
    "CORE": True,
    "CORE_TIEHIGH": True,
    "CORE_TIELOW": True,
    "CORE_WELLTAP": False,
    "CORE_SPACER": False,
    "CORE_ANTENNACELL": False,
    "BLOCK": False,
}
PIN_KINDS = ("port", "macro", "cell")
BUFFER_FIELDS = ("name", "master", "area", "delay", "slack", "slack_without", "role",
                 "start", "start_kind", "end", "end_kind", "end_pin",
                 "launch_clock", "capture_clock", "launch_tree", "capture_tree")
MARGIN_FIELDS = ("macro", "master", "side", "port", "count", "misses", "worst", "worst_pin",
                 "clock", "tree", "check", "macro_delay")


class InputError(Exception):
    pass


def fail(message):
    print(f"HOLD BUFFERS ERROR {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="hold-buffer area per mode and corner, split by cause")
    parser.add_argument("--odb", default=os.environ.get(
        "ODB", os.path.join(ROOT, "build/flow/results/sky130hd/octant_concentrator/eco/6_final.odb")))
    parser.add_argument("--spef-dir", default=os.environ.get(
        "SPEF_DIR", os.path.join(ROOT, "build/signoff/octant_concentrator/parasitics")))
    parser.add_argument("--spef-name", default="{corner}.spef",
                        help="file name of each corner's parasitics in --spef-dir, with {corner} for the corner")
    parser.add_argument("--sram-views", default=os.environ.get(
        "SRAM_VIEWS", os.path.join(ROOT, "build/flow/platform")))
    parser.add_argument("--constraints", default=os.environ.get("CONSTRAINTS", os.path.join(ROOT, "constraints")))
    parser.add_argument("--sessions", default=os.environ.get(
        "HOLD_SESSIONS", os.path.join(ROOT, "build/tests/hold_buffers")),
        help="folder for the timing sessions' results and logs")
    parser.add_argument("--report", default=os.environ.get(
        "HOLD_REPORT", os.path.join(ROOT, "doc/hold_buffers.rst")))
    parser.add_argument("--run", default=os.environ.get("RUN"), help="run number named in the report, e.g. 08")
    parser.add_argument("--commit", default=os.environ.get("COMMIT"), help="commit of that run")
    parser.add_argument("--reuse", action="store_true",
                        help="read the results already in --sessions instead of running openroad")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the sessions, which run side by side")
    arguments = parser.parse_args()

    if not arguments.reuse:
        run_sessions(arguments)

    try:
        sessions = {key: read_session(os.path.join(arguments.sessions, f"{key[0]}_{key[1]}.tsv"), key)
                    for key in SESSIONS}
        result = summarize(sessions)
    except InputError as error:
        fail(str(error))

    text = report(result, sessions, arguments)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write(text)
    print_summary(result)


def run_sessions(arguments):
    if not shutil.which("openroad"):
        fail("openroad is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    odb = os.path.abspath(arguments.odb)
    views = os.path.abspath(arguments.sram_views)
    if not os.path.isfile(odb):
        fail(f"no database at {arguments.odb}")
    if not os.path.isdir(arguments.sram_views) or not any(name.endswith(".lib")
                                                          for name in os.listdir(arguments.sram_views)):
        fail(f"no SRAM Liberty views in {arguments.sram_views}")
    os.makedirs(arguments.sessions, exist_ok=True)

    # one session for each mode and corner, since an SDC with port budgets can't be swapped in a session;
    # the sessions run side by side, two threads each
    running = []
    for mode, corner in SESSIONS:
        spef = os.path.abspath(os.path.join(arguments.spef_dir, arguments.spef_name.format(corner=corner)))
        if not os.path.isfile(spef):
            fail(f"no parasitics at {spef}")
        sdc = os.path.abspath(os.path.join(arguments.constraints, f"{mode}.sdc"))
        if not os.path.isfile(sdc):
            fail(f"no constraints at {sdc}")
        result = os.path.join(arguments.sessions, f"{mode}_{corner}.tsv")
        if os.path.exists(result):
            os.remove(result)
        running.append((mode, corner, spef, sdc, result))
    processes = []
    for mode, corner, spef, sdc, result in running:
        log = os.path.join(arguments.sessions, f"{mode}_{corner}.log")
        environment = dict(os.environ, ODB=odb, SPEF=spef, SRAM_VIEWS=views, SDC=sdc, MODE=mode, CORNER=corner,
                           RESULT=result)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                   os.path.join(ROOT, "scripts", "hold_buffers.tcl")]
        print(f"{mode} at {corner}", flush=True)
        output = open(log, "w")
        processes.append((mode, corner, result, log, output,
                          subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)))
    deadline = time.monotonic() + arguments.timeout
    failures = []
    for mode, corner, result, log, output, process in processes:
        try:
            status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            for *_, other in processes:
                other.kill()
            fail(f"{mode} at {corner} ran past {arguments.timeout} s, see {log}")
        output.close()
        if status != 0 or not os.path.isfile(result):
            failures.append(f"{mode} at {corner} stopped with status {status}, see {log}")
    if failures:
        fail("; ".join(failures))


def read_session(path, key):
    if not os.path.isfile(path):
        raise InputError(f"no session result at {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["session", *key]:
        raise InputError(f"{path} does not begin with the session line of {key[0]} at {key[1]}")
    session = {"inputs": [], "cells": {}, "buffers": {}, "margins": [], "worst_hold": None}
    section = None
    seen = set()
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise InputError(f"{where}: line after the end")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "section" and len(fields) == 2 and fields[1] in SECTIONS and fields[1] not in seen:
            section = fields[1]
            seen.add(section)
        elif section == "inputs" and fields[0] == "input" and len(fields) == 3 and fields[1] in INPUT_KINDS:
            session["inputs"].append((fields[1], fields[2]))
        elif section == "cells" and fields[0] == "cell" and len(fields) == 5:
            master, cell_class = fields[1], fields[2]
            if cell_class not in CELL_CLASSES:
                raise InputError(f"{where}: unknown cell class {cell_class} of {master}")
            session["cells"][master] = (cell_class, int(number_of(fields[3], where)), number_of(fields[4], where))
        elif section == "buffers" and fields[0] == "buffer" and len(fields) == len(BUFFER_FIELDS) + 1:
            buffer = dict(zip(BUFFER_FIELDS, fields[1:]))
            for name in ("area", "delay", "slack", "slack_without"):
                buffer[name] = number_of(buffer[name], where)
            for name in ("start_kind", "end_kind"):
                if buffer[name] not in PIN_KINDS + ("-",):
                    raise InputError(f"{where}: unknown pin kind {buffer[name]}")
            session["buffers"][buffer["name"]] = buffer
        elif section == "margins" and fields[0] == "margin" and len(fields) == len(MARGIN_FIELDS) + 1:
            margin = dict(zip(MARGIN_FIELDS, fields[1:]))
            if margin["side"] not in ("in", "out"):
                raise InputError(f"{where}: unknown SRAM pin side {margin['side']}")
            for name in ("count", "misses"):
                margin[name] = int(number_of(margin[name], where))
            for name in ("worst", "check", "macro_delay"):
                margin[name] = None if margin[name] == "-" else number_of(margin[name], where)
            session["margins"].append(margin)
        elif section == "summary" and fields[0] == "worst_hold" and len(fields) == 2:
            session["worst_hold"] = number_of(fields[1], where)
        else:
            raise InputError(f"{where}: unread line: {line}")
    for name in SECTIONS:
        if name not in seen:
            raise InputError(f"{path} has no {name} section")
    if not ended:
        raise InputError(f"{path} stops before its end line")
    if session["worst_hold"] is None:
        raise InputError(f"{path} has no worst hold slack in its summary")
    for kind in INPUT_KINDS:
        if kind not in {name for name, _ in session["inputs"]}:
            raise InputError(f"{path} names no {kind} input")
    session["cell_area"] = sum(count * area for cell_class, count, area in session["cells"].values()
                               if CELL_CLASSES[cell_class])
    if session["cell_area"] <= 0:
        raise InputError(f"{path} has no standard-cell area")
    return session


# the early and late cell-delay derates that a mode's constraints put on the SRAM lib cells
def sram_derates(path):
    if not os.path.isabs(path):
        path = os.path.join(ROOT, path)
    if not os.path.isfile(path):
        raise InputError(f"no constraints at {path}")
    derates = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+"
                                  r"\[get_lib_cells\s+\{[^}]*sram[^}]*\}\]", open(path).read(), re.MULTILINE):
        derates[side] = float(value)
    if set(derates) != {"early", "late"}:
        raise InputError(f"{path} sets no early and late cell-delay derate on the SRAM lib cells")
    return derates


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text} is not a number")


def unit_of(instance):
    return instance.split("/")[0] if "/" in instance else "top level"


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def macro_group(macro, tree, two_clock):
    return f"{unit_of(macro)} ({tree} side)" if macro in two_clock else unit_of(macro)


# row of a buffer's worst path, and whether it rests on the two-clock SRAM
def cause(buffer, two_clock):
    if buffer["role"] == "-":
        return "no timed hold path", False
    if buffer["start_kind"] == "port" or buffer["end_kind"] == "port":
        port = buffer["start"] if buffer["start_kind"] == "port" else buffer["end"]
        return "ports, " + re.sub(r"\[\d+\]$", "", port), False
    if buffer["start_kind"] == "macro" or buffer["end_kind"] == "macro":
        if buffer["end_kind"] == "macro":
            macro, tree = instance_of(buffer["end"]), buffer["capture_tree"]
        else:
            macro, tree = instance_of(buffer["start"]), buffer["launch_tree"]
        return "macro pins, " + macro_group(macro, tree, two_clock), macro in two_clock
    trees = {buffer["launch_tree"], buffer["capture_tree"]} - {"-"}
    clocks = {buffer["launch_clock"], buffer["capture_clock"]} - {"-"}
    if len(trees) > 1 or len(clocks) > 1:
        return "crossings", False
    if buffer["end_pin"] == "SCD":
        return "scan hops", False
    return "functional paths, " + unit_of(instance_of(buffer["end"])), False


def row_order(row):
    groups = ("ports", "macro pins", "crossings", "scan hops", "functional paths", "no timed hold path")
    return groups.index(row.split(",")[0]), row


def summarize(sessions):
    first = sessions[SESSIONS[0]]
    for key, session in sessions.items():
        if abs(session["cell_area"] - first["cell_area"]) > 0.5:
            raise InputError(f"{key[0]} at {key[1]} counts {session['cell_area']:.1f} um2 of standard cells, "
                             f"{SESSIONS[0][0]} at {SESSIONS[0][1]} {first['cell_area']:.1f}")
        if set(session["buffers"]) != set(first["buffers"]):
            raise InputError(f"{key[0]} at {key[1]} found other hold buffers than "
                             f"{SESSIONS[0][0]} at {SESSIONS[0][1]}")
    databases = {path for session in sessions.values() for kind, path in session["inputs"] if kind == "database"}
    if len(databases) != 1:
        raise InputError(f"the sessions read {len(databases)} databases: {', '.join(sorted(databases))}")
    derates = {}
    for key, session in sessions.items():
        for kind, path in session["inputs"]:
            if kind == "constraints":
                derates[key[0]] = sram_derates(path)
    if len({tuple(sorted(value.items())) for value in derates.values()}) != 1:
        raise InputError("the modes derate the SRAMs differently: " + ", ".join(
            f"{mode} {value['early']} and {value['late']}" for mode, value in derates.items()))
    cell_area = first["cell_area"]
    cell_count = sum(count for cell_class, count, _ in first["cells"].values() if CELL_CLASSES[cell_class])

    # a macro whose pins meet more than one functional clock tree
    trees = {}
    ports = {}
    for session in sessions.values():
        for margin in session["margins"]:
            if margin["tree"] != "-":
                trees.setdefault(margin["macro"], set()).add(margin["tree"])
                ports.setdefault(margin["macro"], {}).setdefault(margin["port"], set()).add(margin["tree"])
    two_clock = {macro for macro, found in trees.items() if len(found) > 1}

    # needed: per mode and corner, the buffers whose worst path misses hold without them
    needed = {}
    estimated = set()
    for key, session in sessions.items():
        for buffer in session["buffers"].values():
            if buffer["slack_without"] >= 0:
                continue
            row, on_two_clock = cause(buffer, two_clock)
            area, count = needed.get((row, key), (0.0, 0))
            needed[row, key] = (area + buffer["area"], count + 1)
            if row.startswith("macro pins") and (on_two_clock or key[1] == FAST_CORNER):
                estimated.add((row, key))

    # layout: every buffer once, under the cause of its worst path over all sessions
    layout = {}
    layout_estimated = set()
    examples = {}
    for name, buffer in first["buffers"].items():
        timed = [(sessions[key]["buffers"][name]["slack_without"], key) for key in SESSIONS
                 if sessions[key]["buffers"][name]["role"] != "-"]
        key = min(timed)[1] if timed else SESSIONS[0]
        row, on_two_clock = cause(sessions[key]["buffers"][name], two_clock)
        area, count = layout.get(row, (0.0, 0))
        layout[row] = (area + buffer["area"], count + 1)
        worst = sessions[key]["buffers"][name]
        if timed and (row not in examples or worst["slack_without"] < examples[row][1]["slack_without"]):
            examples[row] = (key, worst)
        if row.startswith("macro pins") and (on_two_clock or key[1] == FAST_CORNER):
            layout_estimated.add(row)

    # every cause has a row, with its parts where it has any
    rows = {row for row, _ in needed} | set(layout) | {"crossings", "scan hops", "no timed hold path"}
    for group in ("ports", "macro pins"):
        if not any(row.startswith(group) for row in rows):
            rows.add(group)

    # SRAM margins by macro group and side, the worst over the group's macros
    margins = {}
    for key, session in sessions.items():
        for margin in session["margins"]:
            tree = margin["tree"] if margin["tree"] != "-" else margin["clock"]
            group = (macro_group(margin["macro"], tree, two_clock), margin["side"])
            worst, count = margins.setdefault(group, {}).get(key, (margin["worst"], 0))
            margins[group][key] = (min(worst, margin["worst"]), count + margin["count"])
    checks = sorted({margin["check"] for session in sessions.values() for margin in session["margins"]
                     if margin["side"] == "in" and margin["check"] is not None})
    read_delays = [margin["macro_delay"] for session in sessions.values() for margin in session["margins"]
                   if margin["side"] == "out" and margin["macro_delay"] is not None]
    read_slacks = [margin["worst"] for session in sessions.values() for margin in session["margins"]
                   if margin["side"] == "out"]

    return {
        "cell_area": cell_area, "cell_count": cell_count, "derates": derates[MODES[0]], "cap": CAP * cell_area,
        "buffer_count": len(first["buffers"]), "buffer_area": sum(b["area"] for b in first["buffers"].values()),
        "masters": sorted({b["master"] for b in first["buffers"].values()}),
        "needed": needed, "estimated": estimated,
        "layout": layout, "layout_estimated": layout_estimated, "examples": examples,
        "rows": sorted(rows, key=row_order),
        "margins": margins, "two_clock": {macro: ports[macro] for macro in sorted(two_clock)}, "checks": checks,
        "read_delay": max(read_delays) if read_delays else None,
        "read_slack": min(read_slacks) if read_slacks else None,
        "macros": sorted({(m["macro"], m["master"]) for s in sessions.values() for m in s["margins"]}),
        "worst_hold": {key: session["worst_hold"] for key, session in sessions.items()},
    }


def needed_total(result, key):
    return sum(area for (row, session), (area, _) in result["needed"].items() if session == key)


def print_summary(result):
    print(f"standard-cell area {result['cell_area']:.0f} um2, cap {result['cap']:.0f} um2 (8%)")
    print(f"{'cause':44s} {'layout':>16s} " + " ".join(f"{m[:5]} {c[:2]:>8s}" for m, c in SESSIONS))
    for row in result["rows"]:
        area, count = result["layout"].get(row, (0.0, 0))
        cells = [result["needed"].get((row, key), (0.0, 0))[0] for key in SESSIONS]
        print(f"{row:44s} {area:9.1f} ({count:4d}) " + " ".join(f"{value:14.1f}" for value in cells))
    totals = [needed_total(result, key) for key in SESSIONS]
    print(f"{'total':44s} {result['buffer_area']:9.1f} ({result['buffer_count']:4d}) "
          + " ".join(f"{value:14.1f}" for value in totals))
    missed = [f"{mode} at {corner}" for (mode, corner), value in zip(SESSIONS, totals) if value > result["cap"]]
    if result["buffer_area"] > result["cap"]:
        missed.append("all hold buffers together")
    if missed:
        print("HOLD BUFFERS FAIL over the 8% cap: " + ", ".join(missed))
        sys.exit(1)
    print("HOLD BUFFERS PASS")


def shown(path):
    inside = os.path.relpath(path, ROOT) if os.path.isabs(path) else path
    return path if inside.startswith("..") else inside


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def share(area, result):
    return f"{100 * area / result['cell_area']:.2f}%"


def prose(*sentences):
    return "\n" + textwrap.fill(" ".join(sentences), 110, break_on_hyphens=False, break_long_words=False) + "\n"


def heading(title, underline):
    return f"\n{title}\n{underline * len(title)}\n"


def report(result, sessions, arguments):
    run = f"run {arguments.run}" if arguments.run else "the flow build"
    run_title = run[0].upper() + run[1:]
    source = f"{run}'s database" + (f" (commit {arguments.commit})" if arguments.commit else "")
    cap = result["cap"]
    columns = [f"{mode} {corner}" for mode, corner in SESSIONS]
    text = [f".. Generated by scripts/hold_buffers.py from {source}. It must not be edited by hand.\n"]

    text.append(heading("Hold buffers", "="))
    text.append(prose(
        "The resizer's hold repair inserts hold buffers where a path is too fast for the register or macro pin",
        "that captures it. They are the instances named hold followed by a number, and any delay cell off the",
        f"clock trees ({', '.join(result['masters'])} in {run}). Their area must stay under 8% of the",
        f"standard-cell area. The figures below come from the final database of {run}, timed in both modes at",
        "the three hold corners."))
    text.append(prose(
        "The standard-cell area counts every cell of LEF class CORE, CORE_TIEHIGH or CORE_TIELOW, which covers",
        "logic, registers, buffers, tie cells and the hold buffers themselves. Taps, fill, antenna diodes and the",
        f"SRAM macros are left out. {run_title} has {result['cell_count']:,} such cells with",
        f"{result['cell_area']:,.0f} um2, so the cap is {cap:,.0f} um2."))

    text.append(heading("Causes", "-"))
    text.append(prose(
        "Each hold buffer is charged to the cause of the worst hold path through it. That is the path with the",
        "least slack once the delay of every hold buffer on it is taken out. The causes are tested in the order",
        "of this table, and the first that fits is taken."))
    text.append("\n" + table(["cause", "path"], [
        ["ports, PORT", "starts or ends at a port, by port bus"],
        ["macro pins, UNIT", "starts or ends at an SRAM pin (an SRAM clocked from two trees gets a row per tree)"],
        ["crossings", "launched and captured on different clocks, or in shift on different functional trees"],
        ["scan hops", "ends at a scan data input (SCD)"],
        ["functional paths, UNIT", "any other path, between registers of one clock domain, by its endpoint"],
        ["no timed hold path", "the buffer is on no path with a hold check in either mode at any corner"],
    ]))
    text.append(prose(
        "A unit is the first level of an instance name (u_tracks, u_history, u_link3). A functional tree is",
        "the clock tree below one functional clock pin (core_clk, ro_clk, rx_clk[i]), which scan_clk reaches",
        "through that tree's clock mux in shift. Crossings between the functional clocks have no hold check",
        "(set_false_path -hold between asynchronous clocks), so they need no hold buffer in func."))

    text.append(heading("Hold buffers in the layout", "-"))
    text.append(prose(
        f"{run_title} holds {result['buffer_count']:,} hold buffers with {result['buffer_area']:,.1f} um2,",
        f"{share(result['buffer_area'], result)} of the standard-cell area. Every buffer is counted once, under",
        "the cause of its worst path over both modes and all three corners."))
    rows = []
    for row in result["rows"]:
        area, count = result["layout"].get(row, (0.0, 0))
        mark = " est." if row in result["layout_estimated"] else ""
        rows.append([row, f"{count:,}", f"{area:,.1f}{mark}", share(area, result)])
    rows.append(["all hold buffers", f"{result['buffer_count']:,}", f"{result['buffer_area']:,.1f}",
                 share(result["buffer_area"], result)])
    rows.append(["cap", "", f"{cap:,.1f}", "8.00%"])
    text.append("\n" + table(["cause", "cells", "area (um2)", "share"], rows))
    text.append(prose(
        "The worst path of each cause is listed below, with the mode and corner where it is worst and its slack",
        "in ns once the delay of its hold buffers is taken out."))
    rows = []
    for row in result["rows"]:
        if row in result["examples"]:
            (mode, corner), buffer = result["examples"][row]
            rows.append([row, f"{mode} {corner}", f"{buffer['slack_without']:.3f}", f"``{buffer['start']}``",
                         f"``{buffer['end']}``"])
    text.append("\n" + table(["cause", "session", "slack", "start", "end"], rows))

    text.append(heading("Hold buffers needed by mode and corner", "-"))
    text.append(prose(
        "A buffer is needed in a mode and corner when a hold path through it has negative slack there once the",
        "delay of the hold buffers on it is taken out. It is charged to the cause of the worst such path. Each",
        "cell gives the area in um2 and the number of buffers in parentheses. The last rows give the total",
        "against the cap and the worst hold slack of the session with the buffers in place. Figures marked est.",
        "rest on the typical SRAM view, as described in the next section."))
    rows = []
    for row in result["rows"]:
        line = [row]
        for key in SESSIONS:
            area, count = result["needed"].get((row, key), (0.0, 0))
            mark = " est." if (row, key) in result["estimated"] else ""
            line.append(f"{area:,.1f} ({count}){mark}" if count else "0")
        rows.append(line)
    rows.append(["needed"] + [f"{needed_total(result, key):,.1f}" for key in SESSIONS])
    rows.append(["share"] + [share(needed_total(result, key), result) for key in SESSIONS])
    rows.append(["cap"] + [f"{cap:,.1f}"] * len(SESSIONS))
    rows.append(["worst hold slack (ns)"] + [f"{result['worst_hold'][key]:.3f}" for key in SESSIONS])
    text.append("\n" + table(["cause"] + columns, rows))

    text.append(heading("SRAM estimates", "-"))
    macros = sorted({master for _, master in result["macros"]})
    checks = " and ".join(f"{value:.3f}" for value in result["checks"]) or "none found"
    early, late = result["derates"]["early"], result["derates"]["late"]
    sentences = [
        f"The SRAMs ({', '.join(macros)}) have a typical Liberty view only (TT, 1.8 V, 25 C), and it is used at",
        f"every corner. The constraints of both modes scale the macros' cell delays by {early:.2f} on early",
        f"paths and {late:.2f} on late paths (set_timing_derate -early {early:.2f} and -late {late:.2f}",
        f"-cell_delay on the SRAM lib cells), so on a hold path a read's clock-to-output delay is taken",
        f"{100 * (1 - early):.0f}% shorter than the view gives. Hold at the macros' input pins is checked",
        f"against the view's own hold requirement ({checks} ns), which the derate does not scale. Macro-pin hold at {FAST_CORNER} rests on this view,",
        "so its figures are estimates."]
    for macro, clocks in result["two_clock"].items():
        described = " and ".join(f"port {port} on {' and '.join(sorted(trees))}"
                                 for port, trees in sorted(clocks.items()))
        sentences += [
            f"So are all figures of {macro}, which is clocked from two trees ({described}). The view has no timing",
            "between its ports, so a read of a word that is being written through the other port is not timed at",
            "all. The design's pointers must keep a read from meeting a write at one address."]
    text.append(prose(*sentences))
    text.append(prose(
        "The table gives the worst hold slack in ns, with the buffers in place, of the paths into each group's",
        "input pins and out of its read data, and the number of timed paths in parentheses."))
    rows = []
    for (group, side), entry in sorted(result["margins"].items()):
        line = [group, "inputs" if side == "in" else "read data"]
        for key in SESSIONS:
            line.append(f"{entry[key][0]:.3f} ({entry[key][1]})" if key in entry else "no path")
        rows.append(line)
    text.append("\n" + table(["SRAM", "pins"] + columns, rows))
    sentences = []
    fast_inputs = [entry[key][0] for (group, side), entry in result["margins"].items() if side == "in"
                   for key in entry if key[1] == FAST_CORNER]
    if fast_inputs:
        sentences += [
            f"At the input pins the least slack at {FAST_CORNER} is {min(fast_inputs):.3f} ns. That is how far the",
            "macro's real hold requirement there may exceed the typical view's before a path fails."]
    if result["read_slack"] is not None and result["read_delay"] is not None:
        sentences += [
            "Read data leaves after the falling edge of the macro clock, so the paths from the read ports keep at",
            f"least {result['read_slack']:.3f} ns of hold slack, while the macro's own clock-to-output delay on",
            f"those worst paths is at most {result['read_delay']:.3f} ns after the derate."]
        if result["read_slack"] > result["read_delay"]:
            sentences.append("They would meet hold even if the read were instantaneous.")
        else:
            sentences.append("A faster read than the view gives can therefore fail hold there.")
    if sentences:
        text.append(prose(*sentences))

    text.append(heading("Inputs and limits", "-"))
    text.append(prose(
        "The script runs one OpenROAD timing session for each mode and corner, with the settings of sign-off:",
        "propagated clock trees, on-chip variation with clock pessimism removal, removal and clock-gating checks.",
        "It read these files."))
    read = {(kind, key): shown(path) for key, session in sessions.items() for kind, path in session["inputs"]}
    rows = [["database", f"``{read['database', SESSIONS[0]]}``"]]
    for corner in CORNERS:
        rows.append([f"parasitics, {corner}", f"``{read['parasitics', ('func', corner)]}``"])
        if read["parasitics", ("shift", corner)] != read["parasitics", ("func", corner)]:
            rows.append([f"parasitics, {corner}, shift", f"``{read['parasitics', ('shift', corner)]}``"])
    for corner in CORNERS:
        rows.append([f"standard cells, {corner}", f"``{read['cells', ('func', corner)]}``"])
    for mode in MODES:
        rows.append([f"constraints, {mode}", f"``{read['constraints', (mode, CORNERS[0])]}``"])
    for path in sorted({shown(path) for session in sessions.values() for kind, path in session["inputs"]
                        if kind == "sram"}):
        rows.append(["SRAM view", f"``{path}``"])
    text.append("\n" + table(["input", "file"], rows))
    text.append(prose(
        "A buffer's delay is the mean of its rising and falling delays on the earliest arrivals. Taking a buffer",
        "out is modelled by subtracting that delay only, so the change of load and wire on the path is not",
        "counted. Setup is not checked here."))
    return "".join(text)


if __name__ == "__main__":
    main()
