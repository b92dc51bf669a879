#!/usr/bin/env python3

import argparse
import math
import sys

import klayout.db as db

# IHP SG13G2 GDS layer numbers of TopVia2 and TopMetal2, and the boundary layer that outlines the block
CHIP_LAYERS = {133, 134}
BOUNDARY = (189, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--share", type=float, default=0.12, help="keep-out area as a share of the outline")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    outline = top.bbox()
    if outline.empty():
        print(f"check_keepout: FAIL {options.gds} has an empty top cell")
        return 1
    width = outline.width() * layout.dbu
    height = outline.height() * layout.dbu
    # rounded up to the manufacturing grid of 5 nm, as the floorplan does
    side = math.ceil(math.sqrt(options.share * width * height) / 0.005 - 1e-6) * 0.005
    keepout = db.DBox(outline.right * layout.dbu - side, outline.top * layout.dbu - side,
                      outline.right * layout.dbu, outline.top * layout.dbu).to_itype(layout.dbu)
    failed = False

    # anything drawn in the keep-out, grid and fill included
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, keepout)) & db.Region(keepout)
        if not shapes.is_empty():
            found.append(f"{info.layer}/{info.datatype} ({shapes.count()} shapes)")
    if found:
        failed = True
        print(f"check_keepout: FAIL shapes inside the keep-out {keepout.to_dtype(layout.dbu)} on layers {', '.join(found)}")
    else:
        print(f"check_keepout: pass keep-out {keepout.to_dtype(layout.dbu)} um ({side:.1f} um square) holds no shape")

    # TopMetal2 belongs to the chip
    used = [f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in layout.layer_indexes()
            if layout.get_info(index).layer in CHIP_LAYERS
            and not db.Region(top.begin_shapes_rec(index)).is_empty()]
    if used:
        failed = True
        print(f"check_keepout: FAIL the block draws TopMetal2 or TopVia2 on {', '.join(used)}")
    else:
        print("check_keepout: pass no TopMetal2 or TopVia2 in the block, so the TopMetal2 spacing rule has no shape to measure")

    print(f"check_keepout: outline {width:.1f} x {height:.1f} um, ratio {width / height:.4f}")
    if abs(width / height - 1.5) > 0.001:
        failed = True
        print("check_keepout: FAIL the outline is not 1.5:1")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
