#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_")
REVISION = re.compile(r"^u_regs\.u_metal_rev\.u_tie_(\d)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units = None
    rows = []
    inside = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, cell, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            spare = SPARE.match(name)
            revision = REVISION.match(name)
            if spare:
                kind, group = f"spare {spare.group(1)}", spare.group(2)
            elif revision:
                kind, group = "metal revision", f"bit {revision.group(1)}"
            else:
                continue
            rows.append((kind, group, name, cell, int(x) / units, int(y) / units, orient, status))
    if units is None or not rows:
        sys.exit(f"spare list: no units or no spare cells in {args.def_file}")
    revisions = sum(1 for row in rows if row[0] == "metal revision")
    if revisions != 8:
        sys.exit(f"spare list: {revisions} revision ties, 8 expected")

    with open(args.output, "w") as out:
        out.write("kind,group,instance,cell,x_um,y_um,orientation,status\n")
        for row in sorted(rows):
            out.write("{},{},{},{},{:.3f},{:.3f},{},{}\n".format(*row))
    spares = len(rows) - revisions
    print(f"SPARE LIST {spares} spare cells and {revisions} revision ties in {args.output}")


if __name__ == "__main__":
    main()
