#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.00015
SETUP_GOAL = 0.4

UNITS = [
    (r"afe_", "AFE pins"),
    (r"bb_", "baseband pins"),
    (r"(reg|pwr)_", "register port pins"),
    (r"(scan_in|scan_out|scan_en|test_mode|rst_n|mains_zc)", "south pins"),
    (r"u_smp\.u_fir\.", "FIR"),
    (r"u_smp\.u_tap_bank\.", "tap bank"),
    (r"u_smp\.u_replica\.", "replica"),
    (r"u_smp\.u_taps\.", "SRAM T"),
    (r"u_smp\.", "smp control"),
    (r"u_fifo\.", "sample FIFO"),
    (r"u_(smp|bb)_mailbox\.", "mailboxes"),
    (r"u_regs\.", "register port"),
    (r"u_seq\.", "sequencer"),
    (r"u_mains\.", "mains timer"),
    (r"u_bb\.u_tone\.", "tone canceller"),
    (r"u_bb\.g_weights\[\d+\]\.", "SRAM W"),
    (r"u_bb\.g_tones\[\d+\]\.", "SRAM X"),
    (r"u_bb\.", "bb control"),
    (r"u_\w+_sync\.", "synchronizers"),
    (r"u_\w+_(root_gate|clock_mux)\.", "clock roots"),
    (r"spare_(smp|bb|aon)_", "spares"),
    (r"scan_lockup_", "scan lockup latches"),
    (r"ANTENNA_\d+$", "antenna diodes"),
]
UNITS = [(re.compile(pattern), unit) for pattern, unit in UNITS]

KINDS = ["MAC operand select", "multiplier", "adder tree", "accumulator", "error fan-out to the tap adders", "replica",
         "FIFO write", "SRAM paths", "AFE port paths", "clock-gate enables", "other"]
FIR_STAGES = [
    (re.compile(r"u_smp\.u_fir\.(tap_select_q|history_select_q)\["), "MAC operand select"),
    (re.compile(r"u_smp\.u_fir\.product_q\["), "multiplier"),
    (re.compile(r"u_smp\.u_fir\.(group_q|total_q)\["), "adder tree"),
    (re.compile(r"u_smp\.u_fir\.(accumulator_q|estimate_q)\["), "accumulator"),
    (re.compile(r"u_smp\.u_fir\.(sample|step)\[|u_smp\.u_tap_bank\."), "error fan-out to the tap adders"),
]
GATE = re.compile(r"\.u_cell(_copy\d+)?$")
ADDER_CELL = re.compile(r"__(fa|ha|maj3)_\d+$")
MACRO = re.compile(r"\.u_macro$")

NUMBER = r"(-?\d+\.\d{4})"
DELAY_LINE = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+(.*)$")
TIME_LINE = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
CLOCK_PIN_LINE = re.compile(rf"^\s+{NUMBER}\s+[v^] (\S+) \((\S+)\)$")
SLACK_LINE = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
ENDS = re.compile(r"^(Startpoint|Endpoint): (\S+) \((.+)\)$")
PIN = re.compile(r"^[v^] (\S+) \((\S+)\)$")
BORROW = re.compile(r"^(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference|max time borrow|"
                    r"actual time borrow)\s+-?\d+\.\d{4}$")
CHECKS = {"library setup time", "library recovery time", "time borrowed from endpoint"}


class Failure(Exception):
    pass


# CLASSIFICATION
def unit_of(name):
    for pattern, unit in UNITS:
        if pattern.match(name):
            return unit
    raise Failure(f"no unit for {name}")


def kind_of(start, end, end_clock, gating):
    if gating:
        return "clock-gate enables"
    if start.startswith("afe_") or end.startswith("afe_"):
        return "AFE port paths"
    if MACRO.search(start) or MACRO.search(end):
        return "SRAM paths"
    if end.startswith("u_fifo.") and end_clock == "clk_smp":
        return "FIFO write"
    for pattern, kind in FIR_STAGES:
        if pattern.match(end):
            return kind
    if start.startswith("u_smp.u_replica.") or end.startswith("u_smp.u_replica."):
        return "replica"
    return "other"


def bank_of(name):
    return re.sub(r"(\[\d+\])+", "", name.split("$")[0])


# TIMING REPORT
class Path:
    def __init__(self, number):
        self.line = number
        self.start = self.end = self.group = self.end_clock = None
        self.gating = False
        self.launch = {"edge": None, "latency": 0.0, "external": 0.0, "cell": 0.0, "wire": 0.0}
        self.capture = {"edge": None, "latency": 0.0, "uncertainty": 0.0, "crpr": 0.0, "check": 0.0}
        self.lines = []
        self.adders = 0.0
        self.arrival = self.required = self.slack = None

    @property
    def skew(self):
        return self.launch["latency"] - self.capture["latency"] - self.capture["crpr"]

    @property
    def setup(self):
        return -self.capture["check"]

    @property
    def span(self):
        return self.capture["edge"] + self.capture["uncertainty"] - self.launch["edge"] - self.slack


def read_report(path):
    paths = []
    current = None
    state = "outside"
    time = None
    previous_instance = None
    for number, raw in enumerate(open(path), start=1):
        line = raw.rstrip("\n")
        where = f"{path}:{number}"

        def fail(reason):
            raise Failure(f"{where}: {reason}: {line.strip()[:100]!r}")

        def step(delay, at):
            if time is not None and abs(time + delay - at) > TOLERANCE:
                fail(f"does not add up, {time} plus {delay} is not {at}")
            return at

        if state in ("outside", "borrowing"):
            if not line.strip() or re.match(r"^-+$", line) or line == "Time Borrowing Information":
                continue
            if state == "borrowing" and BORROW.match(line.strip()):
                continue
            match = ENDS.match(line)
            if not match or match.group(1) != "Startpoint":
                fail("cannot parse")
            current = Path(number)
            current.start = match.group(2)
            paths.append(current)
            state = "header"
            continue

        if state == "header":
            match = ENDS.match(line)
            if match and match.group(1) == "Endpoint":
                current.end = match.group(2)
                current.gating = "clock gating-check" in match.group(3)
                clock = re.search(r"clocked by (\S+)$|clock (\S+)$", match.group(3))
                current.end_clock = next((name for name in clock.groups() if name), None) if clock else None
            elif line.startswith("Path Group: "):
                current.group = line[len("Path Group: "):]
            elif line == "Path Type: max":
                pass
            elif not line.strip() or re.match(r"^\s+Delay\s+Time\s+Description$", line):
                pass
            elif re.match(r"^-+$", line):
                if current.end is None or current.group is None:
                    fail("path header without endpoint or group")
                state, time, previous_instance = "launch", None, None
            else:
                fail("cannot parse")
            continue

        if state == "launch":
            match = TIME_LINE.match(line)
            if match:
                if match.group(2) != "data arrival time" or abs(float(match.group(1)) - time) > TOLERANCE:
                    fail("arrival time does not add up")
                current.arrival = float(match.group(1))
                current.launch_lines = len(current.lines)
                state = "between"
                continue
            match = DELAY_LINE.match(line)
            if not match:
                fail("cannot parse")
            delay, at, text = float(match.group(1)), float(match.group(2)), match.group(3)
            launch = current.launch
            clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", text)
            pin = PIN.match(text)
            if clock and launch["edge"] is None:
                launch["edge"] = delay
            elif text in ("clock network delay (propagated)", "clock network delay (ideal)", "clock source latency"):
                launch["latency"] += delay
            elif text.endswith(" input external delay"):
                launch["external"] += delay
            elif pin and pin.group(2) == "in":
                launch["cell"] += delay
                previous_instance = None
            elif pin and pin.group(2) == "out":
                launch["wire"] += delay
            elif pin:
                instance = pin.group(1).rsplit("/", 1)[0]
                if "/" not in pin.group(1):
                    fail("pin without instance")
                if previous_instance is None and launch["cell"] == 0.0 and launch["wire"] == 0.0 and delay == 0.0:
                    pass
                elif instance == previous_instance:
                    launch["cell"] += delay
                    if ADDER_CELL.search(pin.group(2)):
                        current.adders += delay
                else:
                    launch["wire"] += delay
                previous_instance = instance
            else:
                fail("cannot parse")
            if launch["edge"] is None:
                fail("launch without a clock edge")
            time = step(delay, at) if time is not None else at
            current.lines.append((delay, text))
            continue

        if state == "between":
            if line.strip():
                fail("cannot parse")
            state, time = "capture", None
            continue

        if state == "capture":
            match = TIME_LINE.match(line)
            if match:
                if match.group(2) != "data required time" or abs(float(match.group(1)) - time) > TOLERANCE:
                    fail("required time does not add up")
                current.required = float(match.group(1))
                state = "summary"
                continue
            match = CLOCK_PIN_LINE.match(line)
            if match:
                if abs(float(match.group(1)) - time) > TOLERANCE:
                    fail("capture pin time does not add up")
                continue
            match = DELAY_LINE.match(line)
            if not match:
                fail("cannot parse")
            delay, at, text = float(match.group(1)), float(match.group(2)), match.group(3)
            capture = current.capture
            if re.match(r"^clock (\S+) \((rise|fall) edge\)$", text) or text in ("max_delay", "min_delay"):
                if capture["edge"] is not None:
                    fail("second capture edge")
                capture["edge"] = delay
            elif text in ("clock network delay (propagated)", "clock network delay (ideal)", "clock source latency"):
                capture["latency"] += delay
            elif text == "clock uncertainty":
                capture["uncertainty"] += delay
            elif text == "clock reconvergence pessimism":
                capture["crpr"] += delay
            elif text in CHECKS or text == "output external delay":
                capture["check"] += delay
            else:
                fail("cannot parse")
            time = step(delay, at) if time is not None else at
            current.lines.append((delay, text))
            continue

        if state == "summary":
            if re.match(r"^-+$", line) or re.match(rf"^\s+{NUMBER}\s+data required time$", line):
                continue
            match = re.match(rf"^\s+{NUMBER}\s+data arrival time$", line)
            if match:
                if abs(float(match.group(1)) + current.arrival) > TOLERANCE:
                    fail("arrival time differs from the path's")
                continue
            match = SLACK_LINE.match(line)
            if not match:
                fail("cannot parse")
            current.slack = float(match.group(1))
            if abs(current.required - current.arrival - current.slack) > TOLERANCE:
                fail("slack is not required less arrival time")
            state = "borrowing" if current.end.startswith("scan_lockup_") else "outside"
            continue

    if state not in ("outside", "borrowing"):
        raise Failure(f"{path}: report ends inside the path at line {current.line}")
    return paths


def read_table(path, header):
    rows = []
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            raise Failure(f"{path}:1: header is not {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:100]!r}")
            rows.append(fields)
    return rows


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def share(value, total):
    return f"{value:.3f} ({100 * value / total:.0f}%)"


def main():
    parser = argparse.ArgumentParser(description="Sort the worst timing paths into units and kinds.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--worst-lines", type=int, default=10)
    parser.add_argument("--line-floor", type=float, default=0.5)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--paths", required=True)
    arguments = parser.parse_args()

    try:
        paths = read_report(arguments.report)
        if len(paths) < arguments.count:
            raise Failure(f"{arguments.report}: {len(paths)} paths, not {arguments.count}")
        paths = paths[:arguments.count]
        if any(later.slack < earlier.slack - TOLERANCE for earlier, later in zip(paths, paths[1:])):
            raise Failure(f"{arguments.report}: paths are not in order of slack")
        for path in paths:
            path.units = (unit_of(path.start), unit_of(path.end))
            path.kind = kind_of(path.start, path.end, path.end_clock, path.gating)

        wires = {row[0]: (float(row[3]), float(row[4]), float(row[5])) for row in
                 read_table(arguments.wires, ["endpoint", "slack_ns", "nets", "length_um", "wire_load_ns", "span_um"])}
        for path in paths:
            if path.end not in wires:
                raise Failure(f"{arguments.wires}: no row for {path.end}")
            path.length, path.load, path.distance = wires[path.end]
            if path.load > path.launch["cell"]:
                raise Failure(f"{arguments.wires}: wire load of {path.end} exceeds its cell delay")

        endpoints = read_table(arguments.endpoints, ["startpoint", "endpoint", "clock", "group", "slack_ns"])
        every = defaultdict(list)
        for start, end, clock, group, slack in endpoints:
            start_name, end_name = start.rsplit("/", 1)[0], end.rsplit("/", 1)[0]
            unit_of(start_name)
            unit_of(end_name)
            gating = end.endswith("/GATE") and bool(GATE.search(end_name))
            every[kind_of(start_name, end_name, clock, gating)].append(float(slack))
    except Failure as failure:
        print(f"PATH KINDS FAIL {failure}")
        return 1

    # BY KIND
    kinds = defaultdict(list)
    for path in paths:
        kinds[path.kind].append(path)
    rows = []
    for kind in KINDS:
        group = kinds.get(kind, [])
        if not group:
            continue
        count = len(group)
        total = sum(path.span for path in group) / count
        rows.append([kind, count, f"{min(path.slack for path in group):.3f}",
                     share(sum(path.launch["cell"] - path.load for path in group) / count, total),
                     share(sum(path.launch["wire"] + path.load for path in group) / count, total),
                     share(sum(path.skew for path in group) / count, total),
                     share(sum(path.setup for path in group) / count, total),
                     f"{total:.3f}", f"{sum(path.adders for path in group) / count:.3f}",
                     f"{sum(path.load for path in group) / count:.3f}",
                     f"{sum(path.length for path in group) / count:.0f}",
                     f"{sum(path.distance for path in group) / count:.0f}"])
    text = [f"Worst {len(paths)} endpoints, {paths[0].slack:.3f} to {paths[-1].slack:.3f} ns", ""]
    text.append(table(["kind", "paths", "worst (ns)", "cell (ns)", "wire (ns)", "skew (ns)", "setup (ns)", "path (ns)",
                       "adders (ns)", "wire load (ns)", "wire (um)", "span (um)"], rows))

    # BY UNIT
    pairs = defaultdict(list)
    for path in paths:
        pairs[path.units].append(path)
    rows = [[start, end, len(group), f"{min(path.slack for path in group):.3f}",
             ", ".join(sorted({path.kind for path in group}))]
            for (start, end), group in sorted(pairs.items(), key=lambda item: min(path.slack for path in item[1]))]
    text.append(table(["start unit", "end unit", "paths", "worst (ns)", "kinds"], rows))

    # BY BANK
    banks = defaultdict(list)
    for path in paths:
        banks[(bank_of(path.start), bank_of(path.end))].append(path)
    rows = [[start, end, len(group), f"{min(path.slack for path in group):.3f}"]
            for (start, end), group in sorted(banks.items(), key=lambda item: min(path.slack for path in item[1]))]
    text.append(table(["start bank", "end bank", "paths", "worst (ns)"], rows))

    # EVERY ENDPOINT
    rows = []
    for kind in KINDS:
        slacks = every.get(kind, [])
        if slacks:
            rows.append([kind, len(slacks), sum(slack < 0 for slack in slacks),
                         sum(slack < SETUP_GOAL for slack in slacks), f"{min(slacks):.3f}"])
    text.append(f"Every timed endpoint ({sum(len(slacks) for slacks in every.values())}), worst path each")
    text.append("")
    text.append(table(["kind", "endpoints", f"below 0", f"below {SETUP_GOAL}", "worst (ns)"], rows))

    # WORST PATHS
    text.append(f"Worst {arguments.worst_lines} paths, cell lines of {arguments.line_floor} ns or more")
    text.append("")
    for rank, path in enumerate(paths[:arguments.worst_lines], start=1):
        text.append(f"{rank}. {path.start} -> {path.end}, {path.kind}, slack {path.slack:.4f} ns, "
                    f"full adders {path.adders:.3f} ns")
        launch = path.lines[:path.launch_lines]
        small = [delay for delay, line in launch if PIN.match(line) and abs(delay) < arguments.line_floor]
        text += [f"   {delay:8.4f}  {line}" for delay, line in launch
                 if not PIN.match(line) or abs(delay) >= arguments.line_floor]
        text.append(f"   {sum(small):8.4f}  in {len(small)} wire and cell lines under {arguments.line_floor} ns")
        text += [f"   {delay:8.4f}  {line}" for delay, line in path.lines[path.launch_lines:]]
        text.append(f"   {path.slack:8.4f}  slack")
        text.append("")
    open(arguments.output, "w").write("\n".join(text))

    with open(arguments.paths, "w") as handle:
        handle.write("rank\tstartpoint\tendpoint\tstart_unit\tend_unit\tkind\tslack_ns\tcell_ns\twire_ns\twire_load_ns\t"
                     "skew_ns\tsetup_ns\tpath_ns\tadders_ns\tlength_um\tspan_um\n")
        for rank, path in enumerate(paths, start=1):
            handle.write("\t".join([str(rank), path.start, path.end, *path.units, path.kind] +
                                   [f"{value:.4f}" for value in (path.slack, path.launch["cell"], path.launch["wire"],
                                                                 path.load, path.skew, path.setup, path.span,
                                                                 path.adders)] +
                                   [f"{path.length:.1f}", f"{path.distance:.1f}"]) + "\n")
    print(f"PATH KINDS PASS {len(paths)} paths in {len(kinds)} kinds, {len(endpoints)} endpoints, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
