#!/usr/bin/env python3
"""Verdicts and wall times of a make signoff run, from the status files that its targets leave."""
import argparse
import os
import sys
import time


def read_status(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    fields = open(path).read().split()
    if len(fields) != 4:
        raise SystemExit(f"SIGNOFF SUMMARY FAIL: cannot parse {path}")
    return int(fields[0]), int(fields[1]), int(fields[2]), fields[3]


def verdict(log):
    if not os.path.exists(log):
        return None
    lines = [line.strip() for line in open(log, errors="replace") if line.startswith("SIGNOFF ")]
    return lines[-1] if lines else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--runs", nargs="*", default=[])
    parser.add_argument("--checks", nargs="*", default=[])
    args = parser.parse_args()

    start_path = os.path.join(args.folder, "start")
    if not os.path.exists(start_path):
        raise SystemExit(f"SIGNOFF SUMMARY FAIL: {start_path} is missing")
    start = int(open(start_path).read().split()[0])
    failed = 0
    last = start

    for kind, names in (("run", args.runs), ("checks", args.checks)):
        for name in names:
            status = read_status(args.folder, f"{kind}-{name}")
            if status is None:
                print(f"{kind:7s} {name:20s} FAIL  no status: it did not finish")
                failed += 1
                continue
            code, begin, end, log = status
            last = max(last, end)
            span = f"{(begin - start) / 60:6.1f} to {(end - start) / 60:6.1f} min"
            if kind == "run":
                text = verdict(log)
                if text is None:
                    print(f"{kind:7s} {name:20s} FAIL  {span}  no verdict in {log}, exit {code}")
                    failed += 1
                    continue
                result = "ok" if code == 0 else "FAIL"
                print(f"{kind:7s} {name:20s} {result:4s}  {span}  exit {code}  {text}")
            else:
                result = "ok" if code == 0 else "FAIL"
                print(f"{kind:7s} {name:20s} {result:4s}  {span}  exit {code}  {log}")
            if code != 0:
                failed += 1

    print(f"wall time {(last - start) / 60:.1f} min from the first sign-off run, ended "
          f"{time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(last))} UTC")
    if failed:
        print(f"SIGNOFF SUMMARY FAIL: {failed} of {len(args.runs) + len(args.checks)} failed or did not finish")
        return 1
    print(f"SIGNOFF SUMMARY PASS: {len(args.runs)} sign-off runs and {len(args.checks)} check groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
