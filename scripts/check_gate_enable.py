#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402


def clock_source(design, net):
    """The cell or port that drives a clock net, with buffers passed."""
    return design.through_buffers(net)


def reset_cone(design, net):
    """Ports and registers that reach a net through combinational cells."""
    ports = set()
    registers = set()
    pending = [net]
    seen = set()
    while pending:
        current = design.source(pending.pop())
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            continue
        if driver[0] == "<port>":
            ports.add(driver[1])
        elif design.kind(driver[0]) in ("ff", "latch", "macro", "gate"):
            registers.add(driver[0])
        else:
            pending.extend(design.inputs_of(driver[0]).values())
    return ports, registers


def power_on_only(design, register, allowed_ports, root):
    """True when the register's reset comes from allowed ports through reset synchronizer stages
    on the same root clock, whose own resets come from the ports alone."""
    problems = []
    pins = design.inputs_of(register)
    reset_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in pins), None)
    if reset_pin is None:
        return [f"{register} has no asynchronous reset"]
    ports, registers = reset_cone(design, pins[reset_pin])
    if not ports & {"rst_n"}:
        problems.append(f"{register} reset does not come from rst_n")
    if ports - allowed_ports:
        problems.append(f"{register} reset depends on inputs {sorted(ports - allowed_ports)}")
    for stage in sorted(registers):
        stage_pins = design.inputs_of(stage)
        stage_reset = next((pin for pin in ("RESET_B", "SET_B") if pin in stage_pins), None)
        if stage_reset is None:
            problems.append(f"{register} reset passes {stage}, which has no asynchronous reset")
            continue
        stage_ports, stage_registers = reset_cone(design, stage_pins[stage_reset])
        if stage_registers or stage_ports - allowed_ports:
            problems.append(f"{register} reset comes from {stage}, whose own reset depends on "
                            f"{sorted(stage_registers)[:3] + sorted(stage_ports - allowed_ports)} (not power-on only)")
        if clock_source(design, stage_pins["CLK"]) != root:
            problems.append(f"{register} reset comes from {stage}, which is not on the ungated root clock")
    return problems


def check_gate(design, gate):
    problems = []
    pins = design.inputs_of(gate)
    root = clock_source(design, pins["CLK"])
    if root is None or root[0] == "<port>" or design.kind(root[0]) == "gate":
        problems.append(f"{gate} CLK is not driven by a root clock mux ({root})")

    # SECOND STAGE
    second = design.through_buffers(pins["GATE"])
    if second is None or second[0] == "<port>" or design.kind(second[0]) != "ff":
        return problems + [f"{gate} GATE is not driven by a flip-flop ({second})"]
    second = second[0]
    second_pins = design.inputs_of(second)
    if clock_source(design, second_pins["CLK"]) != root:
        problems.append(f"{second} is not clocked by the ungated root of {gate}")

    # FIRST STAGE
    first = design.through_buffers(second_pins["D"])
    if first is None or first[0] == "<port>" or design.kind(first[0]) != "ff":
        return problems + [f"{second} D is not driven by a flip-flop ({first})"]
    first = first[0]
    first_pins = design.inputs_of(first)
    if clock_source(design, first_pins["CLK"]) != root:
        problems.append(f"{first} is not clocked by the ungated root of {gate}")
    first_loads = [(instance, pin) for net in design.outputs_of(first) for instance, pin in design.sinks(net)
                   if pin not in netlist.SCAN_PINS and not design.is_buffer(instance)]
    if first_loads != [(second, "D")]:
        problems.append(f"{first} feeds more than the second stage: {first_loads[:4]}")
    source = design.through_buffers(first_pins["D"])
    if source is not None and source[0] != "<port>" and clock_source(design, design.inputs_of(source[0]).get("CLK", "")) == root:
        problems.append(f"{first} D comes from {source[0]} on the same root clock, so it is no synchronizer")

    # POWER-ON RESET
    for stage in (first, second):
        problems += power_on_only(design, stage, {"rst_n", "test_mode"}, root)

    print(f"{gate}: GATE <- {second} <- {first} <- {source[0] if source else None}, root {root[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--gate", action="append", required=True, help="root gate instance, * as wildcard")
    arguments = parser.parse_args()

    design = netlist.Netlist(arguments.netlist, arguments.lib)
    failures = 0
    for pattern in arguments.gate:
        gates = [name for name in design.find(pattern) if design.kind(name) == "gate"]
        if len(gates) != 1:
            print(f"FAIL {pattern}: {len(gates)} clock gates match")
            failures += 1
            continue
        for problem in check_gate(design, gates[0]):
            print(f"FAIL {problem}")
            failures += 1
    if failures:
        print(f"GATE ENABLE FAIL: {failures} problems")
        return 1
    print("GATE ENABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
