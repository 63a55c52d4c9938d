#!/usr/bin/env python3
"""Load at which a driver's slowest output edge reaches the slew limit, for the spare report."""

import argparse
import fnmatch
import gzip
import re
import sys


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


TOKEN = re.compile(r'\s*(?:("[^"]*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"cannot read from: {text[position:position + 40]!r}")
            return
        position = match.end()
        yield match.group(1) or match.group(2) or match.group(3)


class Stream:
    def __init__(self, text):
        self.words = tokens(text)
        self.held = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.held.pop() if self.held else next(self.words)

    def put_back(self, word):
        self.held.append(word)


def parse_body(stream, closing):
    """Attributes and groups up to the closing brace, as (name, args, body) entries."""
    entries = []
    for word in stream:
        if word == closing:
            return entries
        following = next(stream)
        if following == ":":
            # Some of the kit's files end a simple attribute with the line
            # instead of a semicolon.
            value = next(stream)
            end = next(stream)
            if end != ";":
                stream.put_back(end)
            entries.append((word, [value.strip('"')], None))
            continue
        if following != "(":
            raise LibertyError(f"unexpected {following!r} after {word}")
        args = []
        for item in stream:
            if item == ")":
                break
            if item != ",":
                args.append(item.strip('"'))
        end = next(stream)
        if end == "{":
            entries.append((word, args, parse_body(stream, "}")))
        elif end == ";":
            entries.append((word, args, None))
        else:
            raise LibertyError(f"unexpected {end!r} after {word} (...)")
    if closing is not None:
        raise LibertyError("file ends inside a group")
    return entries


def closing_brace(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.start()
    raise LibertyError("unbalanced braces")


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def first(entries, name):
    for entry in entries:
        if entry[0] == name:
            return entry
    return None


def read_library(path, patterns):
    """Templates and the wanted cells of one Liberty file."""
    text = read_text(path)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    time_unit = re.search(r'time_unit\s*:\s*"?([\w.]+)"?', text)
    if not unit or float(unit.group(1)) != 1 or unit.group(2).lower() != "ff":
        raise LibertyError(f"{path}: capacitance unit is not 1 fF")
    if not time_unit or time_unit.group(1) != "1ps":
        raise LibertyError(f"{path}: time unit is not 1 ps")

    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        body = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", match.group(2)))
        templates[match.group(1)] = body

    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        end = closing_brace(text, match.end() - 1)
        cells[name] = parse_body(Stream(text[match.end():end + 1]), "}")
    return templates, cells


def table_axes(table, templates):
    """Slew and load axes and the values of a transition table, slew first."""
    name, args, body = table
    template = templates.get(args[0]) if args else None
    if template is None:
        raise LibertyError(f"{name}: no template {args}")
    index_1 = first(body, "index_1")
    index_2 = first(body, "index_2")
    values = first(body, "values")
    if not (index_1 and index_2 and values):
        raise LibertyError(f"{name}: table without its own indices")
    rows = [numbers([row]) for row in values[1]]
    first_axis, second_axis = numbers(index_1[1]), numbers(index_2[1])
    variables = (template.get("variable_1"), template.get("variable_2"))
    if variables == ("input_net_transition", "total_output_net_capacitance"):
        return first_axis, second_axis, rows
    if variables == ("total_output_net_capacitance", "input_net_transition"):
        return second_axis, first_axis, [list(column) for column in zip(*rows)]
    raise LibertyError(f"{name}: template {args[0]} has variables {variables}")


def interpolate(axis, values, x):
    """Piecewise linear through the points, extended past both ends."""
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and x > axis[k + 1]:
        k += 1
    x0, x1 = axis[k], axis[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def load_at_limit(slews, loads, rows, slew, limit):
    """Load at which the table's transition reaches the limit at the given input slew."""
    at_slew = [interpolate(slews, [row[j] for row in rows], slew) for j in range(len(loads))]
    if any(b < a for a, b in zip(at_slew, at_slew[1:])):
        raise LibertyError("transition falls as load rises")
    low, high = 0.0, loads[-1]
    while interpolate(loads, at_slew, high) < limit:
        high *= 2
        if high > 1e6:
            raise LibertyError("transition never reaches the limit")
    if interpolate(loads, at_slew, low) >= limit:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if interpolate(loads, at_slew, middle) < limit:
            low = middle
        else:
            high = middle
    return low


def pin_capacitance(body):
    caps = [float(entry[1][0]) for entry in body
            if entry[0] in ("capacitance", "rise_capacitance", "fall_capacitance")]
    return max(caps) if caps else None


def cell_figures(name, cell, templates, slew, limit):
    """Load at the limit over the cell's worst arc, and its largest data input's capacitance."""
    is_sequential = any(entry[0] in ("ff", "latch") for entry in cell)
    worst = None
    input_caps = []
    for entry in cell:
        if entry[0] != "pin" or entry[2] is None:
            continue
        body = entry[2]
        direction = first(body, "direction")
        direction = direction[1][0] if direction else ""
        if direction == "input":
            is_clock = first(body, "clock") is not None and first(body, "clock")[1][0] == "true"
            is_data = not is_sequential or entry[1][0] in ("D", "DATA")
            capacitance = pin_capacitance(body)
            if capacitance is None:
                raise LibertyError(f"{name}/{entry[1][0]}: input without a capacitance")
            if is_data and not is_clock:
                input_caps.append(capacitance)
        if direction != "output":
            continue
        for timing in body:
            if timing[0] != "timing":
                continue
            timing_type = first(timing[2], "timing_type")
            if timing_type and timing_type[1][0] not in ("combinational", "rising_edge", "falling_edge"):
                continue
            for table in timing[2]:
                if table[0] in ("rise_transition", "fall_transition"):
                    slews, loads, rows = table_axes(table, templates)
                    load = load_at_limit(slews, loads, rows, slew, limit)
                    worst = load if worst is None else min(worst, load)
    if worst is None:
        raise LibertyError(f"{name}: no output transition table")
    if not input_caps:
        raise LibertyError(f"{name}: no data input")
    return worst, max(input_caps)


def sdc_max_transition(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", line)
            if match:
                found.append(float(match.group(1)))
    if len(found) != 1:
        raise LibertyError(f"{path}: {len(found)} design-wide set_max_transition lines, not one")
    return found[0]


def signal_wire_capacitance(path):
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*set_wire_rc\s+-signal\b", line):
                match = re.search(r"-capacitance\s+([\d.eE+-]+)", line)
                if match:
                    return float(match.group(1))
    raise LibertyError(f"{path}: no set_wire_rc -signal -capacitance")


# Routed links of the recovery trials (run r17) measured 0.29 fF/um, 1.67 times
# the platform's signal value, so an ECO wire threaded through a finished
# layout is priced at 1.7 times it.
DETOUR_FACTOR = 1.7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--masters", nargs="+", required=True,
                        help="cell names or patterns; each must match a cell")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--input-slew", type=float, default=None,
                        help="input slew in ps (default: the slew limit)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        limit = sdc_max_transition(args.sdc)
        # Inputs are taken at the limit itself, because a driver held to its
        # reach at that slew leaves no later stage slower than the limit.
        slew = limit if args.input_slew is None else args.input_slew
        wire = signal_wire_capacitance(args.rc)
        figures = {}
        matched = {pattern: 0 for pattern in args.masters}
        for path in args.liberty:
            templates, cells = read_library(path, args.masters)
            for name, cell in cells.items():
                if name in figures:
                    raise LibertyError(f"{name} is in more than one library")
                figures[name] = cell_figures(name, cell, templates, slew, limit)
                for pattern in matched:
                    if fnmatch.fnmatchcase(name, pattern):
                        matched[pattern] += 1
        missing = [pattern for pattern, count in matched.items() if count == 0]
        if missing:
            raise LibertyError(f"no cell matches {' '.join(missing)}")
    except (LibertyError, OSError, ValueError, StopIteration) as error:
        print(f"spare_reach.py: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/spare_reach.py from the SS Liberty files\n")
        out.write(f"# {' '.join(path.rsplit('/', 1)[-1] for path in args.liberty)}\n")
        out.write(f"# wire {wire:.5f} fF/um (set_wire_rc -signal) times {DETOUR_FACTOR}\n")
        out.write(f"max_transition_ps {limit:g}\n")
        out.write(f"input_slew_ps {slew:g}\n")
        out.write(f"wire_ff_per_um {wire * DETOUR_FACTOR:.5f}\n")
        out.write("# master cmax_ff input_cap_ff\n")
        for name in sorted(figures):
            load, capacitance = figures[name]
            out.write(f"{name} {load:.3f} {capacitance:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
