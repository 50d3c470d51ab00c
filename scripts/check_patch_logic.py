"""Compare release 1.2.1's cell-level patch with the RTL's slot pairing, over every count, flag and input."""
import itertools
import re
import sys

GATES = {
    "nor2": lambda pins: 1 - (pins["A"] | pins["B"]),
    "nand2": lambda pins: 1 - (pins["A"] & pins["B"]),
    "and2": lambda pins: pins["A"] & pins["B"],
    "or2": lambda pins: pins["A"] | pins["B"],
    "xor2": lambda pins: pins["A"] ^ pins["B"],
    "inv": lambda pins: 1 - pins["A"],
    "buf": lambda pins: pins["A"],
    "mux2": lambda pins: pins["A1"] if pins["S"] else pins["A0"],
}


def read_patch(path):
    text = open(path).read()
    body = re.search(r"set patch_cells \{(.*?)\n\}", text, flags=re.S)
    cuts = re.search(r"set patch_cuts \{(.*?)\n\}", text, flags=re.S)
    if not body or not cuts:
        sys.exit(f"PATCH LOGIC FAIL: no patch_cells or patch_cuts in {path}")
    cells = []
    for line in body.group(1).splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r"(\S+)\s+(\S+)\s+\{(.*)\}$", line)
        if not match or match.group(2) not in list(GATES) + ["flop"]:
            sys.exit(f"PATCH LOGIC FAIL: unparsed line '{line}'")
        tokens = match.group(3).split()
        cells.append((match.group(1), match.group(2), dict(zip(tokens[::2], tokens[1::2]))))
    return cells, dict(re.findall(r"(\S+)\s+(\S+)", cuts.group(1)))


def ordered(cells):
    done = {name for name, kind, pins in cells if kind == "flop"}
    order = []
    pending = [cell for cell in cells if cell[1] != "flop"]
    while pending:
        ready = [cell for cell in pending
                 if all(source.startswith(("net:", "tie:")) or source in done for source in cell[2].values())]
        if not ready:
            sys.exit("PATCH LOGIC FAIL: a loop or an unknown source among " + ", ".join(cell[0] for cell in pending))
        for cell in ready:
            order.append(cell)
            done.add(cell[0])
            pending.remove(cell)
    return order


def evaluate(order, state, nets):
    values = dict(state)
    for name, kind, pins in order:
        inputs = {}
        for pin, source in pins.items():
            if source == "tie:low":
                inputs[pin] = 0
            elif source.startswith("net:"):
                inputs[pin] = nets[source[4:]]
            else:
                inputs[pin] = values[source]
        values[name] = GATES[kind](inputs)
    return values


# RTL: lead_code holds L + 4 with bit 2 inverted, and S + 4 = L + 4 + (receive_symbol - issue_slot).
def reference(code, overrun, start, end, delay, slot_valid, active, not_410, last_tone):
    lead = code ^ 4
    held = lead in (0, 15)
    total = lead + delay
    if start and not held:
        lead += 1
    elif end and not held:
        lead -= 1
    return (lead ^ 4, int(total >= 8) if start else overrun, int(slot_valid and total > 4),
            int(active and total < 9), int(last_tone and (not_410 or overrun)))


def main():
    cells, cuts = read_patch(sys.argv[1])
    order = ordered(cells)
    flops = {name: pins["D"] for name, kind, pins in cells if kind == "flop"}
    cases = 0
    faults = 0
    for code, overrun in itertools.product(range(16), (0, 1)):
        for tone_0, tone_1, tone_high, tone_rest, end in itertools.product((0, 1), repeat=5):
            start = int(not (tone_0 or tone_1 or tone_high or tone_rest))
            for receive, slot in itertools.product(range(4), range(4)):
                for slot_valid, active, term, rest, last_tone in itertools.product((0, 1), repeat=5):
                    state = {f"lead_code_{bit}": (code >> bit) & 1 for bit in range(4)}
                    state["transmit_overrun"] = overrun
                    nets = {"u_bb.transmit_tone[0]": tone_0, "u_bb.transmit_tone[1]": tone_1, "_31136_": tone_high,
                            "_31137_": tone_rest, "_03499_": end, "u_bb.receive_symbol[0]": receive & 1,
                            "u_bb.receive_symbol[1]": receive >> 1, "net9850": 1 - (receive >> 1),
                            "_01239_": 1 - (slot & 1), "_01245_": slot >> 1, "_00792_": slot_valid,
                            "_00797_": active, "_31165_": term}
                    values = evaluate(order, state, nets)
                    following = {name: values[source] for name, source in flops.items()}
                    # the transmit_bad gate: (transmit_tone[0] | A2 | A3) & (tone_pending & tone_last)
                    bad = (tone_0 | values[cuts["_59183_/A2"]] | rest) & last_tone
                    seen = (sum(following[f"lead_code_{bit}"] << bit for bit in range(4)), following["transmit_overrun"],
                            values[cuts["_00792_"]], values[cuts["_00797_"]], bad)
                    expected = reference(code, overrun, start, end, (receive - slot) % 4, slot_valid, active,
                                         tone_0 | term | rest, last_tone)
                    cases += 1
                    if seen != expected:
                        faults += 1
                        if faults <= 5:
                            print(f"PATCH LOGIC FAIL: count {code} flag {overrun} start {start} end {end} receive {receive} "
                                  f"slot {slot}: patch {seen}, RTL {expected}")
    print(f"PATCH LOGIC {'FAIL' if faults else 'PASS'}: {faults} of {cases} cases differ from the RTL")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
