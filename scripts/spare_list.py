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
    parser.add_argument("--in-use", help="a metal-only revision's layout record, whose spares are in use")
    parser.add_argument("--metal-rev-high", default="", help="METAL_REV bits that the revision moved to HI, such as 0")
    args = parser.parse_args()

    uses = {}
    if args.in_use:
        for line in open(args.in_use):
            fields = line.split()
            if fields and fields[0] == "cell":
                uses[fields[3]] = fields[1]
            elif fields and fields[0] == "diode":
                uses[fields[2]] = f"diode on {fields[1]}"
        if not uses:
            sys.exit(f"spare list: no spare cell in use in {args.in_use}")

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
            use = uses.pop(name, "METAL_REV bit" if revision and revision.group(1) in args.metal_rev_high else "")
            rows.append((kind, group, name, cell, int(x) / units, int(y) / units, orient, status, use))
    if uses:
        sys.exit(f"spare list: {len(uses)} cells in use are not spares, such as {sorted(uses)[0]}")
    if units is None or not rows:
        sys.exit(f"spare list: no units or no spare cells in {args.def_file}")
    revisions = sum(1 for row in rows if row[0] == "metal revision")
    if revisions != 8:
        sys.exit(f"spare list: {revisions} revision ties, 8 expected")

    with open(args.output, "w") as out:
        out.write("kind,group,instance,cell,x_um,y_um,orientation,status,use\n")
        for row in sorted(rows):
            out.write("{},{},{},{},{:.3f},{:.3f},{},{},{}\n".format(*row))
    spares = len(rows) - revisions
    in_use = sum(1 for row in rows if row[8] and row[0] != "metal revision")
    print(f"SPARE LIST {spares} spare cells ({in_use} in use) and {revisions} revision ties in {args.output}")


if __name__ == "__main__":
    main()
