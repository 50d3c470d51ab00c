#!/usr/bin/env python3
import json
import re
import sys

GATE = "ec_clock_gate"
REGISTERS = {"$dff", "$dffe", "$aldff", "$aldffe", "$adff", "$adffe"}


def binary(value, width=32):
    return format(value, "0%db" % width)


class Cutter:
    def __init__(self, path):
        with open(path) as handle:
            self.data = json.load(handle)
        tops = [name for name, module in self.data["modules"].items()
                if module.get("attributes", {}).get("top") in ("00000000000000000000000000000001", 1)]
        if len(tops) != 1:
            sys.exit("%s: expected one top module, found %s" % (path, tops))
        self.top = self.data["modules"][tops[0]]
        self.cells = self.top["cells"]
        self.next_bit = 1 + max(bit for net in self.top["netnames"].values()
                                for bit in net["bits"] if isinstance(bit, int))
        self.count = 0
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, port)
        self.names = {}
        for name, net in self.top["netnames"].items():
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    self.names.setdefault(bit, []).append((name, index))
        self.params = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, inputs, width=1):
        self.count += 1
        output = [self.new_bit() for _ in range(width)]
        cell = {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                "port_directions": {port: "input" for port in inputs}, "connections": dict(inputs)}
        cell["port_directions"]["Y"] = "output"
        cell["connections"]["Y"] = output
        if kind == "$mux":
            cell["parameters"]["WIDTH"] = binary(width)
        else:
            for port in inputs:
                cell["parameters"][port + "_SIGNED"] = binary(0)
                cell["parameters"][port + "_WIDTH"] = binary(len(inputs[port]))
            cell["parameters"]["Y_WIDTH"] = binary(width)
        self.cells["$cut$%d" % self.count] = cell
        return output

    def gate_of(self, bit):
        driver = self.drivers.get(bit)
        if driver and self.cells[driver[0]]["type"] == GATE and driver[1] == "clk_gated":
            return self.cells[driver[0]]
        return None

    def add_port(self, name, direction, bits):
        if name in self.top["ports"]:
            sys.exit("cut name %s is not unique" % name)
        self.top["ports"][name] = {"direction": direction, "bits": bits}

    def register_name(self, cell_name, bit):
        """Name of a register bit: its variable, taken from the driver's name, and the bit's place in it."""
        variable = re.sub(r"^\$driver\$", "", cell_name)
        variable = re.sub(r"\$\d+$", "", variable)
        array = re.sub(r"(\[\d+\])+$", "", variable)
        for wanted in (variable, array):
            for name, index in self.names.get(bit, []):
                if name == wanted:
                    return "%s[%d]" % (name, index)
        sys.exit("register cell %s: no bit of wire %s holds its output" % (cell_name, variable))

    def cut_registers(self):
        for cell_name in sorted(self.cells):
            cell = self.cells[cell_name]
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "dlatch" in cell["type"]
                                                 or "sr" in cell["type"]) and cell["type"] not in REGISTERS:
                sys.exit("register cell %s of type %s is not handled" % (cell_name, cell["type"]))
            if cell["type"] not in REGISTERS:
                continue
            params = {key: int(value, 2) if isinstance(value, str) else value
                      for key, value in cell["parameters"].items() if key != "WIDTH"}
            connections = cell["connections"]
            clock = connections["CLK"][0]
            enables = []
            if "EN" in connections:
                enable = connections["EN"]
                if not params.pop("EN_POLARITY", 1):
                    enable = self.add_cell("$not", {"A": enable})
                enables.append(enable)
            gates = []
            while self.gate_of(clock) is not None:
                gate = self.gate_of(clock)
                connections_of_gate = gate["connections"]
                enables.append(self.add_cell("$or", {"A": connections_of_gate["enable"],
                                                     "B": connections_of_gate["test_enable"]}))
                gates.append(gate)
                clock = connections_of_gate["clk"][0]
            load = enables[0] if enables else None
            for enable in enables[1:]:
                load = self.add_cell("$and", {"A": load, "B": enable})
            width = len(connections["Q"])
            next_state = connections["D"]
            if load is not None:
                next_state = self.add_cell("$mux", {"A": connections["Q"], "B": connections["D"], "S": load}, width)
            for index, bit in enumerate(connections["Q"]):
                name = self.register_name(cell_name, bit)
                self.params[name] = (params, len(gates))
                self.add_port("q:" + name, "input", [bit])
                self.add_port("n:" + name, "output", [next_state[index]])
                self.add_port("c:" + name, "output", [clock])
                if "ALOAD" in connections:
                    self.add_port("l:" + name, "output", connections["ALOAD"])
                    self.add_port("a:" + name, "output", [connections["AD"][index]])
                if "ARST" in connections:
                    self.add_port("r:" + name, "output", connections["ARST"])
            del self.cells[cell_name]

    def cut_macros(self):
        for cell_name in sorted(self.cells):
            cell = self.cells[cell_name]
            if cell["type"].startswith("$") or cell["type"] == GATE:
                continue
            for port, bits in sorted(cell["connections"].items()):
                direction = "output" if cell["port_directions"][port] == "input" else "input"
                for index, bit in enumerate(bits):
                    self.add_port("m:%s.%s[%d]" % (cell_name, port, index), direction, [bit])
            del self.cells[cell_name]

    def model_gates(self):
        for cell_name in sorted(self.cells):
            cell = self.cells[cell_name]
            if cell["type"] != GATE:
                continue
            connections = cell["connections"]
            enable = self.add_cell("$or", {"A": connections["enable"], "B": connections["test_enable"]})
            cell["type"] = "$and"
            cell["parameters"] = {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                                  "B_WIDTH": binary(1), "Y_WIDTH": binary(1)}
            cell["port_directions"] = {"A": "input", "B": "input", "Y": "output"}
            cell["connections"] = {"A": connections["clk"], "B": enable, "Y": connections["clk_gated"]}

    def write(self, path):
        for name in [name for name in self.data["modules"] if self.data["modules"][name] is not self.top]:
            del self.data["modules"][name]
        with open(path, "w") as handle:
            json.dump(self.data, handle)


def main():
    # Registers behind gates load with every gate's enable or test enable. Macros and gates that
    # drive no register are cut at their pins or modelled as an AND of clock and enable.
    reference_in, revised_in, reference_out, revised_out = sys.argv[1:5]
    designs = []
    for path in (reference_in, revised_in):
        design = Cutter(path)
        design.cut_registers()
        design.cut_macros()
        design.model_gates()
        designs.append(design)
    reference, revised = designs

    # REGISTER CORRESPONDENCE
    failed = False
    for name in sorted(set(reference.params) ^ set(revised.params)):
        side = "reference" if name in reference.params else "revised design"
        print("UNPAIRED register bit %s, only in the %s" % (name, side))
        failed = True
    for name in sorted(set(reference.params) & set(revised.params)):
        if reference.params[name][0] != revised.params[name][0]:
            print("MISMATCH register bit %s: %s against %s" % (name, reference.params[name][0],
                                                                revised.params[name][0]))
            failed = True
    for depth in range(1 + max(value[1] for design in designs for value in design.params.values())):
        counts = [sum(1 for value in design.params.values() if value[1] == depth) for design in designs]
        print("register bits behind %d gates: %d in the reference, %d in the revised design" % (depth, *counts))
    if failed:
        sys.exit("registers do not pair by name")
    reference.write(reference_out)
    revised.write(revised_out)


if __name__ == "__main__":
    main()
