"""Splice the routed wiring of the changed nets into the patched layout's DEF."""

import re
import sys


def nets_section(lines):
    """Return the first and last line of the NETS section and its entries by net name."""
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"splice: line {index + 1} lies outside any net")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return start, end, entries, order


def connections(entry):
    head = "".join(entry).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    patched_file, routed_file, changed_file, spliced_file = sys.argv[1:5]
    patched = open(patched_file).read().split("\n")
    routed = open(routed_file).read().split("\n")
    changed = [name for name in open(changed_file).read().split("\n") if name]

    start, end, patched_entries, order = nets_section(patched)
    _, _, routed_entries, _ = nets_section(routed)

    for name in changed:
        if name not in patched_entries:
            raise SystemExit(f"splice: {name} is not a net of {patched_file}")
        if name not in routed_entries:
            raise SystemExit(f"splice: {name} is not a regular net of {routed_file}")
        if connections(patched_entries[name]) != connections(routed_entries[name]):
            raise SystemExit(f"splice: {name} connects other pins in {routed_file}")
        if "ROUTED" not in "".join(routed_entries[name]):
            raise SystemExit(f"splice: {name} has no wiring in {routed_file}")
        patched_entries[name] = routed_entries[name]

    body = [line for name in order for line in patched_entries[name]]
    spliced = patched[: start + 1] + body + patched[end:]
    with open(spliced_file, "w") as target:
        target.write("\n".join(spliced))
    print(f"splice: wiring of {len(changed)} nets taken from {routed_file}, {len(order) - len(changed)} nets as in "
          f"{patched_file}")


if __name__ == "__main__":
    main()
