"""Write the start DEF with the changed nets' connections and wiring taken from the rewiring session."""
import hashlib
import re
import sys


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        parts[name] = match
    return text, parts


def entries(body):
    result = {}
    order = []
    for block in re.findall(r"^\s*- .*?;\s*$", body, flags=re.S | re.M):
        name = block.split()[1]
        result[name] = block
        order.append(name)
    return result, order


start_path, wiring_path, changed_path, out_path = sys.argv[1:5]
changed = [line.strip() for line in open(changed_path) if line.strip()]
if not changed:
    sys.exit(f"{changed_path}: no changed nets")

start_text, start = sections(start_path)
wiring_text, wiring = sections(wiring_path)

# The rewiring session moves no cell and no pin.
for name in ("COMPONENTS", "PINS"):
    if hashlib.sha256(start[name].group(0).encode()).digest() != hashlib.sha256(wiring[name].group(0).encode()).digest():
        sys.exit(f"{name} differ between {start_path} and {wiring_path}")

start_nets, start_order = entries(start["NETS"].group(2))
wiring_nets, _ = entries(wiring["NETS"].group(2))
if len(start_nets) != int(start["NETS"].group(1)):
    sys.exit(f"{start_path}: read {len(start_nets)} nets of {start['NETS'].group(1)}")

# DEF names escape brackets, the session's list does not.
def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)

replaced = 0
added = []
for name in changed:
    key = def_name(name)
    if key not in wiring_nets:
        sys.exit(f"{wiring_path}: no net {key}")
    if key in start_nets:
        replaced += 1
    else:
        added.append(key)
    start_nets[key] = wiring_nets[key]

order = start_order + added
body = "".join(start_nets[name] + "\n" for name in order)
section = f"NETS {len(order)} ;\n{body}END NETS\n"
text = start_text[:start["NETS"].start()] + section + start_text[start["NETS"].end():]
open(out_path, "w").write(text)
print(f"spliced {replaced} changed nets and {len(added)} new nets into {len(order)} nets")
