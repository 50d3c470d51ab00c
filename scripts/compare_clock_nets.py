#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

CLOCK_PORTS = ["clk_smp", "clk_bb", "clk_aon", "clk_scan"]
RESET_PORTS = ["rst_n"]
RESET_SOURCES = ["u_*_reset_sync.stages_q[*]*", "u_*_por_sync.stages_q[*]*", "u_seq.g_domain[*].hold_q*"]
MACRO_CLOCK_PIN = re.compile(r"clk\d*$")
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL",
                  "FIXEDBUMP", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"CLOCK NET CHECK FAIL: {message}")
    sys.exit(1)


# NETLIST TRACE
def is_mux(design, instance):
    return re.search(r"__mux", design.instances[instance][0]) is not None


def forward(design, roots, through_gates):
    """Nets reached from the roots through combinational cells (never a mux select)."""
    reached = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in design.sinks(net):
            kind = design.kind(instance)
            if kind == "comb" and not (is_mux(design, instance) and pin.startswith("S")):
                pending.extend(design.outputs_of(instance))
            elif kind == "gate" and through_gates and pin == "CLK":
                pending.extend(design.outputs_of(instance))
    return reached


def backward(design, endpoints, through_gates):
    """Nets that reach the endpoint pins through combinational cells (never a mux select)."""
    reached = set()
    pending = [design.source(net) for net in endpoints]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        driver = design.driver_of(net)
        if driver is None or driver[0] == "<port>":
            continue
        instance = driver[0]
        kind = design.kind(instance)
        if kind == "comb":
            pending.extend(design.source(source) for pin, source in design.inputs_of(instance).items()
                           if not (is_mux(design, instance) and pin.startswith("S")))
        elif kind == "gate" and through_gates:
            source = design.inputs_of(instance).get("CLK")
            if source:
                pending.append(design.source(source))
    return reached


def endpoint_nets(design, pins_of_kind):
    nets = []
    for name, (cell, pins) in design.instances.items():
        wanted = pins_of_kind.get(design.kind(name))
        if wanted is None:
            continue
        nets.extend(net for pin, net in pins.items() if wanted(pin))
    return nets


def trace(design, reset_sources):
    for port in CLOCK_PORTS + RESET_PORTS:
        if port not in design.inputs:
            fail(f"netlist has no input port {port}")
    unknown = sorted({cell for name, (cell, pins) in design.instances.items() if pins and cell not in design.cells})
    if unknown:
        fail(f"no liberty cell for {' '.join(unknown[:10])}")

    clock_ends = endpoint_nets(design, {
        "ff": lambda pin: pin in netlist.CLOCK_PINS,
        "latch": lambda pin: pin in netlist.CLOCK_PINS,
        "macro": lambda pin: MACRO_CLOCK_PIN.match(pin) is not None,
    })
    clocks = forward(design, CLOCK_PORTS, True) & backward(design, clock_ends, True)

    sources = []
    for pattern in reset_sources:
        found = design.find(pattern)
        if not found:
            fail(f"no reset source matches {pattern}")
        for instance in found:
            if design.kind(instance) != "ff":
                fail(f"reset source {instance} is a {design.instances[instance][0]}, not a register")
            sources.extend(design.outputs_of(instance))
    reset_ends = endpoint_nets(design, {
        "ff": lambda pin: pin in netlist.ASYNC_PINS,
        "latch": lambda pin: pin in netlist.ASYNC_PINS,
    })
    resets = (forward(design, RESET_PORTS + sources, False) & backward(design, reset_ends, False)) | set(sources)
    resets = (resets | set(RESET_PORTS)) - clocks
    clock_pins = sum(1 for net in clock_ends if design.source(net) in clocks)
    reset_pins = sum(1 for net in reset_ends if design.source(net) in resets)
    return clocks, resets, clock_pins, reset_pins


# DEF NETS
def read_nets(path, wanted):
    """Statements of the wanted nets in the NETS section, and the names found in SPECIALNETS."""
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    statements = {}
    special = set()
    declared = None
    count = 0
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("NETS "):
                    section = "nets"
                    declared = int(text.split()[1])
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if text.startswith("END "):
                if section == "nets" and text == "END NETS":
                    break
                section = None
                continue
            if section == "special":
                if text.startswith("- "):
                    special.add(text.split()[1].replace("\\", ""))
                continue
            if not text:
                continue
            if text.startswith("- "):
                if current is not None:
                    fail(f"{path}:{number}: net statement starts before the previous one ends")
                count += 1
                name = text.split()[1].replace("\\", "")
                current = [] if name in wanted else None
                if current is not None:
                    statements[name] = current
                    current.append(text)
                if text.endswith(";"):
                    current = None
                elif current is None:
                    current = False
                continue
            if current is None or text[0] not in "+N(":
                fail(f"{path}:{number}: line not understood in NETS: {text[:80]}")
            if current is not False:
                current.append(text)
            if text.endswith(";"):
                current = None
    if declared is None:
        fail(f"{path} has no NETS section")
    if count != declared:
        fail(f"{path} declares {declared} nets and {count} were read")
    return {name: " ".join(lines) for name, lines in statements.items()}, special


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def point(items, index, previous):
    """One ( x y [ext] ) point, with * taken from the previous point."""
    if items[index] != "(":
        raise ValueError(f"point expected at {items[index]}")
    end = items.index(")", index)
    values = items[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(f"point with {len(values)} values")
    resolved = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ValueError("* without a previous point")
            resolved.append(previous[axis])
        else:
            resolved.append(int(value))
    resolved.append(int(values[2]) if len(values) == 3 else None)
    return tuple(resolved), end + 1


def wiring(items, index, pieces):
    """Add the pieces of one wiring statement to a counter and return the index after it.

    Each segment between two points, each via and each patch is a piece of its own, so the order of
    the statements and the direction of a wire do not matter.
    """
    # The status (ROUTED, FIXED, COVER) is left out, so only the wire itself counts.
    index += 1
    while True:
        layer = items[index]
        index += 1
        style = []
        while items[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if items[index] == "TAPER":
                style.append("TAPER")
                index += 1
            else:
                style.append(f"{items[index]} {items[index + 1]}")
                index += 2
        style = " ".join(style)
        previous = None
        while items[index] not in ("NEW", "+", ";"):
            word = items[index]
            if word == "(":
                current, index = point(items, index, previous)
                if previous is not None:
                    pieces[("wire", layer, style) + tuple(sorted((previous, current)))] += 1
                previous = current
            elif word == "RECT":
                if previous is None or items[index + 1] != "(" or items[index + 6] != ")":
                    raise ValueError("RECT without a point or four values")
                left, bottom, right, top = (int(value) for value in items[index + 2:index + 6])
                x, y = previous[:2]
                pieces[("rect", layer, style, x + left, y + bottom, x + right, y + top)] += 1
                index += 7
            elif word == "VIRTUAL":
                previous, index = point(items, index + 1, previous)
                pieces[("virtual", layer, style, previous)] += 1
            elif word == "MASK":
                style += f" MASK {items[index + 1]}"
                index += 2
            else:
                if previous is None:
                    raise ValueError(f"via {word} without a point")
                orient = ""
                if items[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = items[index + 1]
                    index += 1
                pieces[("via", layer, style, word, orient, previous)] += 1
                index += 1
        if items[index] != "NEW":
            return index
        index += 1


def parse_net(name, text):
    """Connections, attributes and wiring pieces of one net statement."""
    items = tokens(text)
    if items[:2] != ["-", items[1]] or items[1].replace("\\", "") != name or items[-1] != ";":
        raise ValueError("statement does not start with the net name or end with ;")
    index = 2
    connections = set()
    while items[index] == "(":
        end = items.index(")", index)
        parts = [part.replace("\\", "") for part in items[index + 1:end]]
        if len(parts) != 2 and parts[2:] != ["+", "SYNTHESIZED"]:
            raise ValueError(f"connection ( {' '.join(parts)} )")
        connections.add((parts[0], parts[1]))
        index = end + 1
    attributes = {}
    pieces = Counter()
    while items[index] != ";":
        if items[index] != "+":
            raise ValueError(f"+ expected at {items[index]}")
        keyword = items[index + 1]
        if keyword in WIRING:
            index = wiring(items, index + 1, pieces)
            continue
        if keyword not in NET_ATTRIBUTES:
            raise ValueError(f"net attribute {keyword} not understood")
        end = index + 2
        while items[end] not in ("+", ";"):
            end += 1
        attributes[keyword] = " ".join(items[index + 2:end])
        index = end
    return connections, attributes, pieces


def verilog_connections(design, net):
    found = {(instance, pin) for instance, pin in design.sinks(net)}
    driver = design.driver.get(net)
    if driver is not None:
        found.add(("PIN", net) if driver[0] == "<port>" else driver)
    if net in design.outputs:
        found.add(("PIN", net))
    return found


def spot(found):
    return f"({found[0]} {found[1]})"


def piece_text(piece):
    kind, layer = piece[:2]
    if kind == "wire":
        return f"{layer} wire {spot(piece[3])}-{spot(piece[4])}"
    if kind == "rect":
        return f"{layer} patch ({piece[3]} {piece[4]} {piece[5]} {piece[6]})"
    if kind == "via":
        return f"via {piece[3]} at {spot(piece[5])}"
    return f"{layer} virtual point {spot(piece[3])}"


def describe(before, after):
    """Short text of how a net differs, or None when it does not."""
    notes = []
    if before[0] != after[0]:
        removed = [f"-{instance}/{pin}" for instance, pin in sorted(before[0] - after[0])]
        added = [f"+{instance}/{pin}" for instance, pin in sorted(after[0] - before[0])]
        notes.append("connections " + " ".join(removed + added))
    if before[1] != after[1]:
        notes.append(f"attributes {before[1]} -> {after[1]}")
    if before[2] != after[2]:
        removed = before[2] - after[2]
        added = after[2] - before[2]
        note = f"wiring {sum(removed.values())} pieces removed, {sum(added.values())} added"
        if removed:
            note += f", first removed {piece_text(min(removed, key=str))}"
        if added:
            note += f", first added {piece_text(min(added, key=str))}"
        notes.append(note)
    return "; ".join(notes) or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="routed DEF of the reference layout")
    parser.add_argument("after", help="routed DEF of the new layout")
    parser.add_argument("netlist", help="flat Verilog of the new layout")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--reset-source", action="append", default=None,
                        help=f"register pattern whose output is a reset root (default {' '.join(RESET_SOURCES)})")
    parser.add_argument("--allow", action="append", default=[], help="net that may differ")
    args = parser.parse_args()

    for path in [args.netlist] + args.lib:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not args.lib:
        fail("no liberty file given (--lib)")
    try:
        design = netlist.Netlist(args.netlist, args.lib)
    except (ValueError, IndexError) as error:
        fail(f"{args.netlist} not read: {error}")
    if not design.instances:
        fail(f"no instances read from {args.netlist}")
    clocks, resets, clock_pins, reset_pins = trace(design, args.reset_source or RESET_SOURCES)
    if not clocks or not resets:
        fail(f"{len(clocks)} clock nets and {len(resets)} reset nets traced")
    print(f"netlist: {len(clocks)} clock nets to {clock_pins} clock pins, {len(resets)} reset nets to "
          f"{reset_pins} asynchronous pins")
    checked = {net: "clock" for net in clocks}
    checked.update({net: "reset" for net in resets})
    unknown = sorted(set(args.allow) - set(checked))
    if unknown:
        fail(f"--allow names nets that are neither clock nor reset nets: {' '.join(unknown)}")

    # Both layouts
    layouts = []
    for path in (args.before, args.after):
        statements, special = read_nets(path, set(checked))
        parsed = {}
        for name, text in statements.items():
            try:
                parsed[name] = parse_net(name, text)
            except (ValueError, IndexError) as error:
                fail(f"{path}: net {name} not understood: {error}")
        layouts.append((parsed, special))
    (before, before_special), (after, after_special) = layouts

    # Netlist against the new DEF
    for net in sorted(checked):
        if net in after and after[net][0] != verilog_connections(design, net):
            fail(f"net {net} connects other pins in {args.after} than in {args.netlist}")

    differing = []
    for net in sorted(checked):
        if net in before_special or net in after_special:
            note = "special net"
        elif net not in before:
            note = f"not in {args.before}"
        elif net not in after:
            note = f"not in {args.after}"
        else:
            note = describe(before[net], after[net])
        if note:
            differing.append((net, note))

    failed = 0
    for net, note in differing:
        allowed = net in args.allow
        failed += not allowed
        print(f"{'ALLOWED' if allowed else 'DIFFERS'} {checked[net]} {net}: {note}")
    for kind, nets in (("clock", clocks), ("reset", resets)):
        changed = sum(1 for net, _ in differing if net in nets)
        print(f"{kind} nets: {len(nets)} compared, {len(nets) - changed} identical, {changed} differ")
    if failed:
        print(f"CLOCK NET CHECK FAIL: {failed} clock or reset nets differ")
        sys.exit(1)
    print(f"CLOCK NET CHECK PASS: {len(checked)} nets, {len(differing)} allowed differences")


if __name__ == "__main__":
    main()
