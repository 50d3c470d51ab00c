import argparse
import csv
import re
import sys
from pathlib import Path

# Lines that report the simulator's own run time, and its note of the bench line that called $finish,
# which moves with every edit of the bench
RUN_TIME = re.compile(r"walltime|^- Verilator: cpu ")
FINISH = re.compile(r": Verilog \$finish$")
# A mutant's place starts with the path of its source, which differs from one checkout to the next
SOURCE_PATH = re.compile(r"^\S*?/(rtl/)")

parser = argparse.ArgumentParser()
parser.add_argument("before", help="sign-off output folder of the reference")
parser.add_argument("after", help="sign-off output folder to compare with it")
arguments = parser.parse_args()
before = Path(arguments.before)
after = Path(arguments.after)


def run_lines(path):
    return [line.rstrip("\n") for line in path.open() if not RUN_TIME.search(line) and not FINISH.search(line)]


def place(row):
    return SOURCE_PATH.sub(r"\1", row["change"])


def verdicts(folder):
    table = folder / "mutants" / "mutants.csv"
    if not table.exists():
        return None
    return {row["number"]: row for row in csv.DictReader(table.open())}


status = 0
before_runs = sorted(path.name for path in (before / "bench").glob("run.*.log"))
after_runs = sorted(path.name for path in (after / "bench").glob("run.*.log"))
if not before_runs or before_runs != after_runs:
    print(f"COMPARE FAIL runs: {len(before_runs)} before, {len(after_runs)} after, or other names")
    status = 1

compared = 0
differing = 0
for name in before_runs:
    if name not in after_runs:
        continue
    old = run_lines(before / "bench" / name)
    new = run_lines(after / "bench" / name)
    compared += max(len(old), len(new))
    for number in range(max(len(old), len(new))):
        old_line = old[number] if number < len(old) else "(none)"
        new_line = new[number] if number < len(new) else "(none)"
        if old_line != new_line:
            differing += 1
            status = 1
            print(f"DIFFERS {name} line {number + 1}\n  before: {old_line}\n  after:  {new_line}")
print(f"bench: {len(before_runs)} runs, {compared} lines compared, {differing} differ")

old_verdicts = verdicts(before)
new_verdicts = verdicts(after)
if old_verdicts is None or new_verdicts is None:
    print("COMPARE FAIL mutants: no mutants.csv on one side")
    status = 1
else:
    changed = 0
    for number in sorted(set(old_verdicts) | set(new_verdicts), key=int):
        old_row = old_verdicts.get(number)
        new_row = new_verdicts.get(number)
        if old_row is None or new_row is None or (place(old_row), old_row["verdict"]) != (place(new_row), new_row["verdict"]):
            changed += 1
            status = 1
            print(f"DIFFERS mutant {number}: {old_row and old_row['verdict']} -> {new_row and new_row['verdict']}, "
                  f"{place(new_row or old_row)}")
        elif old_row["run"] != new_row["run"]:
            print(f"NOTE mutant {number} {new_row['verdict']} by another run: {old_row['run']} -> {new_row['run']}")
    counts = {}
    for row in new_verdicts.values():
        counts[(row["draw"], row["verdict"])] = counts.get((row["draw"], row["verdict"]), 0) + 1
    listed = ", ".join(f"{draw} {verdict} {count}" for (draw, verdict), count in sorted(counts.items()))
    print(f"mutants: {len(new_verdicts)} drawn, {changed} verdicts differ ({listed})")
sys.exit(status)
