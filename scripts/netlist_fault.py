#!/usr/bin/env python3
"""Copy a flat gate-level netlist with one fault: the gate that drives one register's D input is swapped for the
cell of the complementary function (AND for NAND, XOR for XNOR, buffer for inverter and so on), so that the
register takes the inverted bit.

usage: netlist_fault.py NETLIST LIBERTY REGISTER UNIT OUT

REGISTER is the register's name in the RTL (its instance is REGISTER or REGISTER$...), UNIT the module path that
the driving gate must lie in. The script fails where it finds no such register, no single driver, a driver outside
UNIT or a cell without a complement, and it never writes OUT then.
"""
import re
import sys

# pairs of cells of one drive strength with the same inputs and complementary outputs
COMPLEMENTS = [
    ("sg13g2_and2_1", "sg13g2_nand2_1"), ("sg13g2_and2_2", "sg13g2_nand2_2"),
    ("sg13g2_and3_1", "sg13g2_nand3_1"), ("sg13g2_and4_1", "sg13g2_nand4_1"),
    ("sg13g2_or2_1", "sg13g2_nor2_1"), ("sg13g2_or2_2", "sg13g2_nor2_2"),
    ("sg13g2_or3_1", "sg13g2_nor3_1"), ("sg13g2_or3_2", "sg13g2_nor3_2"),
    ("sg13g2_or4_1", "sg13g2_nor4_1"), ("sg13g2_or4_2", "sg13g2_nor4_2"),
    ("sg13g2_xor2_1", "sg13g2_xnor2_1"), ("sg13g2_a21o_1", "sg13g2_a21oi_1"), ("sg13g2_a21o_2", "sg13g2_a21oi_2"),
    ("sg13g2_buf_1", "sg13g2_inv_1"), ("sg13g2_buf_2", "sg13g2_inv_2"), ("sg13g2_buf_4", "sg13g2_inv_4"),
    ("sg13g2_buf_8", "sg13g2_inv_8"), ("sg13g2_buf_16", "sg13g2_inv_16"),
]
COMPLEMENT = dict(COMPLEMENTS + [(b, a) for a, b in COMPLEMENTS])

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                       re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    sys.exit(f"netlist_fault: {message}")


def output_pins(liberty_path):
    """cell name -> set of output pin names, from the library"""
    text = open(liberty_path).read()
    pins = {}
    starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = set()
        for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 400]
            if re.search(r'direction\s*:\s*"?output', head):
                outputs.add(pin.group(1))
        pins[match.group(1)] = outputs
    return pins


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 6:
        fail("usage: netlist_fault.py NETLIST LIBERTY REGISTER UNIT OUT")
    netlist, liberty, register, unit, out = sys.argv[1:]
    text = open(netlist).read()
    outputs = output_pins(liberty)
    instances = []
    for match in STATEMENT.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match, cell, plain(name), connections))

    flops = [item for item in instances if item[2] == register or item[2].startswith(register + "$")]
    if len(flops) != 1:
        fail(f"{len(flops)} instances of register {register}")
    _, flop_cell, flop_name, flop_pins = flops[0]
    if "D" not in flop_pins:
        fail(f"{flop_name} ({flop_cell}) has no D pin")
    data = flop_pins["D"]

    drivers = []
    for item in instances:
        _, cell, name, connections = item
        for pin in outputs.get(cell, ()):
            if connections.get(pin) == data:
                drivers.append((item, pin))
    if len(drivers) != 1:
        fail(f"{len(drivers)} drivers of {data}, the D input of {flop_name}")
    (match, cell, name, connections), pin = drivers[0]
    if not name.startswith(unit):
        fail(f"the driver of {data}, {name}, lies outside {unit}")
    if cell not in COMPLEMENT:
        fail(f"the driver of {data}, {name}, is a {cell}, which has no complement here")
    new_cell = COMPLEMENT[cell]
    new_outputs = outputs.get(new_cell, set())
    if len(new_outputs) != 1:
        fail(f"{new_cell} has {len(new_outputs)} output pins in the library")
    new_pin = next(iter(new_outputs))

    statement = match.group(0)
    changed = statement.replace(cell, new_cell, 1)
    changed, count = re.subn(r"\." + pin + r"(\s*\()", "." + new_pin + r"\1", changed)
    if count != 1:
        fail(f"pin {pin} of {name} found {count} times")
    faulty = text[:match.start()] + changed + text[match.end():]
    with open(out, "w") as handle:
        handle.write(faulty)
    print(f"netlist_fault: {name} changed from {cell} to {new_cell} (output {pin} -> {new_pin}), "
          f"so net {data} into D of {flop_name} is inverted")


if __name__ == "__main__":
    main()
