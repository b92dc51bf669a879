#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = ("setup", "hold", "output_max", "output_min", "tree_min", "tree_max")

# what ends the worst path of a row: a timing check, a path delay of the constraints or the clock latency
CONSTRAINTS = {"check": "", "path_delay": " (path delay in the block)", "latency": ""}

# tolerance in ns
# outside the input checks, view and block agreed within 0.01 ns at all three corners (table interpolation, and the
# slew and drive of the clock ports), so every arc gets 0.02 ns. the view stands each input's RC net in as a lumped
# pin capacitance, so the driving cell's delay and the net's delay split differently than in the block. that
# difference grows with the net and reached 0.071 ns on the 0.265 pF satellite inputs at the slow corner, so setup
# and hold get 0.3 ns for every pF of the input's capacitance on top.
TOLERANCE = 0.02
TOLERANCE_PER_PF = 0.3


def tolerance(kind, capacitance):
    if kind in ("setup", "hold"):
        return TOLERANCE + TOLERANCE_PER_PF * capacitance
    return TOLERANCE


TIMING_TYPES = {
    "setup_rising": ("setup",),
    "setup_falling": ("setup",),
    "recovery_rising": ("setup",),
    "recovery_falling": ("setup",),
    "hold_rising": ("hold",),
    "hold_falling": ("hold",),
    "removal_rising": ("hold",),
    "removal_falling": ("hold",),
    "rising_edge": ("output_max", "output_min"),
    "falling_edge": ("output_max", "output_min"),
    "min_clock_tree_path": ("tree_min",),
    "max_clock_tree_path": ("tree_max",),
}

# limits of the clock pin itself, which the block's paths do not give
UNCOMPARED = ("min_pulse_width", "minimum_period")


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = start
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0), match.start(), match.end()


def blank(text):
    # comments and line continuations become blanks of the same length, so offsets stay valid for editing
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return text.replace("\\\n", "  ")


def parse_liberty(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ParseError(f"{path}: {error}")
    stream = list(tokens(blank(text)))
    root = Group("root", [], 0)
    stack = [root]
    index = 0
    while index < len(stream):
        word, start, end = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}: unbalanced brace at offset {start}")
            stack[-1].end = end
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise ParseError(f"{path}: truncated after '{word}'")
        following = stream[index + 1][0]
        if following == ":":
            values = []
            index += 2
            while index < len(stream) and stream[index][0] not in (";", "}"):
                values.append(stream[index][0].strip('"'))
                index += 1
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            stack[-1].attributes[word] = " ".join(values)
            continue
        if following != "(":
            raise ParseError(f"{path}: expected ':' or '(' after '{word}' at offset {start}")
        args = []
        index += 2
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                args.append(stream[index][0].strip('"'))
            index += 1
        index += 1
        if index < len(stream) and stream[index][0] == "{":
            group = Group(word, args, start)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(word, []).append(args)
            if index < len(stream) and stream[index][0] == ";":
                index += 1
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups are not closed")
    return text, root


def find_cell(root, path):
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group, found {len(libraries)}")
    cells = [group for group in libraries[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: expected one cell, found {len(cells)}")
    return cells[0]


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def liberty_arcs(path):
    _, root = parse_liberty(path)
    cell = find_cell(root, path)
    arcs = set()
    capacitance = {}
    uncompared = 0
    for pin in pins(cell):
        if "capacitance" in pin.attributes:
            try:
                capacitance[pin.name()] = float(pin.attributes["capacitance"])
            except ValueError:
                raise ParseError(f"{path}: pin {pin.name()} has the capacitance '{pin.attributes['capacitance']}'")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in UNCOMPARED:
                uncompared += 1
                continue
            if timing_type not in TIMING_TYPES:
                raise ParseError(f"{path}: pin {pin.name()} has a {timing_type} arc, which the check cannot compare")
            related = timing.attributes.get("related_pin", pin.name())
            for kind in TIMING_TYPES[timing_type]:
                arcs.add((kind, pin.name(), related))
    if not arcs:
        raise ParseError(f"{path}: the cell has no timing arc")
    return arcs, capacitance, uncompared


def read_table(path):
    rows = {}
    notes = {}
    clocks = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# clock\t"):
            fields = line.split("\t")
            clocks[fields[1]] = fields[2:]
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in KINDS or fields[3] not in ("rise", "fall") \
                or fields[5] not in CONSTRAINTS:
            raise ParseError(f"{path}:{number}: malformed row '{line}'")
        try:
            value = float(fields[4])
        except ValueError:
            raise ParseError(f"{path}:{number}: '{fields[4]}' is no number")
        rows[tuple(fields[:4])] = value
        notes[tuple(fields[:4])] = fields[5]
    if not rows:
        raise ParseError(f"{path}: no rows")
    if not clocks:
        raise ParseError(f"{path}: no clock lines")
    return rows, notes, clocks


def main():
    parser = argparse.ArgumentParser(description="Compare a Liberty timing view with the block's own timing.")
    parser.add_argument("block", help="table of the block session")
    parser.add_argument("view", help="table of the view session")
    parser.add_argument("liberty", help="the Liberty view itself")
    parser.add_argument("--label", required=True, help="mode and corner, for the summary line")
    parser.add_argument("--report", required=True, help="report file")
    arguments = parser.parse_args()

    try:
        block, notes, block_clocks = read_table(arguments.block)
        view, _, view_clocks = read_table(arguments.view)
        arcs, capacitance, uncompared = liberty_arcs(arguments.liberty)
    except ParseError as error:
        summary_line = f"liberty {arguments.label}: FAIL {error}"
        with open(arguments.report, "w") as report:
            report.write(summary_line + "\n")
        print(summary_line)
        return 1

    problems = []
    if block_clocks != view_clocks:
        problems.append(f"the clocks differ: block {block_clocks}, view {view_clocks}")

    # every arc written in the view must be timed in the wrapper, or it would pass unseen
    port_clock = {port: clock for clock, ports in view_clocks.items() for port in ports}
    timed = {(kind, port, clock) for kind, port, clock, _ in view}
    for kind, port, related in sorted(arcs):
        if (kind, port, port_clock.get(related, related)) not in timed:
            problems.append(f"untimed {kind} {port} {related}: the view has the arc but no constraint reaches it")

    lines = []
    worst = {kind: None for kind in KINDS}
    over = 0
    missing = 0

    # an input that the block bounds by a path delay alone is asynchronous, and the view must leave it without an arc
    asynchronous = {key[1] for key in block if notes[key] == "path_delay"}
    for key in sorted(block):
        kind, port, clock, edge = key
        if port in asynchronous:
            lines.append(f"async   {kind:<10} {port:<16} {clock:<9} {edge:<4} {block[key]:9.4f}"
                         f"{'':>9} {'':>8} {'':>7} (path delay in the block, no arc in the view)")
    for key in sorted(view):
        if key[1] in asynchronous:
            problems.append(f"the view times {key[1]} ({key[0]} against {key[2]}), which the block bounds by a path "
                            f"delay alone")
    for kind, port, related in sorted(arcs):
        if port in asynchronous:
            problems.append(f"the view has a {kind} arc on {port}, which the block bounds by a path delay alone")

    for key in sorted(set(block) | set(view), key=lambda key: (KINDS.index(key[0]), key[1], key[2], key[3])):
        kind, port, clock, edge = key
        if port in asynchronous:
            continue
        if key not in view:
            missing += 1
            lines.append(f"MISSING {kind} {port} {clock} {edge}: the block has the arc, the view does not")
            continue
        if key not in block:
            missing += 1
            lines.append(f"MISSING {kind} {port} {clock} {edge}: the view has the arc, the block does not")
            continue
        difference = view[key] - block[key]
        if worst[kind] is None or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port)
        if kind in ("setup", "hold") and port not in capacitance:
            problems.append(f"the view gives {port} no capacitance")
        limit = tolerance(kind, capacitance.get(port, 0.0))
        status = "ok"
        if abs(difference) > limit:
            status = "OVER"
            over += 1
        lines.append(f"{status:<7} {kind:<10} {port:<16} {clock:<9} {edge:<4} {block[key]:9.4f} {view[key]:9.4f} "
                     f"{difference:+8.4f} {limit:7.4f}{CONSTRAINTS[notes[key]]}")

    problems = list(dict.fromkeys(problems))
    failed = bool(problems or over or missing)
    summary = " ".join(f"{kind} {worst[kind][0]:+.3f}" if worst[kind] else f"{kind} none" for kind in KINDS)
    verdict = "FAIL" if failed else "pass"
    summary_line = (f"liberty {arguments.label}: {summary} ns, {over} over, {missing} missing, "
                    f"{len(problems)} other: {verdict}")

    with open(arguments.report, "w") as report:
        report.write(f"view {arguments.liberty} against the block, {arguments.label}\n")
        report.write(f"difference is view minus block in ns, tolerance {TOLERANCE} ns, and for setup and hold "
                     f"{TOLERANCE_PER_PF} ns more for every pF of the input\n")
        report.write(f"{uncompared} pulse width and period arcs are not compared\n\n")
        report.write(f"{'status':<7} {'kind':<10} {'port':<16} {'clock':<9} {'edge':<4} {'block':>9} {'view':>9} "
                     f"{'diff':>8} {'limit':>7}\n")
        for line in lines:
            report.write(line + "\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")
        report.write("\nworst " + ", ".join(f"{kind} {worst[kind][0]:+.4f} ({worst[kind][1]})"
                                            for kind in KINDS if worst[kind]) + "\n")
        report.write(summary_line + "\n")
    print(summary_line)
    for line in lines:
        if not line.startswith("ok"):
            print(f"  {line}")
    for problem in problems:
        print(f"  FAIL {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
