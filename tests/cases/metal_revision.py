#!/usr/bin/env python3
import re
import sys

TIE_CELL = "sky130_fd_sc_hd__conb_1"
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"\s*(wire|input|output|inout)\b")


def uses(text, net):
    """Connections of a net outside its declaration."""
    if net.startswith("\\"):
        token = re.compile(re.escape(net) + r"(?=\s)")
    else:
        token = re.compile(r"(?<![\w$\\.])" + re.escape(net) + r"(?![\w$\[])")
    return sum(len(token.findall(line)) for line in text.splitlines() if not DECLARATION.match(line))


def connection(pin, net):
    return f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"


def move_bit(text, bit):
    name = f"u_regs.u_metal_rev.u_tie_{bit}"
    instances = list(re.finditer(r"^[ \t]*(\S+)\s+" + re.escape("\\" + name) + r"\s+\(", text, re.MULTILINE))
    if len(instances) != 1:
        raise SystemExit(f"METAL REV FAIL: {len(instances)} instances named {name}, expected exactly one")
    cell = instances[0].group(1)
    if cell != TIE_CELL:
        raise SystemExit(f"METAL REV FAIL: {name} is a {cell}, not a {TIE_CELL}")
    start = instances[0].start()
    end = text.index(");", start) + 2
    block = text[start:end]

    # LO and HI trade nets
    connections = {}
    for found in PIN.finditer(block):
        connections.setdefault(found.group(1), []).append(found.group(2).strip())
    low = connections.get("LO", [])
    high = [net for net in connections.get("HI", []) if net]
    if len(low) != 1 or not low[0]:
        raise SystemExit(f"METAL REV FAIL: {name} has {len([net for net in low if net])} connected LO pins, "
                         "expected exactly one")
    loads = uses(text, low[0]) - 1
    if loads < 1:
        raise SystemExit(f"METAL REV FAIL: {name} LO drives {low[0]}, which has no load")

    # Synthesis gives HI a net without loads, which goes over to LO. A HI net with loads would merge
    # with the bit's net, so it stops the edit.
    if high and uses(text, high[0]) != 1:
        raise SystemExit(f"METAL REV FAIL: {name} HI already drives {high[0]}, which has loads")
    swapped = {"LO": connection("HI", low[0]), "HI": connection("LO", high[0] if high else "")}
    block = PIN.sub(lambda found: swapped.get(found.group(1), found.group(0)), block)
    print(f"metal revision: {name} drives {low[0]} from HI now, fan-out {loads}")
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: metal_revision.py NETLIST OUTPUT BIT")
    source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = move_bit(open(source).read(), bit)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
