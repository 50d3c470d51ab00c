import argparse
import json
import re
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("period_ns", type=float)
parser.add_argument("output_dir")
parser.add_argument("--clock", default="clk_smp")
arguments = parser.parse_args()

config_path = Path(arguments.config)
output_dir = Path(arguments.output_dir)
text = config_path.read_text()
design_path = Path(tomllib.loads(text)["design"])

design = json.loads(design_path.read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
if len(clocks) != 1:
    raise SystemExit(f"BENCH PERIOD FAIL: {design_path} has {len(clocks)} clocks on port {arguments.clock}")
clocks[0]["period_ns"] = arguments.period_ns
clocks[0]["target_ns"] = arguments.period_ns

# The copy keeps every other line of the release's configuration, so that it differs in the design file
# alone. Its file name is the release's, which keeps the configuration's name and its pending rows.
output_dir.mkdir(parents=True, exist_ok=True)
design_copy = output_dir / "design.json"
design_copy.write_text(json.dumps(design, indent=2) + "\n")
config_copy, count = re.subn(r'(?m)^design = "[^"]*"$', f'design = "{design_copy}"', text)
if count != 1:
    raise SystemExit(f"BENCH PERIOD FAIL: {config_path} has {count} design lines")
(output_dir / config_path.name).write_text(config_copy)
print(f"BENCH PERIOD {arguments.clock} {arguments.period_ns:g} ns: {design_copy} from {design_path}, "
      f"{output_dir / config_path.name} from {config_path}")
