"""Check that the nets whose connections or wiring differ between two DEF files are exactly those listed."""
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"CHANGED NETS FAIL: no NETS section in {path}")
    result = {}
    for block in re.findall(r"^\s*- .*?;\s*$", match.group(2), flags=re.S | re.M):
        result[block.split()[1].replace("\\", "")] = " ".join(block.split())
    if len(result) != int(match.group(1)):
        sys.exit(f"CHANGED NETS FAIL: read {len(result)} of {match.group(1)} nets in {path}")
    return result


before_path, after_path, list_path = sys.argv[1:4]
before = nets(before_path)
after = nets(after_path)
listed = {line.strip().replace("\\", "") for line in open(list_path) if line.strip()}
if not listed:
    sys.exit(f"CHANGED NETS FAIL: {list_path} lists no net")
differing = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
unlisted = sorted(differing - listed)
unchanged = sorted(listed - differing)
for name in unlisted:
    print(f"CHANGED NETS FAIL: {name} differs but is not listed")
for name in unchanged:
    print(f"CHANGED NETS FAIL: {name} is listed but does not differ")
print(f"CHANGED NETS {len(differing)} nets differ, {len(listed)} listed, {len(before)} before and {len(after)} after")
sys.exit(1 if unlisted or unchanged else 0)
