#!/usr/bin/env python3
"""Windows of the die that a sign-off DRC run judged, from its window GDS files."""

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def window_centre(path):
    """Centre of the cells cut out for one window, as the median of its layers' boxes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # Rails and straps run through a window whole, so only compact layers count.
        if box.width() > 3 * WINDOW_UM or box.height() > 3 * WINDOW_UM:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no layer is cut to a window")
    return statistics.median(xs), statistics.median(ys), top.dbbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_folder", help="the drc folder of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, for the first column")
    args = parser.parse_args()

    files = glob.glob(os.path.join(args.drc_folder, "window*.gds"))
    reports = glob.glob(os.path.join(args.drc_folder, "window*.lyrdb"))
    if not files:
        print(f"drc_windows: no window GDS in {args.drc_folder}", file=sys.stderr)
        return 1
    if len(reports) != len(files):
        print(f"drc_windows: {len(files)} windows cut but {len(reports)} judged in {args.drc_folder}",
              file=sys.stderr)
        return 1

    print("# written by scripts/drc_windows.py from the window GDS files of a sign-off DRC run")
    print("run,window,column,row,x_um,y_um")
    for path in sorted(files, key=lambda name: int(re.findall(r"window(\d+)", name)[-1])):
        x, y, die = window_centre(path)
        # The die is cut into as many windows of about 10 um as it needs.
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        column = min(columns - 1, int((x - die.left) * columns / die.width()))
        row = min(rows - 1, int((y - die.bottom) * rows / die.height()))
        number = int(re.findall(r"window(\d+)", path)[-1])
        print(f"{args.run},{number},{column},{row},{x:.1f},{y:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
