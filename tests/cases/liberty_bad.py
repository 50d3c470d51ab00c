#!/usr/bin/env python3
import re
import sys

source, target, port, step = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")

start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
if start is None:
    sys.exit(f"liberty-bad: no pin {port} in {source}")
setup = next((index for index in range(start, len(lines)) if "timing_type : setup_rising;" in lines[index]), None)
if setup is None:
    sys.exit(f"liberty-bad: {port} has no setup arc")


# DAMAGE
# Both setup tables of the port, rise and fall, move up by the step at every slew.
def raise_numbers(line):
    return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda match: f"{float(match.group()) + step:.5f}", line)


changed = 0
index = setup
while index < len(lines) and changed < 2:
    if re.match(r"\s*(rise|fall)_constraint\(", lines[index]):
        index += 1
        while ")" not in lines[index] or lines[index].rstrip().endswith("\\"):
            lines[index] = raise_numbers(lines[index])
            index += 1
        lines[index] = raise_numbers(lines[index])
        changed += 1
    index += 1
if changed != 2:
    sys.exit(f"liberty-bad: found {changed} of the two setup tables of {port}")

open(target, "w").write("\n".join(lines))
print(f"liberty-bad: setup of {port} raised by {step} ns in {target}")
