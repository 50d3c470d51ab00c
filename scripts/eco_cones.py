import argparse
import random
import re
import sys
from collections import defaultdict

from netlist import Netlist

CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
ASYNC_PINS = {"RESET_B", "SET_B"}


VECTORS = 256
MASK = (1 << VECTORS) - 1


def read_functions(paths):
    """Output pin functions of each cell, as Python expressions over its input pins."""
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def register_name(instance):
    return instance.split("$")[0]


def layout_name(instance):
    return instance.replace("[", "\\[").replace("]", "\\]")


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {}
        for instance in netlist.instances:
            if netlist.kind(instance) in ("ff", "latch"):
                self.registers[register_name(instance)] = instance
        self.memo = {}
        self.values = {}

    def is_leaf_driver(self, instance):
        cell = self.netlist.instances[instance][0]
        return self.netlist.kind(instance) in ("ff", "latch", "macro", "gate") or "__conb_" in cell

    def leaf(self, net):
        """The leaf that drives a net, or None where a gate does."""
        driver = self.netlist.driver_of(net)
        if driver is None:
            raise SystemExit(f"ECO CONES FAIL: net {net} has no driver")
        instance, pin = driver
        if instance == "<port>":
            return ("port", pin, "")
        if not self.is_leaf_driver(instance):
            return None
        cell = self.netlist.instances[instance][0]
        if "__conb_" in cell:
            return ("tie", "1" if pin == "HI" else "0", "")
        if self.netlist.kind(instance) in ("ff", "latch"):
            return ("register", register_name(instance), pin)
        return ("instance", instance, pin)

    def support(self, net):
        """Leaves that a net reads through gates."""
        net = self.netlist.source(net)
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset([leaf])
        else:
            self.memo[net] = frozenset()
            instance = self.netlist.driver_of(net)[0]
            result = frozenset().union(*[self.support(input_net)
                                         for input_net in self.netlist.inputs_of(instance).values()])
        self.memo[net] = result
        return result

    def data_pins(self, instance):
        return {pin: net for pin, net in self.netlist.inputs_of(instance).items()
                if pin not in CLOCK_PINS}

    def evaluate(self, net, leaves, functions):
        """Bit-parallel value of a net, with the leaves' values taken from leaves."""
        net = self.netlist.source(net)
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "tie":
                return MASK if leaf[1] == "1" else 0
            return leaves[leaf]
        if net not in self.values:
            instance, pin = self.netlist.driver_of(net)
            cell = self.netlist.instances[instance][0]
            inputs = {name: self.evaluate(input_net, leaves, functions)
                      for name, input_net in self.netlist.inputs_of(instance).items()}
            self.values[net] = eval(functions[cell][pin], {}, inputs) & MASK
        return self.values[net]

    def gates(self, net, found):
        """Gates between a net and its leaves, added to found in the order that builds them."""
        net = self.netlist.source(net)
        if self.leaf(net) is not None:
            return
        instance = self.netlist.driver_of(net)[0]
        if instance in found:
            return
        found[instance] = None
        for input_net in self.netlist.inputs_of(instance).values():
            self.gates(input_net, found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    released = Cones(Netlist(arguments.released, arguments.lib))
    changed = Cones(Netlist(arguments.changed, arguments.lib))
    new = changed.netlist
    functions = read_functions(arguments.lib)
    generator = random.Random(1)
    leaf_values = defaultdict(lambda: generator.getrandbits(VECTORS))

    added = sorted(set(changed.registers) - set(released.registers))
    removed = sorted(set(released.registers) - set(changed.registers))
    if removed:
        raise SystemExit(f"ECO CONES FAIL: registers removed, which this script does not handle: {removed[:5]}")

    # REGISTERS AND PINS TO REWIRE
    # Synthesis restructures the gates of a flat design from run to run, so gates are never compared.
    # Both netlists are simulated instead, on the same random values of every leaf (register outputs,
    # ports and macro outputs), and a data pin whose value differs in either netlist is rewired. The
    # equivalence check of the finished layout against the changed RTL shows that nothing was missed.
    rewired = {}
    for name in sorted(changed.registers):
        if name in added:
            continue
        before = released.data_pins(released.registers[name])
        after = changed.data_pins(changed.registers[name])
        if set(before) != set(after):
            raise SystemExit(f"ECO CONES FAIL: {name} changed its cell pins {sorted(before)} -> {sorted(after)}")
        pins = [pin for pin in after
                if released.evaluate(before[pin], leaf_values, functions)
                != changed.evaluate(after[pin], leaf_values, functions)]
        if pins:
            rewired[name] = pins

    # CONES
    cones = {}
    for name in added:
        instance = changed.registers[name]
        for pin, net in changed.data_pins(instance).items():
            if pin not in ASYNC_PINS:
                changed.gates(net, cones)
    for name, pins in rewired.items():
        instance = changed.registers[name]
        for pin in pins:
            changed.gates(changed.data_pins(instance)[pin], cones)
    for instance in cones:
        for leaf_pin, net in new.inputs_of(instance).items():
            leaf = changed.leaf(net)
            if leaf and leaf[0] == "instance" and new.kind(leaf[1]) == "gate":
                raise SystemExit(f"ECO CONES FAIL: {instance} reads the clock gate {leaf[1]}")

    # NAMES
    # Copied gates and their nets get short names of their own, since synthesis numbers them anew.
    gate_names = {instance: f"eco_gate_{index}" for index, instance in enumerate(cones)}
    net_names = {}
    for instance in cones:
        for net in new.outputs_of(instance):
            net_names[new.source(net)] = f"eco_net_{len(net_names)}"

    def endpoint(net):
        """A copied gate's output net, or the leaf that the layout finds by name."""
        net = new.source(net)
        if net in net_names:
            return ["net", net_names[net]]
        kind, name, pin = changed.leaf(net)
        if kind == "register":
            instance = released.registers.get(name) or changed.registers[name]
            return ["pin", layout_name(instance), pin]
        if kind == "instance":
            return ["pin", layout_name(name), pin]
        if kind == "port":
            return ["port", layout_name(name)]
        return ["tie", name]

    def word(item):
        return "{" + item + "}" if re.search(r"[\s\\$\[\]{}]", item) or not item else item

    def braced(items):
        return "{" + " ".join(word(item) for item in items) + "}"

    def listed(lists):
        return "{" + " ".join(lists) + "}"

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Generated by scripts/eco_cones.py from {arguments.changed}\n")
        tcl.write("set eco_registers {\n")
        for name in added:
            instance = changed.registers[name]
            cell, pins = new.instances[instance]
            tcl.write(f"    {{{word(layout_name(instance))} {cell}}}\n")
        tcl.write("}\n")

        # Clock and reset pins of a new register join the net of the nearest register that shares its
        # clock or reset in the changed netlist, since those nets are trees in the layout.
        tcl.write("set eco_siblings {\n")
        for name in added:
            instance = changed.registers[name]
            for pin, net in new.inputs_of(instance).items():
                if pin not in CLOCK_PINS and pin not in ASYNC_PINS:
                    continue
                siblings = [layout_name(released.registers[register_name(load)])
                            for load, load_pin in new.sinks(new.source(net))
                            if load_pin == pin and register_name(load) in released.registers
                            and new.kind(load) in ("ff", "latch")]
                if not siblings:
                    raise SystemExit(f"ECO CONES FAIL: no released register shares {pin} of {name}")
                tcl.write(f"    {{{word(layout_name(instance))} {pin} {braced(siblings)}}}\n")
        tcl.write("}\n")

        tcl.write("set eco_gates {\n")
        for instance in cones:
            cell, pins = new.instances[instance]
            tcl.write(f"    {{{gate_names[instance]} {cell}}}\n")
        tcl.write("}\n")

        # Each wire: the copied net or leaf, then the gate and register pins that it drives.
        loads = defaultdict(list)
        for instance in cones:
            for pin, net in new.inputs_of(instance).items():
                loads[tuple(endpoint(net))].append([gate_names[instance], pin])
        for name in added:
            instance = changed.registers[name]
            for pin, net in changed.data_pins(instance).items():
                if pin not in ASYNC_PINS:
                    loads[tuple(endpoint(net))].append([layout_name(instance), pin])
        for name, pins in rewired.items():
            instance = released.registers[name]
            for pin in pins:
                loads[tuple(endpoint(changed.data_pins(changed.registers[name])[pin]))].append(
                    [layout_name(instance), pin])
        tcl.write("set eco_wires {\n")
        for instance in cones:
            for net in new.outputs_of(instance):
                pin = [pin for pin, pin_net in new.instances[instance][1].items() if pin_net == net][0]
                source = ("net", net_names[new.source(net)])
                tcl.write(f"    {{{braced(list(source))} {{{gate_names[instance]} {pin}}} "
                          f"{listed([braced(load) for load in loads.pop(source, [])])}}}\n")
        for source, sinks in sorted(loads.items()):
            tcl.write(f"    {{{braced(list(source))} {{}} {listed([braced(load) for load in sinks])}}}\n")
        tcl.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers added {len(added)}\n")
        report.write(f"registers rewired {len(rewired)}\n")
        report.write(f"gates copied {len(cones)}\n")
        groups = defaultdict(int)
        for name in added:
            groups["added " + re.sub(r"\[\d+\]", "[]", name)] += 1
        for name in rewired:
            groups["rewired " + re.sub(r"\[\d+\]", "[]", name) + " " + ",".join(rewired[name])] += 1
        for key in sorted(groups):
            report.write(f"  {groups[key]:4d} {key}\n")
        cells = defaultdict(int)
        for instance in cones:
            cells[new.instances[instance][0].replace("sky130_fd_sc_hd__", "")] += 1
        report.write("gates by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())) + "\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
