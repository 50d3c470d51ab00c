#!/usr/bin/env python3
import re
import sys

PIN_LINE = re.compile(r"^(\s+)(\d+\.\d{4})(\s+\d+\.\d{4} [v^] \S+/(X|Y|Q|COUT|SUM) .*)$")


def main():
    fault, source, target = sys.argv[1:4]
    lines = open(source).read().split("\n")
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if len(starts) < 3:
        raise SystemExit(f"{source} holds {len(starts)} paths, too few to damage")
    second, third = starts[1], starts[2]
    if fault == "delay":
        # One cell delay of the second path grows by 0.1 ns while its running time stays.
        number = next(number for number in range(second, third) if PIN_LINE.match(lines[number]))
        indent, delay, rest, _ = PIN_LINE.match(lines[number]).groups()
        lines[number] = f"{indent}{float(delay) + 0.1:.4f}{rest}"
    elif fault == "unit":
        number = next(number for number in range(third, len(lines)) if lines[number].startswith("Endpoint: "))
        lines[number] = re.sub(r"^Endpoint: \S+", "Endpoint: u_unknown.total_q[0]$_DFF_P_", lines[number])
    elif fault == "cut":
        number = next(number for number in range(second, third) if PIN_LINE.match(lines[number]))
        lines[number] = lines[number][:len(lines[number]) // 2]
    else:
        raise SystemExit(f"unknown fault {fault}")
    open(target, "w").write("\n".join(lines))
    print(f"{fault}: line {number + 1} of {source} changed in {target}")


if __name__ == "__main__":
    main()
