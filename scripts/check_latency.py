#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402


def register_stages(design, start_nets):
    """Smallest number of registers passed from the start nets to each register, that register included.

    A clock gate's enable counts as one stage for every register on its gated clock, since the
    register takes the change at the edge that samples the enable.
    """
    stages = {}
    frontier = deque((net, 0) for net in start_nets)
    seen_nets = {}
    while frontier:
        net, depth = frontier.popleft()
        if seen_nets.get(net, 1 << 30) <= depth:
            continue
        seen_nets[net] = depth
        for instance, pin in design.sinks(net):
            kind = design.kind(instance)
            base = pin.split("[")[0]
            if kind in ("ff", "macro"):
                if base in netlist.CLOCK_PINS or base in netlist.ASYNC_PINS or base in netlist.SCAN_PINS:
                    continue
                if base.startswith("clk"):
                    continue
                if stages.get(instance, 1 << 30) <= depth + 1:
                    continue
                stages[instance] = depth + 1
                for output in design.outputs_of(instance):
                    frontier.append((output, depth + 1))
            elif kind == "gate":
                if base == "CLK":
                    continue
                for gated in gated_registers(design, instance):
                    if stages.get(gated, 1 << 30) > depth + 1:
                        stages[gated] = depth + 1
                        for output in design.outputs_of(gated):
                            frontier.append((output, depth + 1))
            elif kind == "latch":
                continue
            else:
                for output in design.outputs_of(instance):
                    frontier.appendleft((output, depth))
    return stages


def gated_registers(design, gate):
    registers = []
    pending = list(design.outputs_of(gate))
    while pending:
        net = pending.pop()
        for instance, pin in design.sinks(net):
            if design.kind(instance) in ("ff", "macro") and (pin in netlist.CLOCK_PINS or pin.startswith("clk")):
                registers.append(instance)
            elif design.kind(instance) == "comb" and design.is_buffer(instance):
                pending.extend(design.outputs_of(instance))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--from", dest="start", required=True, help="input port bus")
    parser.add_argument("--to", required=True, help="register instances, * as wildcard")
    parser.add_argument("--group", default=r"^(.*?)\[\d+\]\$", help="expression naming a register word from a bit")
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    design = netlist.Netlist(arguments.netlist, arguments.lib)
    start_nets = sorted(net for net in design.inputs if net.split("[")[0] == arguments.start)
    targets = design.find(arguments.to)
    if not start_nets:
        print(f"LATENCY FAIL: no input {arguments.start}")
        return 1
    if not targets:
        print(f"LATENCY FAIL: no register matches {arguments.to}")
        return 1

    stages = register_stages(design, start_nets)

    # WORST BIT PER WORD
    words = {}
    unreached = []
    for target in targets:
        match = re.match(arguments.group, target)
        word = match.group(1) if match else target
        if target not in stages:
            unreached.append(target)
            continue
        words[word] = max(words.get(word, 0), stages[target])

    failures = 0
    for target in unreached:
        print(f"FAIL {target}: not reached from {arguments.start}")
        failures += 1
    for word, depth in sorted(words.items()):
        if depth > arguments.limit:
            print(f"FAIL {word}: {depth} register stages from {arguments.start}, limit {arguments.limit}")
            failures += 1

    depths = [stages[target] for target in targets if target in stages]
    if depths:
        print(f"{arguments.start} to {len(targets)} register bits in {len(words)} words: "
              f"shortest {min(depths)} stages, longest {max(depths)}, limit {arguments.limit}")
    if failures:
        print(f"LATENCY FAIL: {failures} words")
        return 1
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
