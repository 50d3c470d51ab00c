#!/usr/bin/env python3
import sys

source, target, chain, position = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# DAMAGE
# Two neighbouring flops of one chain trade places in the stitch record.
lines = open(source).read().split("\n")
for number, line in enumerate(lines):
    fields = line.split(" ")
    if fields[0] != chain:
        continue
    at = position + 1
    if at + 1 >= len(fields):
        sys.exit(f"scan-record-bad: chain {chain} has no flop at {position + 1}")
    fields[at], fields[at + 1] = fields[at + 1], fields[at]
    lines[number] = " ".join(fields)
    break
else:
    sys.exit(f"scan-record-bad: no chain {chain} in {source}")

open(target, "w").write("\n".join(lines))
print(f"scan-record-bad: flops {position} and {position + 1} of chain {chain} swapped in {target}")
