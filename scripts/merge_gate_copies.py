#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

COPY_NAME = re.compile(r"^(.*)_copy\d+$")
CONNECTION = re.compile(r"(\.\w+\(\s*)(\\\S+ |[\w\[\]$.']+)(\s*\))")


def single_input(design, instance):
    """The input net and inversion of a buffer or inverter, or None for any other cell."""
    cell, _ = design.instances[instance]
    view = design.cells.get(cell)
    if view is None or view["kind"] != "comb" or len(view["inputs"]) != 1 or len(view["outputs"]) != 1:
        return None
    (pin,) = view["inputs"]
    (output,) = view["outputs"]
    function = view["functions"].get(output)
    if function in (pin, f"({pin})"):
        inverted = False
    elif function in (f"!{pin}", f"(!{pin})"):
        inverted = True
    else:
        return None
    net = design.inputs_of(instance).get(pin)
    return None if net is None else (net, inverted)


def origin(design, net):
    """The net behind buffers and inverters, and whether an odd number of inverters lies between."""
    inverted = False
    seen = set()
    net = design.source(net)
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>":
            break
        step = single_input(design, driver[0])
        if step is None:
            break
        net = design.source(step[0])
        inverted ^= step[1]
    return net, inverted


def compare(design, copy, original):
    """Reasons why a copy may differ from its original, empty when it cannot."""
    copy_cell, copy_pins = design.instances[copy]
    original_cell, original_pins = design.instances[original]
    copy_view = design.cells.get(copy_cell, {})
    original_view = design.cells.get(original_cell, {})
    if original_view.get("kind") != "gate":
        return [f"{original} is {original_cell}, not a clock gate"]
    problems = []
    for key in ("gating", "footprint", "inputs", "outputs"):
        if copy_view.get(key) != original_view.get(key):
            problems.append(f"{key} {copy_view.get(key)} against {original_view.get(key)} of {original_cell}")
    for pin in sorted(original_view["inputs"]):
        if pin not in copy_pins or pin not in original_pins:
            problems.append(f"{pin} unconnected")
            continue
        copy_origin = origin(design, copy_pins[pin])
        original_origin = origin(design, original_pins[pin])
        if copy_origin != original_origin:
            problems.append(f"{pin} from {describe(copy_origin)}, original's from {describe(original_origin)}")
    (output,) = original_view["outputs"]
    net = copy_pins.get(output)
    if net is None or net in design.outputs or design.driver.get(net) != (copy, output):
        problems.append(f"{output} net {net} is a port or has another driver")
    return problems


def describe(found):
    net, inverted = found
    return f"!{net}" if inverted else net


def rewrite(text, removed, moves):
    """Drop the copies and their output nets, and put each copy's loads on its original's output.
    Returns the text and the number of instances dropped."""
    out = []
    skipping = False
    dropped = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if skipping:
            if stripped.endswith(");"):
                skipping = False
            continue
        match = re.match(r"[^.\s]\S*\s+(\\\S+ |\S+)\s*\(", stripped)
        if match and netlist.unescape(match.group(1)) in removed:
            skipping = not stripped.endswith(");")
            dropped += 1
            continue
        match = re.match(r"wire\s+(\\\S+ |\S+)\s*;", stripped)
        if match and netlist.unescape(match.group(1)) in moves:
            continue
        out.append(line)
    text = "".join(out)

    # Each original's output keeps the spelling that its own pin has, escaped or not.
    spelling = {}
    targets = set(moves.values())
    for match in CONNECTION.finditer(text):
        net = netlist.unescape(match.group(2))
        if net in targets:
            spelling.setdefault(net, match.group(2))

    def replace(match):
        net = netlist.unescape(match.group(2))
        if net not in moves:
            return match.group(0)
        return match.group(1) + spelling[moves[net]] + match.group(3)

    return CONNECTION.sub(replace, text), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist, args.lib)

    # COPIES AND THEIR ORIGINALS
    copies = defaultdict(list)
    failures = []
    found = 0
    for name in sorted(design.instances):
        match = COPY_NAME.match(name)
        if not match or design.kind(name) != "gate":
            continue
        found += 1
        if match.group(1) not in design.instances:
            failures.append(f"{name}: no original {match.group(1)}")
            continue
        copies[match.group(1)].append(name)

    # INPUTS AFTER BUFFERS
    removed = set()
    moves = {}
    for original, names in sorted(copies.items()):
        loads = 0
        for copy in names:
            problems = compare(design, copy, original)
            if problems:
                failures.extend(f"{copy}: {problem}" for problem in problems)
                continue
            (output,) = design.cells[design.instances[original][0]]["outputs"]
            net = design.instances[copy][1][output]
            loads += len(design.sinks(net))
            removed.add(copy)
            moves[net] = design.instances[original][1][output]
        print(f"GATE COPIES {original}: {len(names)} copies, {loads} loads moved")

    if failures:
        for failure in failures:
            print(f"GATE COPIES FAIL {failure}")
        differing = len({failure.split(":")[0] for failure in failures})
        print(f"GATE COPIES FAIL: {differing} of {found} copies differ from their original, no netlist written")
        return 1

    # NETLIST WITH THE COPIES MERGED
    with open(args.netlist) as handle:
        text, dropped = rewrite(handle.read(), removed, moves)
    if dropped != len(removed):
        print(f"GATE COPIES FAIL: {dropped} of {len(removed)} copies found in the netlist text, no netlist written")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"GATE COPIES PASS: {len(removed)} copies of {len(copies)} gates merged into their originals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
