#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
TABLES = ("cell_rise", "cell_fall")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def fail(message):
    print(f"LIBERTY VIEWS ERROR {message}")
    sys.exit(1)


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        found.append(token[1:-1] if token.startswith('"') else token)
    return found


def parse(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    words = tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(words) or words[index] != token:
            near = words[index] if index < len(words) else "the end"
            fail(f"{path}: expected '{token}' near '{near}' (token {index})")
        index += 1

    while index < len(words):
        word = words[index]
        if word == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced '}}' (token {index})")
            stack.pop()
            index += 1
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        name = word
        index += 1
        if index >= len(words):
            fail(f"{path}: '{name}' ends the file")
        if words[index] == ":":
            index += 1
            if index >= len(words):
                fail(f"{path}: attribute '{name}' has no value")
            stack[-1].attributes[name] = words[index]
            index += 1
            # OpenSTA writes 'area' without its semicolon
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        expect("(")
        args = []
        while index < len(words) and words[index] != ")":
            if words[index] != ",":
                args.append(words[index])
            index += 1
        expect(")")
        if index < len(words) and words[index] == "{":
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex[name] = args
            if index < len(words) and words[index] == ";":
                index += 1
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, where one is expected")
    return libraries[0]


def numbers(text, path, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{path}: {where} holds '{text}', which is not a list of numbers")


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def arcs(path):
    """{(pin, related pin, timing type, table): (loads, delays)}"""
    library = parse(path)
    templates = {}
    for template in library.groups:
        if template.kind == "lu_table_template":
            templates[template.args[0]] = template
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, where the block's view has one")
    found = {}
    for pin in pins(cells[0]):
        for timing in pin.groups:
            if timing.kind != "timing" or timing.attributes.get("timing_type") not in CLOCK_TO_OUTPUT:
                continue
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                where = f"{pin.args[0]} {table.kind}"
                if "index_2" in table.complex:
                    fail(f"{path}: {where} has a second index, which this check does not read")
                template = templates.get(table.args[0]) if table.args else None
                if template is not None and template.attributes.get("variable_1") != "total_output_net_capacitance":
                    fail(f"{path}: {where} is indexed by {template.attributes.get('variable_1')}, not by load")
                if "values" not in table.complex:
                    fail(f"{path}: {where} has no values")
                delays = numbers(" ".join(table.complex["values"]), path, where)
                if "index_1" in table.complex:
                    loads = numbers(" ".join(table.complex["index_1"]), path, where)
                elif template is not None and "index_1" in template.complex:
                    loads = numbers(" ".join(template.complex["index_1"]), path, where)
                else:
                    loads = [0.0]
                if len(loads) != len(delays):
                    fail(f"{path}: {where} has {len(delays)} values for {len(loads)} loads")
                key = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes["timing_type"], table.kind)
                if key in found:
                    fail(f"{path}: {where} from {key[1]} appears twice")
                found[key] = (loads, delays)
    if not found:
        fail(f"{path}: no clock-to-output arc")
    return found


def delay_at(table, load):
    loads, delays = table
    if len(loads) == 1:
        return delays[0]
    for index in range(len(loads) - 1):
        if load <= loads[index + 1] or index == len(loads) - 2:
            low, high = loads[index], loads[index + 1]
            return delays[index] + (delays[index + 1] - delays[index]) * (load - low) / (high - low)


def main():
    parser = argparse.ArgumentParser(description="clock-to-output of the block's Liberty views by corner")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--show", help="an output pin whose arcs are printed")
    arguments = parser.parse_args()

    views = {role: arcs(getattr(arguments, role)) for role in ("slow", "typical", "fast")}
    failures = []
    for role in ("typical", "fast"):
        for key in sorted(set(views["slow"]) ^ set(views[role])):
            side = "slow" if key in views["slow"] else role
            failures.append(f"{key[0]} from {key[1]} {key[3]}: only the {side} view has it")

    # A view written with another corner loaded takes that corner's clock-to-output, and a fast
    # view with slow arcs hides hold misses at the top. Each load of the slow view's tables that
    # the other views reach is compared, with those views interpolated to it.
    compared = 0
    for key in sorted(set(views["slow"]) & set(views["typical"]) & set(views["fast"])):
        pin, related, kind, table = key
        top = min(max(views[role][key][0]) for role in views)
        loads = [load for load in views["slow"][key][0] if load <= top]
        if not loads:
            failures.append(f"{pin} from {related} {table}: the views share no load")
        for load in loads:
            slow, typical, fast = (delay_at(views[role][key], load) for role in ("slow", "typical", "fast"))
            compared += 1
            if not fast < slow:
                failures.append(f"{pin} from {related} {table} at {load:g} pF: fast {fast:.5f} ns is not below slow {slow:.5f} ns")
            elif not fast < typical < slow:
                failures.append(f"{pin} from {related} {table} at {load:g} pF: typical {typical:.5f} ns is not between "
                                f"fast {fast:.5f} and slow {slow:.5f} ns")
        if pin == arguments.show:
            load = views["slow"][key][0][0]
            print(f"{pin} from {related} {kind} {table} at {load:g} pF: "
                  + ", ".join(f"{role} {delay_at(views[role][key], load):.3f} ns" for role in ("slow", "typical", "fast")))

    if arguments.show and not any(key[0] == arguments.show for key in views["slow"]):
        failures.append(f"{arguments.show} has no clock-to-output arc to show")

    for failure in failures:
        print(f"LIBERTY VIEWS FAIL {failure}")
    arc_count = len(views["slow"])
    if failures:
        print(f"LIBERTY VIEWS FAIL {len(failures)} of {compared} points on {arc_count} clock-to-output tables")
        sys.exit(1)
    print(f"LIBERTY VIEWS PASS fast below typical below slow at {compared} points on {arc_count} clock-to-output tables")


if __name__ == "__main__":
    main()
