#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def identity(netlist, settings, files):
    lines = [f"netlist {netlist} {digest(netlist) if os.path.exists(netlist) else 'missing'}"]
    lines.append(f"settings {settings or 'none'}")
    for path in files:
        lines.append(f"file {path} {digest(path)}")
    return lines


def names(lines):
    return [" ".join(line.split()[:2]) for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="")
    parser.add_argument("--files", default="")
    args = parser.parse_args()
    files = args.files.split()
    if args.settings and args.settings not in files:
        sys.exit(f"BUILD GUARD STOP: settings {args.settings} are read but not among the stage inputs ({args.files or 'none'})")
    for path in files:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "source" and words[1] not in files:
                sys.exit(f"BUILD GUARD STOP: {path} sources {words[1]}, which is not among the stage inputs")
    current = identity(args.netlist, args.settings, files)
    recorded = open(args.record).read().splitlines() if os.path.exists(args.record) else None

    if recorded is not None and names(recorded) != names(current):
        print(f"BUILD GUARD STOP at {args.stage}: {os.path.dirname(args.record)} was built from", file=sys.stderr)
        for line in recorded:
            print(f"    {' '.join(line.split()[:2])}", file=sys.stderr)
        print("  and this call names", file=sys.stderr)
        for line in current:
            print(f"    {' '.join(line.split()[:2])}", file=sys.stderr)
        print("  Give the same netlist and settings, or remove the folder to build it anew.", file=sys.stderr)
        sys.exit(1)

    if args.stage == "names":
        return
    if args.stage == "floorplan":
        if recorded is not None and recorded != current:
            print(f"BUILD GUARD: {os.path.dirname(args.record)} is built again from changed netlist or settings content")
        if recorded != current:
            with open(args.record, "w") as handle:
                handle.write("\n".join(current) + "\n")
        return
    if recorded is None:
        sys.exit(f"BUILD GUARD STOP at {args.stage}: {args.record} is missing, so the folder's floorplan must be built first")
    if recorded != current:
        sys.exit(f"BUILD GUARD STOP at {args.stage}: the netlist or settings changed since the floorplan was built")


if __name__ == "__main__":
    main()
