#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE = 460   # unithd placement site, in database units


def move_cell(layout, top, cell_name):
    """Move the lowest-left instance of the cell by one site to the right."""
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"gds-cell-moved: no cell {cell_name}")
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        sys.exit(f"gds-cell-moved: {cell_name} is not placed in {top.name}")
    instance = min(instances, key=lambda found: (found.trans.disp.y, found.trans.disp.x))
    before = instance.trans.disp
    instance.transform(db.Trans(SITE, 0))
    print(f"gds-cell-moved: {cell_name} at ({before.x / 1000:.3f}, {before.y / 1000:.3f}) um moved to "
          f"({instance.trans.disp.x / 1000:.3f}, {instance.trans.disp.y / 1000:.3f}) um")


def add_met1(layout, top):
    """One met1 rectangle on the top level, in an empty corner of the die."""
    layer = layout.layer(68, 20)
    box = db.Box(2000, 2000, 2480, 2480)
    top.shapes(layer).insert(box)
    print(f"gds-met1-added: met1 box {box} in {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="fordyce_ec")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__dfrtp_1", help="cell whose first instance moves")
    parser.add_argument("--met1", action="store_true", help="add a met1 shape instead of moving a cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds-cell-moved: no cell {args.top} in {args.source}")
    if args.met1:
        add_met1(layout, top)
    else:
        move_cell(layout, top, args.cell)
    layout.write(args.target)


if __name__ == "__main__":
    main()
