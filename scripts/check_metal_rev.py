#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

TIE_CELL = "sky130_fd_sc_hd__conb_1"


def reaches(design, start, target):
    """True when the net reaches the data input of the target register through logic alone."""
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.sinks(net):
            if instance == target:
                if pin == "D":
                    return True
                continue
            if design.kind(instance) in ("ff", "latch", "macro", "gate"):
                continue
            pending.extend(design.outputs_of(instance))
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ties", default="u_regs.u_metal_rev.u_tie_{bit}")
    parser.add_argument("--register", default="u_regs.rdata_q[{bit}]*")
    parser.add_argument("--first-bit", type=int, default=8)
    args = parser.parse_args()
    design = netlist.Netlist(args.netlist, args.lib)

    faults = 0
    for bit in range(8):
        tie = args.ties.format(bit=bit)
        registers = design.find(args.register.format(bit=args.first_bit + bit))
        if tie not in design.instances:
            print(f"METAL REV FAIL bit {bit}: no tie cell {tie}")
            faults += 1
            continue
        cell, pins = design.instances[tie]
        low = pins.get("LO")
        if cell != TIE_CELL or low is None:
            print(f"METAL REV FAIL bit {bit}: {tie} is {cell} with LO on {low}")
            faults += 1
            continue
        if len(registers) != 1:
            print(f"METAL REV FAIL bit {bit}: {len(registers)} read registers match {args.register.format(bit=args.first_bit + bit)}")
            faults += 1
            continue
        if not reaches(design, low, registers[0]):
            print(f"METAL REV FAIL bit {bit}: {tie}/LO on {low} does not reach {registers[0]}/D")
            faults += 1
            continue
        print(f"METAL REV bit {bit}: {tie}/LO on {low} reaches {registers[0]}/D")
    if faults:
        print(f"METAL REV CHECK FAIL: {faults} of 8 bits")
        sys.exit(1)
    print("METAL REV CHECK PASS: 8 of 8 bits")


if __name__ == "__main__":
    main()
