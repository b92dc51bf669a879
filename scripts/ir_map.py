#!/usr/bin/env python3

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


def read_rail(path, supply, kind):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError) as error:
                raise ValueError(f"{path}: unreadable row {row} ({error})") from None
            drop = supply - volts if kind == "power" else volts
            points.append((x, y, drop, row.get("Instance", "")))
    if not points:
        raise ValueError(f"{path} holds no node")
    return points


def read_taps(path):
    """Supply pins of the layout, in um, by net."""
    taps = {net: [] for net in RAILS}
    scale = None
    net = None
    box = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["-"] and len(words) > 1:
                net = words[1] if words[1] in RAILS and "SPECIAL" in words else None
            elif net and words[:2] == ["+", "LAYER"]:
                box = [float(words[i]) for i in (4, 5, 8, 9)]
            elif net and box and words[:2] == ["+", "FIXED"]:
                x, y = float(words[3]), float(words[4])
                taps[net].append(tuple(value / scale for value in (x + box[0], y + box[1], x + box[2], y + box[3])))
                box = None
            elif words[:2] == ["END", "PINS"]:
                break
    if scale is None or not all(taps.values()):
        raise ValueError(f"{path} gives no units or no supply pins")
    return taps


def tap_currents(path, taps):
    """Current into each tap: the sum over the grid's branches that cross the tap's edge."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    currents = [0.0] * len(taps)

    def inside(box, x, y):
        return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6

    with open(path, newline="") as stream:
        for row in csv.reader(stream):
            try:
                x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                if row and row[0].startswith("Node0"):
                    continue
                raise ValueError(f"{path}: unreadable row {row}") from None
            for index, box in enumerate(taps):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    currents[index] += abs(current)
    return currents


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(points, path, bin_size, full_scale, zoom=4):
    x_max = max(point[0] for point in points)
    y_max = max(point[1] for point in points)
    columns = int(x_max // bin_size) + 1
    rows = int(y_max // bin_size) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column, row = int(x // bin_size), int(y // bin_size)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst[row][column]
            if drop is None:
                line += [40, 40, 40] * zoom
                continue
            share = max(0.0, min(1.0, drop / full_scale))
            line += [255, int(255 * (1 - share)), int(255 * (1 - share))] * zoom
        pixels += [line] * zoom
    write_png(path, columns * zoom, rows * zoom, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=Path)
    parser.add_argument("out_folder", type=Path)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--bin", type=float, default=20.0, help="map bin in um")
    parser.add_argument("--layout", type=Path, help="DEF whose supply pins are the taps")
    options = parser.parse_args()

    options.out_folder.mkdir(parents=True, exist_ok=True)
    limit_volts = options.supply * options.limit / 100
    lines = []
    failed = False
    for net, kind in RAILS.items():
        try:
            points = read_rail(options.ir_folder / f"{net}.voltage.csv", options.supply, kind)
        except ValueError as error:
            lines.append(f"{net}: FAIL {error}")
            failed = True
            continue
        x, y, drop, instance = max(points, key=lambda point: point[2])
        share = 100 * drop / options.supply
        verdict = "pass" if drop <= limit_volts else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{net}: {verdict} worst drop {drop * 1e3:.2f} mV ({share:.3f}% of {options.supply:g} V, limit "
                     f"{options.limit:g}%) at ({x:.1f}, {y:.1f}) um, {instance or 'no instance'}; {len(points)} nodes; "
                     f"map {net}.png from white (no drop) to red ({drop * 1e3:.2f} mV)")
        draw(points, options.out_folder / f"{net}.png", options.bin, max(drop, 1e-9))
        if options.layout:
            try:
                taps = read_taps(options.layout)[net]
                currents = tap_currents(options.ir_folder / f"{net}.current.csv", taps)
            except ValueError as error:
                lines.append(f"{net}: FAIL {error}")
                failed = True
                continue
            for box, current in zip(taps, currents):
                lines.append(f"{net}: tap at ({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f}) um carries "
                             f"{current * 1e3:.2f} mA")
            lines.append(f"{net}: {len(taps)} taps carry {sum(currents) * 1e3:.2f} mA in all")
            # the solver gives branch currents without direction, so a grid node just outside a pin that current
            # passes through on its way back into the pin counts twice; the rail current from the power shows it
            log = options.ir_folder / f"{net}.log"
            power = re.search(r"Total power\s*:\s*(\S+)\s*W", log.read_text()) if log.is_file() else None
            if power is None:
                lines.append(f"{net}: FAIL no total power in {log}")
                failed = True
                continue
            rail = float(power.group(1)) / options.supply
            lines.append(f"{net}: rail current from the power {rail * 1e3:.2f} mA")
            if abs(sum(currents) - rail) > 0.01 * rail:
                lines.append(f"{net}: note: the taps' currents sum to {100 * (sum(currents) / rail - 1):+.1f}% of the "
                             f"rail current, so their split is approximate")
    text = "\n".join(lines)
    print(text)
    (options.out_folder / "ir_map.txt").write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
