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


def expected_pins(text):
    """Tie pin of each bit from a list such as 0=HI,3=HI, LO where not given."""
    pins = {bit: "LO" for bit in range(8)}
    for item in filter(None, text.split(",")):
        bit, _, pin = item.partition("=")
        if not bit.strip().isdigit() or int(bit) not in pins or pin.strip() not in ("LO", "HI"):
            raise SystemExit(f"METAL REV FAIL: --pins item {item} is not BIT=LO or BIT=HI for a bit from 0 to 7")
        pins[int(bit)] = pin.strip()
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ties", default="u_regs.u_metal_rev.u_tie_{bit}")
    parser.add_argument("--register", default="u_regs.rdata_q[{bit}]*")
    parser.add_argument("--first-bit", type=int, default=8)
    parser.add_argument("--pins", default="", help="tie pin of each bit that is not on LO, such as 0=HI")
    args = parser.parse_args()
    expected = expected_pins(args.pins)
    for path in [args.netlist] + args.lib:
        if not os.path.isfile(path):
            raise SystemExit(f"METAL REV FAIL: no file {path}")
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
        pin = expected[bit]
        net = pins.get(pin)
        if cell != TIE_CELL or net is None:
            print(f"METAL REV FAIL bit {bit}: {tie} is {cell} with {pin} on {net}")
            faults += 1
            continue
        if len(registers) != 1:
            print(f"METAL REV FAIL bit {bit}: {len(registers)} read registers match {args.register.format(bit=args.first_bit + bit)}")
            faults += 1
            continue
        if not reaches(design, net, registers[0]):
            print(f"METAL REV FAIL bit {bit}: {tie}/{pin} on {net} does not reach {registers[0]}/D")
            faults += 1
            continue
        print(f"METAL REV bit {bit}: {tie}/{pin} on {net} reaches {registers[0]}/D")
    if faults:
        print(f"METAL REV CHECK FAIL: {faults} of 8 bits")
        sys.exit(1)
    print("METAL REV CHECK PASS: 8 of 8 bits")


if __name__ == "__main__":
    main()
