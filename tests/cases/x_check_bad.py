#!/usr/bin/env python3
import pathlib
import shutil
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

# The reset of the register port's acknowledge flop is removed
path = target / "ec_regs.sv"
lines = path.read_text().splitlines(keepends=True)
reset_line = next(number for number, line in enumerate(lines) if "if (!rst_n)" in line and "ack_q <= 1'b0;" in "".join(lines[number:number + 6]))
cut = next(number for number in range(reset_line, reset_line + 6) if lines[number].strip() == "ack_q <= 1'b0;")
del lines[cut]
path.write_text("".join(lines))
print(f"removed the reset of ack_q at {path}:{cut + 1}")
