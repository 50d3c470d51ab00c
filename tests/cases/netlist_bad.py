#!/usr/bin/env python3
import re
import sys


def instance_span(text, name):
    """Start and end of the instance statement with the given name."""
    match = re.search(r"\n[ \t]*\S+\s+" + re.escape("\\" + name + " ") + r"\s*\(", text)
    start = match.start() + 1
    end = text.index(");", start) + 2
    return start, end


def gate_reset(text):
    # The smp gate synchronizer is rewired to the domain reset, the output of the cell that the
    # reset synchronizer's last stage feeds.
    blocks = re.findall(r"\n\s*sky130_fd_sc_hd__(?:mux|buf|and|or|nand|nor|inv|o2|a2)\w*\s+\S+\s*\(([^;]*?)\);", text)
    block = next(found for found in blocks if "\\u_smp_reset_sync.stages_q[2] " in found)
    domain_reset = re.search(r"\.(?:X|Y)\(\s*(\\\S+ |[\w\[\]]+)\s*\)", block).group(1)
    changed = 0
    for stage in ("stage1_q", "stage2_q"):
        name = re.search(r"\\(u_smp_gate_sync\." + stage + r"\$\S*) ", text).group(1)
        start, end = instance_span(text, name)
        block = re.sub(r"\.RESET_B\([^)]*\)", f".RESET_B({domain_reset})", text[start:end])
        changed += block != text[start:end]
        text = text[:start] + block + text[end:]
    print(f"gate-reset: {changed} synchronizer stages now reset by {domain_reset}")
    return text


def adc_delay(text):
    # Three register stages between afe_adc_word and the logic it feeds
    declarations = []
    cells = []
    for bit in range(12):
        port = f"afe_adc_word[{bit}]"
        late = f"late_adc_word_{bit}"
        text = re.sub(r"\(\s*" + re.escape(port) + r"\s*\)", f"({late})", text)
        declarations.append(f"  wire {late}_1, {late}_2, {late};\n")
        chain = [port, f"{late}_1", f"{late}_2", late]
        for stage in range(3):
            cells.append(f"  sky130_fd_sc_hd__dfxtp_1 {late}_stage{stage} (.CLK(clk_smp), .D({chain[stage]}), "
                         f".Q({chain[stage + 1]}));\n")
    position = text.rindex("endmodule")
    print("adc-delay: 3 register stages added on each of 12 bits")
    return text[:position] + "".join(declarations + cells) + text[position:]


def scan_cut(text, chains_path):
    # The scan input of one flip-flop in the middle of chain 3 is tied low
    for line in open(chains_path):
        fields = line.split()
        if fields and fields[0] == "3":
            names = [name.replace("\\[", "[").replace("\\]", "]") for name in fields[2:]]
            break
    victim = names[len(names) // 2]
    start, end = instance_span(text, victim)
    block = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
    if block == text[start:end]:
        raise SystemExit(f"scan-cut: {victim} has no SCD pin")
    print(f"scan-cut: SCD of {victim} tied low")
    return text[:start] + block + text[end:]


def metal_rev_fold(text, pins):
    # Every load of each revision tie's net reads the constant instead, as if synthesis had folded the
    # field, and the tie drives nothing.
    folded = 0
    for bit in range(8):
        pin = pins.get(bit, "LO")
        start, end = instance_span(text, f"u_regs.u_metal_rev.u_tie_{bit}")
        match = re.search(r"\." + pin + r"\(\s*(\\\S+ |[\w\[\]]+)\s*\)", text[start:end])
        if not match:
            raise SystemExit(f"metal-rev-fold: tie {bit} has no {pin} connection")
        net = match.group(1).strip()
        constant = "1'b1" if pin == "HI" else "1'b0"
        pattern = re.compile(r"(\.\w+\(\s*)" + re.escape(net) + r"(\s*\))")
        head, head_count = pattern.subn(r"\g<1>" + constant + r"\g<2>", text[:start])
        tail, tail_count = pattern.subn(r"\g<1>" + constant + r"\g<2>", text[end:])
        if head_count + tail_count == 0:
            raise SystemExit(f"metal-rev-fold: the {pin} net of tie {bit} has no load")
        text = head + text[start:end] + tail
        folded += head_count + tail_count
    print(f"metal-rev-fold: {folded} loads of the 8 revision nets tied to constants")
    return text


def metal_rev_swap(text, bit):
    # The tie's LO and HI pins trade nets, which puts the bit on the other pin
    start, end = instance_span(text, f"u_regs.u_metal_rev.u_tie_{bit}")
    block = re.sub(r"\.(LO|HI)\(", lambda found: ".HI(" if found.group(1) == "LO" else ".LO(", text[start:end])
    if block == text[start:end]:
        raise SystemExit(f"metal-rev-swap: tie {bit} has no LO or HI connection")
    print(f"metal-rev-swap: bit {bit} moved to the other pin of u_regs.u_metal_rev.u_tie_{bit}")
    return text[:start] + block + text[end:]


def gate_copy_enable(text):
    # The first copy of a bank gate takes its enable from the gate of another bank in the same domain
    gates = re.findall(r"\n\s*sky130_fd_sc_hd__sdlclkp_\w+\s+\\(\S+) \s*\(([^;]*?)\);", text)
    enables = {name: re.search(r"\.GATE\(\s*(\\\S+ |[\w\[\]]+)\s*\)", pins).group(1).strip() for name, pins in gates}
    copies = [name for name in enables if re.search(r"_copy\d+$", name)]
    if not copies:
        raise SystemExit("gate-copy-enable: the netlist has no clock gate copy")
    copied = {re.sub(r"_copy\d+$", "", name) for name in copies}
    copy = copies[0]
    original = re.sub(r"_copy\d+$", "", copy)
    other = next(name for name in sorted(copied) if name.split(".")[0] == original.split(".")[0]
                 and enables[name] != enables[original])
    start, end = instance_span(text, copy)
    block = re.sub(r"\.GATE\([^)]*\)", lambda found: f".GATE({enables[other]} )", text[start:end])
    print(f"gate-copy-enable: {copy} takes the enable of {other}")
    return text[:start] + block + text[end:]


def tie_pins(text):
    """Bits that are not on LO, from a list such as 0=HI."""
    pins = {}
    for item in filter(None, text.split(",")):
        bit, _, pin = item.partition("=")
        pins[int(bit)] = pin
    return pins


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    if fault == "gate-reset":
        text = gate_reset(text)
    elif fault == "adc-delay":
        text = adc_delay(text)
    elif fault == "metal-rev-fold":
        text = metal_rev_fold(text, tie_pins(sys.argv[4] if len(sys.argv) > 4 else ""))
    elif fault == "metal-rev-swap":
        text = metal_rev_swap(text, int(sys.argv[4]) if len(sys.argv) > 4 else 0)
    elif fault == "gate-copy-enable":
        text = gate_copy_enable(text)
    elif fault == "scan-cut":
        text = scan_cut(text, sys.argv[4])
    else:
        raise SystemExit(f"unknown fault {fault}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
