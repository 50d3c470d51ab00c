#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

CHAINS = 8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_")
# Hold repair and the ECO put delay cells as well as buffers into the chains.
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|dlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")


def trace(netlist, chain):
    """Scan flops from scan_in to scan_out of one chain, or a message on where the chain breaks."""
    flops = []
    latches = 0
    buffers = 0
    inverters = 0
    segment_inverters = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        driver = netlist.driver_of(net)
        if driver is None:
            return None, f"reaches {net}, which has no driver"
        instance, pin = driver
        if instance == "<port>":
            if pin != f"scan_in[{chain}]":
                return None, f"reaches input port {pin}"
            if segment_inverters % 2:
                return None, f"inverts its data between {pin} and the first flop"
            flops.reverse()
            return (flops, latches, buffers + inverters), None
        if instance in seen:
            return None, f"loops at {instance}"
        seen.add(instance)
        cell, pins = netlist.instances[instance]
        if BUFFER.match(cell):
            net = pins["A"]
            buffers += 1
        elif INVERTER.match(cell):
            net = pins["A"]
            inverters += 1
            segment_inverters += 1
        elif segment_inverters % 2:
            return None, f"inverts its data between {instance} and the next element"
        elif SCAN_FLOP.match(cell) and pin == "Q":
            flops.append(instance)
            if "SCD" not in pins:
                return None, f"{instance} has no scan input"
            net = pins["SCD"]
            segment_inverters = 0
        elif LOCKUP.match(cell) and pin == "Q":
            net = pins["D"]
            latches += 1
            segment_inverters = 0
        else:
            return None, f"passes {cell} {instance} at pin {pin}"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--placed", help="chains as stitched after global placement")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.lib)
    failures = []
    chains = []
    for chain in range(CHAINS):
        found, message = trace(netlist, chain)
        if found is None:
            failures.append(f"chain {chain} is broken: traced back from scan_out[{chain}], it {message}")
            chains.append([])
            continue
        flops, latches, buffers = found
        chains.append(flops)
        print(f"SCAN CHAIN {chain}: {len(flops)} flops, {latches} lockup latches, {buffers} buffers, inverters and delay cells")

    # Every scan flop on exactly one chain, chains within one flop of each other
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    chained = [name for flops in chains for name in flops]
    missing = scan_flops - set(chained)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(chained) != len(set(chained)):
        failures.append("a scan flop is on two chains")
    lengths = [len(flops) for flops in chains]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} differ by more than one flop")

    # Same flops in the same order as stitched
    if arguments.placed:
        placed = {}
        for line in open(arguments.placed):
            fields = line.split()
            if fields:
                placed[int(fields[0])] = [name.replace("\\[", "[").replace("\\]", "]") for name in fields[2:]]
        for chain, flops in enumerate(chains):
            if flops and flops != placed.get(chain):
                reference = placed.get(chain, [])
                index = next((i for i, (a, b) in enumerate(zip(flops, reference)) if a != b), min(len(flops), len(reference)))
                failures.append(f"chain {chain} differs from the stitched chain at position {index} "
                                f"({len(flops)} flops against {len(reference)})")

    for failure in failures:
        print(f"SCAN CHAINS FAIL: {failure}")
    if failures:
        sys.exit(1)
    with open(arguments.output, "w") as record:
        for chain, flops in enumerate(chains):
            record.write(f"{chain} {len(flops)} {' '.join(escaped(name) for name in flops)}\n")
    print(f"SCAN CHAINS PASS: {len(chained)} scan flops on {CHAINS} chains, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
