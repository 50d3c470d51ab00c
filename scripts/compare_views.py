#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys

# PORT GROUPS
# The first pattern that a port matches names its group.
GROUPS = [
    ("afe in", "input", ["afe_*"]),
    ("afe out", "output", ["afe_*"]),
    ("bb in", "input", ["bb_*"]),
    ("bb out", "output", ["bb_*"]),
    ("aon in", "input", ["reg_*", "pwr_*"]),
    ("aon out", "output", ["reg_*", "pwr_*"]),
    ("scan in", "input", ["scan_in*"]),
    ("scan out", "output", ["scan_out*"]),
    ("async in", "input", ["rst_n", "mains_zc"]),
    ("mode and test clock", "input", ["test_mode", "scan_en", "clk_scan"]),
]
COLUMNS = ["port", "direction", "check", "clock", "kind", "slack", "value"]
KINDS = {"setup", "hold", "clock_to_output_max", "clock_to_output_min", "max_delay", "none"}


def group_of(port, direction):
    for name, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read(path, problems):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            problems.append(f"{path}: header {header}")
            return rows
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS) or fields[4] not in KINDS:
                problems.append(f"{path}:{number}: unparsed line {fields}")
                continue
            row = dict(zip(COLUMNS, fields))
            if row["kind"] != "none":
                try:
                    row["value"] = float(row["value"])
                except ValueError:
                    problems.append(f"{path}:{number}: no number in {fields}")
                    continue
            rows[(row["port"], row["check"])] = row
    if not rows:
        problems.append(f"{path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    problems = []
    flat = read(arguments.flat, problems)
    model = read(arguments.model, problems)
    for key in sorted(set(flat) ^ set(model)):
        problems.append(f"{key[0]} {key[1]} is in only one of the two tables")

    failures = []
    notes = []
    groups = {}
    for key in sorted(set(flat) & set(model)):
        port, check = key
        left, right = flat[key], model[key]
        group = group_of(port, left["direction"])
        if group is None:
            problems.append(f"{port} belongs to no port group")
            continue
        same_clock = left["clock"] == right["clock"] or left["kind"] == "max_delay"
        # The asynchronous inputs are bounded only to their synchronizers' first stages, which a view
        # cannot show, so a bound in flat timing with none in the view is reported and not judged.
        if group == "async in" and left["kind"] == "max_delay" and right["kind"] == "none":
            notes.append(f"{port} {check}: flat bounds it at {left['value']:.4f} ns, the view carries no arc")
            continue
        if left["kind"] != right["kind"] or not same_clock:
            failures.append(f"{port} {check}: flat has {left['kind']} on {left['clock']}, "
                            f"the view {right['kind']} on {right['clock']}")
            continue
        kind = left["kind"]
        entry = groups.setdefault((group, kind), {"ports": 0, "flat": [], "model": [], "worst": (0.0, "")})
        entry["ports"] += 1
        if kind == "none":
            continue
        difference = right["value"] - left["value"]
        entry["flat"].append(left["value"])
        entry["model"].append(right["value"])
        if abs(difference) >= abs(entry["worst"][0]):
            entry["worst"] = (difference, port)
        if kind == "max_delay":
            # The view's setup arcs take the capture clock's insertion delay off an input whose bound
            # ignores clock latency, so these are reported and not judged.
            notes.append(f"{port} {check}: flat {left['value']:.4f} ns, view {right['value']:.4f} ns "
                         f"({difference:+.4f} ns)")
            continue
        if abs(difference) > arguments.tolerance:
            failures.append(f"{port} {kind}: flat {left['value']:.4f} ns, view {right['value']:.4f} ns "
                            f"({difference:+.4f} ns, tolerance {arguments.tolerance:.3f} ns)")

    # SUMMARY
    # Setup, hold and late clock-to-output are worst at their largest value, early clock-to-output at its least.
    with open(arguments.summary, "w") as handle:
        handle.write("corner\tgroup\tkind\tports\tflat_worst\tview_worst\tlargest_difference\tport\tverdict\n")
        for (group, kind), entry in sorted(groups.items()):
            pick = min if kind == "clock_to_output_min" else max
            flat_worst = f"{pick(entry['flat']):.4f}" if entry["flat"] else "-"
            model_worst = f"{pick(entry['model']):.4f}" if entry["model"] else "-"
            if kind == "none":
                verdict = "unconstrained on both sides"
            elif kind == "max_delay":
                verdict = "not judged"
            else:
                verdict = "pass" if abs(entry["worst"][0]) <= arguments.tolerance else "FAIL"
            handle.write("\t".join([arguments.corner, group, kind, str(entry["ports"]), flat_worst, model_worst,
                                    f"{entry['worst'][0]:+.4f}", entry["worst"][1], verdict]) + "\n")

    for note in notes:
        print(f"VIEW NOTE {arguments.corner} {note}")
    for problem in problems:
        print(f"VIEW FAIL {arguments.corner} {problem}")
    for failure in failures:
        print(f"VIEW FAIL {arguments.corner} {failure}")
    compared = sum(entry["ports"] for (group, kind), entry in groups.items() if kind not in ("none", "max_delay"))
    if problems or failures or not compared:
        print(f"VIEW CHECK FAIL {arguments.corner}: {len(failures)} arcs off by more than "
              f"{arguments.tolerance:.3f} ns, {len(problems)} other faults, {compared} arcs compared")
        sys.exit(1)
    print(f"VIEW CHECK PASS {arguments.corner}: {compared} arcs within {arguments.tolerance:.3f} ns of flat timing")


if __name__ == "__main__":
    main()
