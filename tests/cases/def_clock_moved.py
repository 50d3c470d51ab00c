#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (met\d|li1) )\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)(\s*;?\s*)$")


def track_steps(path):
    """Track pitch of each layer and direction from the TRACKS statements."""
    steps = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["TRACKS"]:
                steps[(fields[8], fields[1])] = int(fields[6])
            elif fields[:1] == ["COMPONENTS"]:
                break
    if not steps:
        raise SystemExit(f"def-clock-moved: no TRACKS in {path}")
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", help="net to damage (default the first USE CLOCK net with a plain segment)")
    args = parser.parse_args()
    steps = track_steps(args.source)

    # One straight segment of the net moves across its direction by one track
    moved = None
    current = None
    clock = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if moved is None:
                if line.startswith("    - "):
                    current = line.split()[1].replace("\\", "")
                    clock = False
                if "+ USE CLOCK" in line:
                    clock = True
                match = SEGMENT.match(line)
                if match and current and (current == args.net if args.net else clock):
                    head, layer, x, y, x_end, y_end, tail = match.groups()
                    if x_end == "*" and y_end != "*":
                        step = steps[(layer, "X")]
                        line = f"{head}( {int(x) + step} {y} ) ( * {y_end} ){tail}"
                        moved = f"{layer} segment at x {x} moved to x {int(x) + step}"
                    elif y_end == "*" and x_end != "*":
                        step = steps[(layer, "Y")]
                        line = f"{head}( {x} {int(y) + step} ) ( {x_end} * ){tail}"
                        moved = f"{layer} segment at y {y} moved to y {int(y) + step}"
            target.write(line)
    if moved is None:
        sys.exit(f"def-clock-moved: no plain segment found on {args.net or 'a USE CLOCK net'}")
    print(f"def-clock-moved: net {current}, {moved}")


if __name__ == "__main__":
    main()
