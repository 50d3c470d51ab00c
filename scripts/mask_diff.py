#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from collections import Counter, defaultdict

import klayout.db as db

# SKY130 LAYER NAMES
NAMES = {
    (64, 18): "dnwell", (64, 20): "nwell", (64, 44): "pwell", (64, 5): "nwell.label", (64, 16): "nwell.pin",
    (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 20): "diff", (65, 44): "tap", (65, 6): "diff.label", (65, 16): "diff.pin", (65, 5): "tap.label",
    (66, 20): "poly", (66, 44): "licon1", (66, 5): "poly.label", (66, 16): "poly.pin", (66, 13): "poly.res",
    (66, 15): "poly.short", (66, 83): "poly.model",
    (67, 20): "li1", (67, 44): "mcon", (67, 5): "li1.label", (67, 16): "li1.pin",
    (68, 20): "met1", (68, 44): "via", (68, 5): "met1.label", (68, 16): "met1.pin",
    (69, 20): "met2", (69, 44): "via2", (69, 5): "met2.label", (69, 16): "met2.pin",
    (70, 20): "met3", (70, 44): "via3", (70, 5): "met3.label", (70, 16): "met3.pin",
    (71, 20): "met4", (71, 44): "via4", (71, 5): "met4.label", (71, 16): "met4.pin",
    (72, 20): "met5", (72, 5): "met5.label", (72, 16): "met5.pin",
    (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp", (125, 44): "lvtn", (75, 20): "hvi",
    (125, 20): "hvntm", (86, 20): "rpm", (79, 20): "urpm", (89, 44): "capm", (97, 44): "cap2m",
    (81, 1): "areaid.seal", (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 14): "areaid.lowTapDensity",
    (81, 23): "areaid.diode", (83, 44): "text", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (235, 4): "prBoundary", (235, 0): "boundary.235",
    (236, 0): "boundary.236",
}
WIRING_LAYERS = {67, 68, 69, 70, 71, 72}   # li1 and above, with their cuts, pins and labels


def fail(message):
    print(f"MASK DIFF FAIL: {message}")
    sys.exit(1)


def layer_name(number, datatype):
    return NAMES.get((number, datatype), f"{number}/{datatype}")


def is_base(number):
    return number not in WIRING_LAYERS


# DIFFERENCES
class Differences:
    """Windows on each layer around every shape and placement that differs, from a hierarchical comparison.

    A difference inside a cell opens a window in that cell, which is carried up through every placement
    of the cell to the top, so a cell that keeps its definition and placement is never flattened.
    """

    def __init__(self, before, after, top_name):
        self.layouts = (before, after)
        self.top_name = top_name
        self.local = defaultdict(lambda: defaultdict(db.Region))   # cell name -> layer -> region
        self.windows = {}
        self.placements = 0
        self.shapes = 0
        self.cell = None
        self.layer = None
        self.tree_layers = ({}, {})

    def layers_below(self, side, cell_index):
        """Layers that the cell or any cell below it has shapes on."""
        cache = self.tree_layers[side]
        if cell_index not in cache:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            cache[cell_index] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                 for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}
        return cache[cell_index]

    def begin_cell(self, first, second):
        self.cell = (first or second).name

    def begin_layer(self, info, first, second):
        self.layer = (info.layer, info.datatype)

    def shape(self, box):
        self.shapes += self.cell == self.top_name
        self.local[self.cell][self.layer].insert(box.enlarged(1, 1))

    def single_cell(self, side, cell):
        for layer in self.layers_below(side, cell.cell_index()):
            self.local[cell.name][layer].insert(cell.bbox())

    def instance(self, side, array):
        self.placements += self.cell == self.top_name
        box = array.bbox(self.layouts[side])
        for layer in self.layers_below(side, array.cell_index):
            self.local[self.cell][layer].insert(box)

    def compare(self):
        before, after = self.layouts
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.single_cell(0, cell))
        diff.on_cell_in_b_only(lambda cell: self.single_cell(1, cell))
        diff.on_instance_in_a_only(lambda array, properties: self.instance(0, array))
        diff.on_instance_in_b_only(lambda array, properties: self.instance(1, array))
        for suffix in ("a", "b"):
            for kind in ("polygon", "box", "path", "edge"):
                getattr(diff, f"on_{kind}_in_{suffix}_only")(lambda shape, properties: self.shape(shape.bbox()))
            getattr(diff, f"on_text_in_{suffix}_only")(
                lambda text, properties: self.shape(db.Box(text.x, text.y, text.x, text.y)))
        # A box drawn again as a polygon only opens a window, where the XOR below judges it.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(before, after, flags)

        self.changed_cells = sorted(name for name, layers in self.local.items()
                                    if name != self.top_name and any(not region.is_empty() for region in layers.values()))
        self.redefined_placements = self.carry_up(before)
        self.carry_up(after)
        for region in self.windows.values():
            region.merge()

    def carry_up(self, layout):
        """Carry the windows of every cell up to the top, and return the top-level placements they pass."""
        top = layout.cell(self.top_name).cell_index()
        windows = defaultdict(lambda: defaultdict(db.Region))
        for name, layers in self.local.items():
            cell = layout.cell(name)
            if cell is not None:
                for layer, region in layers.items():
                    windows[cell.cell_index()][layer].insert(region)
        placed = 0
        for index in layout.each_cell_bottom_up():
            if index not in windows or index == top:
                continue
            layers = windows.pop(index)
            for region in layers.values():
                region.merge()
            for parent in layout.cell(index).each_parent_inst():
                placed += parent.parent_cell_index() == top
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    for layer, region in layers.items():
                        windows[parent.parent_cell_index()][layer].insert(region.transformed(trans))
        for layer, region in windows.get(top, {}).items():
            self.windows.setdefault(layer, db.Region()).insert(region)
        return placed


# LAYER COMPARISON IN THE WINDOWS
def flat(layout, top, index, windows):
    if index is None:
        return db.Region(), Counter()
    iterator = db.RecursiveShapeIterator(layout, top, index, windows, False)
    region = db.Region(iterator) & windows
    texts = Counter()
    iterator = db.RecursiveShapeIterator(layout, top, index, windows, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        if windows.interacting(db.Region(db.Box(text.x, text.y, text.x, text.y).enlarged(1, 1))).count():
            texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return region, texts


def write_table(path, rows):
    header = ["layer", "gds", "base", "status", "xor_area_um2", "xor_shapes"]
    if path.endswith(".csv"):
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
        return
    titles = ["Layer", "GDS", "Base", "Status", "Changed area (um2)", "Changed shapes"]
    cells = [titles] + [[str(value) for value in row] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells[1:]]
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("table", help="table of every layer, .csv or .rst")
    parser.add_argument("--top", default="fordyce_ec")
    parser.add_argument("--frozen", default="", help="comma-separated wiring layers that must also keep every shape")
    args = parser.parse_args()
    frozen = {name for name in args.frozen.split(",") if name}
    unknown = frozen - {name for name in NAMES.values()}
    if unknown:
        fail(f"--frozen names unknown layers: {' '.join(sorted(unknown))}")

    layouts = []
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            fail(f"no GDS file {path}")
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"{path} not read: {error}")
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {path}")
        if top.bbox().empty():
            fail(f"cell {args.top} in {path} is empty")
        layouts.append((layout, top))
    (before, before_top), (after, after_top) = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    pairs = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    if not pairs:
        fail("no layers in either file")

    differences = Differences(before, after, args.top)
    differences.compare()
    print(f"differences: {len(differences.changed_cells)} cell definitions (placed {differences.redefined_placements} "
          f"times at the top), {differences.placements} top-level placements, {differences.shapes} top-level shapes")

    rows = []
    failures = []
    changed_names = []
    for number, datatype in pairs:
        name = layer_name(number, datatype)
        base = is_base(number)
        area = 0.0
        count = 0
        windows = differences.windows.get((number, datatype))
        if windows is not None and not windows.is_empty():
            old, old_texts = flat(before, before_top, before.find_layer(number, datatype), windows)
            new, new_texts = flat(after, after_top, after.find_layer(number, datatype), windows)
            xor = old ^ new
            area = xor.area() * before.dbu * before.dbu
            count = xor.count() + sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        status = "changed" if count else "unchanged"
        rows.append([name, f"{number}/{datatype}", "yes" if base else "no", status, f"{area:.3f}", count])
        if count:
            changed_names.append(name)
            if base or name.split(".")[0] in frozen:
                failures.append(name)
    write_table(args.table, rows)

    masks = [name for name in changed_names if not name.endswith((".pin", ".label"))]
    others = [name for name in changed_names if name.endswith((".pin", ".label"))]
    print(f"changed masks: {' '.join(masks) if masks else 'none'}")
    if others:
        print(f"changed pin and label layers: {' '.join(others)}")
    print(f"{len(pairs)} layers compared, {len(changed_names)} changed, table in {args.table}")
    if failures:
        print(f"MASK DIFF FAIL: base or frozen layers changed: {' '.join(failures)}")
        sys.exit(1)
    print("MASK DIFF PASS: no base or frozen layer changed")


if __name__ == "__main__":
    main()
