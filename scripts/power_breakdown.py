#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

MAC_REGISTERS = {"product_q", "group_q", "total_q", "tap_select_q", "history_select_q"}
FILL_CELLS = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")
CLOCK_PASS = re.compile(r"__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv\w*|bufinv)_\d+$")
CLOCK_MUX = re.compile(r"__mux2i?_")
ROOT_GATE = re.compile(r"root_gate\.")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
SEQUENTIAL = ("ff", "latch", "gate", "macro")
CONTROL = "control"
MAC = "u_smp.u_fir MAC array"
UNITS = [MAC, "u_smp.u_fir other", "u_smp.u_tap_bank", "u_smp.u_replica", "u_smp other", "u_fifo", "u_bb.u_tone",
         "u_bb other", CONTROL, "SRAM macros", "clock tree", "spares", "repair buffers, unassigned",
         "synthesis cells, unassigned", "fill, tap and diodes"]
CONTINUE, STOP = object(), object()


class Failure(Exception):
    pass


# INPUTS
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]!r}") from None
            if len(rows) != number - 1:
                raise Failure(f"{path}:{number}: {fields[0]} has a second row")
    return rows


def read_clock_activity(path):
    """Toggles per second of every clock pin that the activity sets."""
    toggles = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.rstrip("\n"))
        try:
            rate, _ = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]!r}") from None
        instance, _, pin = re.sub(r"\\(.)", r"\1", match.group(1)).rpartition(".")
        if pin in ("CLK", "GATE_N", "clk0"):
            toggles[instance] = rate
    return toggles


# CLOCK TRACE
def trace_clocks(design, ports):
    """Domain and bank gating of every cell that a clock port reaches through the tree."""
    reached = {}
    for port in ports:
        domain = port.removeprefix("clk_")
        pending = [(port, False)]
        while pending:
            net, gated = pending.pop()
            for instance, pin in design.sinks(net):
                if instance in reached:
                    continue
                cell, kind = design.instances[instance][0], design.kind(instance)
                if kind in ("ff", "latch", "macro") and pin in netlist.CLOCK_PINS | {"clk0", "clk1"}:
                    reached[instance] = (domain, gated)
                    continue
                if kind == "gate" and pin == "CLK":
                    onward = gated or not ROOT_GATE.search(instance + ".")
                elif CLOCK_PASS.search(cell) and pin == "A":
                    onward = gated
                # Only the functional input of a clock mux is followed, so that the scan feeds stay with clk_scan.
                elif CLOCK_MUX.search(cell) and pin == "A0":
                    onward = gated
                else:
                    continue
                reached[instance] = (domain, gated)
                pending.extend((net, onward) for net in design.outputs_of(instance))
    return reached


# UNITS
def rtl_unit(name):
    if name.startswith("u_smp.u_fir."):
        register = re.split(r"[\[$.]", name[len("u_smp.u_fir."):])[0]
        return MAC if register in MAC_REGISTERS else "u_smp.u_fir other"
    for unit in ("u_smp.u_tap_bank", "u_smp.u_replica", "u_fifo", "u_bb.u_tone"):
        if name.startswith(unit + "."):
            return unit
    for unit in ("u_smp", "u_bb"):
        if name.startswith(unit + "."):
            return unit + " other"
    if "." in name or name.startswith("scan_lockup"):
        return CONTROL
    return None


def first_units(cells, neighbours, terminal):
    """Units of the named registers met first from each cell, with the number of pins met on each."""
    found = {}
    opened = set()
    for start in cells:
        stack = [start]
        while stack:
            cell = stack[-1]
            if cell in found:
                stack.pop()
                continue
            if cell not in opened:
                opened.add(cell)
                onward = [other for other, pin in neighbours(cell)
                          if other not in found and other not in opened and terminal(other, pin) is CONTINUE]
                if onward:
                    stack.extend(onward)
                    continue
            best = None
            for other, pin in neighbours(cell):
                unit = terminal(other, pin)
                if unit is STOP or (unit is CONTINUE and found.get(other) is None):
                    continue
                depth, units = (found[other][0] + 1, found[other][1]) if unit is CONTINUE else (1, Counter([unit]))
                if best is None or depth < best[0]:
                    best = (depth, Counter(units))
                elif depth == best[0]:
                    best[1].update(units)
            found[cell] = best
            stack.pop()
    return {cell: max(sorted(result[1]), key=result[1].get) for cell, result in found.items() if result}


def assign_units(design, plain, stops):
    def traversable(other):
        return other in plain and other not in stops

    def terminal(other, pin, backward):
        if traversable(other):
            return CONTINUE
        unit = rtl_unit(other)
        # Scan pins are not followed forward, so that the scan enable tree stays unassigned and does not land
        # in whichever unit its buffers happen to reach.
        ignored = set() if backward else netlist.SCAN_PINS | netlist.CLOCK_PINS
        if unit and design.kind(other) in SEQUENTIAL and pin not in ignored:
            return unit
        return STOP

    def fanout(cell):
        return [sink for net in design.outputs_of(cell) for sink in design.sinks(net)]

    def fanin(cell):
        drivers = (design.driver_of(net) for net in design.inputs_of(cell).values())
        return [driver for driver in drivers if driver and driver[0] != "<port>"]

    cells = sorted(plain - stops)
    forward = first_units(cells, fanout, lambda other, pin: terminal(other, pin, False))
    backward = first_units([cell for cell in cells if cell not in forward], fanin,
                           lambda other, pin: terminal(other, pin, True))
    return forward, backward


# GROUPS
def new_group():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "flops": 0, "toggles": [],
            "repair": 0.0}


def add(groups, name, row, toggles=None, flop=False, repair=False):
    group = groups.setdefault(name, new_group())
    group["cells"] += 1
    for key, value in zip(("internal", "switching", "leakage", "total"), row[1:]):
        group[key] += value * 1e3
    group["flops"] += flop
    group["repair"] += row[4] * 1e3 if repair else 0.0
    if toggles is not None:
        group["toggles"].append(toggles)


def register_rate(name, gated):
    if gated:
        return "gated"
    if "$_DFFE_" in name:
        return "enable"
    if "$_DFF_" in name:
        return "every cycle"
    return "other"


# OUTPUT
def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return "\n".join(lines + [rule, ""])


def power_columns(group, table_total):
    return [f"{group['cells']:,}", f"{group['internal']:.3f}", f"{group['switching']:.3f}",
            f"{group['leakage']:.4f}", f"{group['total']:.3f}", f"{100 * group['total'] / table_total:.1f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    for path in [arguments.table, arguments.report, arguments.netlist, arguments.activity] + arguments.lib:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    table = read_table(arguments.table)
    try:
        figures = json.load(open(arguments.report))["figures"]
    except (ValueError, KeyError):
        raise Failure(f"{arguments.report} holds no sign-off figures") from None
    absent = [key for key in FIGURES if key not in figures]
    if absent:
        raise Failure(f"{arguments.report} lacks {', '.join(absent)}")
    toggles = read_clock_activity(arguments.activity)
    design = netlist.Netlist(arguments.netlist, arguments.lib)
    missing = [name for name in design.instances if name not in table]
    if missing:
        raise Failure(f"{len(missing)} cells of the netlist have no row in the table, such as {missing[0]}")

    # Clocks of the ports that sign-off gives a period
    ports = sorted(key[len("period_"):-len("_ns")] for key in figures if re.match(r"period_clk_\w+_ns$", key))
    clocked = trace_clocks(design, ports)

    # Cells without a unit of their own
    spares = {name for name in table if name.startswith("spare_")}
    fill = {name for name, row in table.items() if FILL_CELLS.search(row[0]) and name not in spares}
    plain = {name for name in table if rtl_unit(name) is None and name in design.instances} - spares - fill
    forward, backward = assign_units(design, plain, set(clocked))
    macros = [name for name in design.instances if design.kind(name) == "macro"]
    wrappers = tuple(name.rsplit(".", 1)[0] + "." for name in macros)
    macro_drivers = {driver[0] for name in macros for net in design.inputs_of(name).values()
                     if (driver := design.driver_of(net)) and driver[0] != "<port>"}

    units, classes, assigned = {}, {}, Counter()
    for name, row in table.items():
        if name not in design.instances:
            continue
        kind = design.kind(name)
        repair = name in plain and not SYNTHESIS_NAME.match(name)
        clock_toggles = toggles.get(name) if kind in ("ff", "latch", "gate") else None

        # Unit
        way = "forward" if name in forward else "backward" if name in backward else "unassigned"
        unit = rtl_unit(name) or forward.get(name) or backward.get(name)
        if name in spares:
            unit = "spares"
        elif name in fill:
            unit = "fill, tap and diodes"
        elif kind == "macro":
            unit = "SRAM macros"
        elif name in clocked and kind not in ("ff", "latch"):
            unit = "clock tree"
        elif name in plain:
            origin = "repair buffers" if repair else "synthesis cells"
            assigned[(origin, way)] += 1
            assigned[(origin, way, "mW")] += row[4] * 1e3
            unit = unit or f"{origin}, unassigned"
        add(units, unit, row, repair=repair and unit in UNITS[:UNITS.index(CONTROL) + 1])

        # Class
        domain, gated = clocked.get(name, ("none", False))
        flop = kind in ("ff", "latch")
        if name in spares:
            group = {"ff": "spare flops", "gate": "spare clock gates"}.get(kind, "spare gates")
        elif name in fill:
            group = "fill, tap and diodes"
        elif kind == "macro":
            group = "SRAM macros"
        elif name in clocked and kind == "gate":
            group = "root clock gates" if ROOT_GATE.search(name + ".") else "bank clock gates"
        elif name in clocked and not flop:
            group = f"{domain} clock buffers and inverters"
        elif kind == "latch":
            group = f"{domain} latches"
        elif kind == "ff":
            owner = "MAC array" if unit == MAC else domain
            group = f"{owner} registers, {register_rate(name, gated)}"
        elif name.startswith(wrappers) or name in macro_drivers:
            group = "SRAM interface logic"
        elif unit == MAC:
            group = "MAC array logic"
        else:
            group = "other combinational logic"
        add(classes, group, row, clock_toggles, flop)

    # Reconciliation
    table_total = sum(row[4] for row in table.values()) * 1e3
    for view, groups in (("unit", units), ("class", classes)):
        summed = sum(group["total"] for group in groups.values())
        if abs(summed - table_total) > 1e-3 * abs(table_total):
            raise Failure(f"the {view} groups add up to {summed:.3f} mW against the table's {table_total:.3f} mW")
    macro_count = len(macros)
    adder = figures["power_mw"] - table_total

    # Document
    title = f"Power breakdown of release {arguments.release}"
    text = [arguments.note, ""] if arguments.note else []
    text += [title, "=" * len(title), ""]
    text.append(f"Sign-off's per-instance table has {len(table):,} cells and sums to {table_total:.3f} mW. Its "
                f"power_mw of {figures['power_mw']:.3f} mW is {adder:.3f} mW higher, which is "
                f"{adder / macro_count:.3f} mW for each of the {macro_count} SRAM macros and held by no row "
                f"of the table. Every row falls in exactly one unit and one class below, and the shares are "
                f"of the table's total.\n")

    text += ["By unit", "-------", ""]
    text.append("Cells without a hierarchical name take the unit of the named registers that their output "
                "reaches first through combinational cells, or else of the named registers that drive them. "
                "The repair column is the part of the total that repair buffers assigned in this way draw. "
                "The control unit holds u_regs, u_mains, u_seq, both mailboxes, the top-level synchronizers "
                "and the scan lockup latches, and the clock tree holds every buffer, inverter, multiplexer "
                "and clock gate on a clock net.\n")
    header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)",
              "Repair (mW)"]
    rows = [[unit] + power_columns(units[unit], table_total) + [f"{units[unit]['repair']:.3f}"]
            for unit in UNITS if unit in units]
    text.append(simple_table(header, rows))
    rows = []
    for kind in ("synthesis cells", "repair buffers"):
        rows.append([kind] + [f"{assigned[(kind, way)]:,} ({assigned[(kind, way, 'mW')]:.3f} mW)"
                              for way in ("forward", "backward", "unassigned")])
    text.append(simple_table(["Cells", "Forward", "Backward", "Unassigned"], rows))

    text += ["By class", "--------", ""]
    text.append("The domain of a register is the clock port that its clock pin traces back to. A register is "
                "gated when a bank clock gate stands between it and the port (root gates do not count). "
                "Otherwise it loads on an enable through a hold multiplexer when its synthesis name is a "
                "$_DFFE_ cell, and every cycle when it is a $_DFF_ cell. The toggle column is the mean of "
                "the activity's clock pin rate over the group, in millions of toggles per second (two for "
                "each clock cycle).\n")
    header = ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)",
              "Flops", "uW per flop", "Clock pin (M/s)"]
    rows = []
    for name in sorted(classes, key=class_order):
        group = classes[name]
        flops = [f"{group['flops']:,}", f"{1e3 * group['total'] / group['flops']:.2f}"] if group["flops"] else ["", ""]
        rate = f"{sum(group['toggles']) / len(group['toggles']) / 1e6:.1f}" if group["toggles"] else ""
        rows.append([name] + power_columns(group, table_total) + flops + [rate])
    text.append(simple_table(header, rows))

    text += ["Reconciliation", "--------------", ""]
    text.append("Sign-off's figures stand beside the sums of the groups above that come closest to them.\n")
    parts = {key: sum(group[key] for group in units.values()) for key in ("internal", "switching", "leakage")}
    rows = [["sum of the unit groups", f"{sum(group['total'] for group in units.values()):.3f}", ""],
            ["sum of the class groups", f"{sum(group['total'] for group in classes.values()):.3f}", ""],
            ["table total", f"{table_total:.3f}", f"{figures['power_mw']:.3f} (power_mw)"]]
    rows += [[key, f"{value:.3f}", f"{figures[key + '_power_mw']:.3f} ({key}_power_mw)"]
             for key, value in parts.items()]
    rows.append([f"macro, the table and {macro_count} x {adder / macro_count:.3f} mW",
                 f"{classes['SRAM macros']['total']:.3f} + {adder:.3f}",
                 f"{figures['macro_power_mw']:.3f} (macro_power_mw)"])
    sequential = sum(group["total"] for group in classes.values() if group["flops"])
    clock = units["clock tree"]["total"]
    combinational = table_total - clock - sequential - classes["SRAM macros"]["total"]
    for key, meaning, value in (("clock", "the clock tree", clock), ("sequential", "all flops and latches", sequential),
                                ("combinational", "the rest of the table", combinational)):
        rows.append([f"{key}, {meaning}", f"{value:.3f}", f"{figures[key + '_power_mw']:.3f} ({key}_power_mw)"])
    text.append(simple_table(["Figure", "Breakdown (mW)", "Sign-off (mW)"], rows))

    document = "\n".join(text)
    with open(arguments.output, "w") as handle:
        handle.write(document)
    print(document)
    print(f"POWER BREAKDOWN PASS {len(units)} units and {len(classes)} classes add up to {table_total:.3f} mW")


def class_order(name):
    order = ["smp clock", "bb clock", "aon clock", "scan clock", "root clock", "bank clock", "smp ", "bb ", "aon ",
             "scan ", "none ", "MAC array reg", "MAC array logic", "SRAM interface", "other comb", "spare flops",
             "spare clock", "spare gates", "SRAM macros", "fill"]
    rates = ["every cycle", "enable", "gated", "other"]
    position = next((index for index, prefix in enumerate(order) if name.startswith(prefix)), len(order))
    return position, next((index for index, rate in enumerate(rates) if name.endswith(rate)), 0), name


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL {failure}")
        sys.exit(1)
