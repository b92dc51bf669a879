#!/usr/bin/env python3
import argparse
import re
import sys

from liberty_compare import ParseError, find_cell, parse_liberty, pins

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view with the tables of one arc shifted.")
    parser.add_argument("view", help="Liberty view to copy")
    parser.add_argument("copy", help="file to write")
    parser.add_argument("--pin", required=True, help="pin of the arc, such as epoch")
    parser.add_argument("--timing-type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--shift", type=float, required=True, help="ns added to every entry of the arc's tables")
    arguments = parser.parse_args()

    try:
        text, root = parse_liberty(arguments.view)
        cell = find_cell(root, arguments.view)
    except ParseError as error:
        print(f"liberty fault: {error}")
        return 1
    matches = [pin for pin in pins(cell) if pin.name() == arguments.pin]
    if len(matches) != 1:
        print(f"liberty fault: {len(matches)} pins named {arguments.pin}")
        return 1
    timings = [group for group in matches[0].groups
               if group.kind == "timing" and group.attributes.get("timing_type") == arguments.timing_type]
    if not timings:
        print(f"liberty fault: {arguments.pin} has no {arguments.timing_type} arc")
        return 1

    # every values() of the arc is shifted, in every timing group of that type, so both the early and the late
    # groups of an output move
    edits = []
    for timing in timings:
        for table in timing.groups:
            body = text[table.start:table.end]
            for found in re.finditer(r"values\s*\((.*?)\)\s*;", body, re.S):
                start = table.start + found.start(1)
                end = table.start + found.end(1)
                edits.append((start, end))
    if not edits:
        print(f"liberty fault: the {arguments.timing_type} arc of {arguments.pin} has no table")
        return 1
    pieces = []
    previous = 0
    for start, end in sorted(edits):
        shifted = NUMBER.sub(lambda number: f"{float(number.group(0)) + arguments.shift:.5f}", text[start:end])
        pieces.append(text[previous:start])
        pieces.append(shifted)
        previous = end
    pieces.append(text[previous:])
    with open(arguments.copy, "w") as copy:
        copy.write("".join(pieces))
    print(f"liberty fault: {len(edits)} tables of the {arguments.timing_type} arc of {arguments.pin} "
          f"shifted by {arguments.shift:+} ns in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
