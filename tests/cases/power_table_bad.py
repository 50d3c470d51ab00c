#!/usr/bin/env python3
import sys


def main():
    fault, source, target = sys.argv[1:4]
    lines = open(source).readlines()
    half = len(lines) // 2
    if fault == "cut":
        text = "".join(lines[:half]) + lines[half][:len(lines[half]) // 2]
    elif fault == "short":
        # The copy ends on a whole row, so that every line parses and only the missing cells can show
        text = "".join(lines[:half])
    else:
        raise SystemExit(f"unknown fault {fault}")
    open(target, "w").write(text)
    print(f"{fault}: {half - 1} of {len(lines) - 1} rows kept in {target}")


if __name__ == "__main__":
    main()
