"""Assign the cells of a metal-only patch to spare cells of a routed DEF, by annealing from several seeds."""
import argparse
import math
import multiprocessing
import re
import sys

from netlist import read_liberty

SPARE_ROLES = {"flop": r"flop\d$", "nor2": r"nor2_\d+$", "nand2": r"nand2_\d+$", "and2": r"and2_\d+$",
               "or2": r"or2_\d+$", "inv": r"inv_\d+$", "xor2": r"xor2_\d+$", "mux2": r"mux2_\d+$", "buf": r"buf_\d+$"}


def tcl_setting(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, flags=re.M)
    if not match:
        sys.exit(f"settings: no {name}")
    return match.group(1).strip("{}").split()


def read_patch(path):
    text = open(path).read()
    body = re.search(r"set patch_cells \{(.*?)\n\}", text, flags=re.S)
    cuts = re.search(r"set patch_cuts \{(.*?)\n\}", text, flags=re.S)
    if not body or not cuts:
        sys.exit(f"{path}: no patch_cells or patch_cuts")
    cells = []
    for line in body.group(1).splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r"(\S+)\s+(\S+)\s+\{(.*)\}$", line)
        if not match:
            sys.exit(f"{path}: unparsed line '{line}'")
        tokens = match.group(3).split()
        cells.append((match.group(1), match.group(2), dict(zip(tokens[::2], tokens[1::2]))))
    return cells, [tuple(pair) for pair in re.findall(r"(\S+)\s+(\S+)", cuts.group(1))]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, flags=re.M):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.S | re.M).group(1)
    for block in re.findall(r"^\s*- .*?;\s*$", body, flags=re.S | re.M):
        head = block.split("+")[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
    return places, nets


def drive_limit(liberty_text, cell, slew):
    """Load in fF that the cell's output reaches at the given transition from a 0.3 ns input edge."""
    start = liberty_text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"liberty: no cell {cell}")
    block = liberty_text[start:liberty_text.find("cell (", start + 10)]
    best = None
    for kind in ("rise_transition", "fall_transition"):
        match = re.search(kind + r'\s*\("[^"]+"\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*'
                          r'values\s*\((.*?)\);', block, flags=re.S)
        if not match:
            sys.exit(f"liberty: no {kind} table for {cell}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - 0.3))]
        limit = loads[-1]
        for index in range(len(loads) - 1):
            if row[index] <= slew <= row[index + 1]:
                limit = loads[index] + (slew - row[index]) * (loads[index + 1] - loads[index]) / (row[index + 1] - row[index])
                break
        best = limit if best is None else min(best, limit)
    return best * 1000.0


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Problem:
    def __init__(self, args):
        settings = open(args.settings).read()
        groups = tcl_setting(settings, "metal_spare_groups")
        self.share = float(tcl_setting(settings, "metal_slew_share")[0])
        self.pin_load = float(tcl_setting(settings, "metal_pin_load")[0])
        self.wire_load = float(tcl_setting(settings, "metal_wire_load")[0])
        self.cells, cuts = read_patch(args.patch)
        places, nets = read_def(args.def_file)
        library = read_liberty([args.liberty])
        liberty_text = open(args.liberty).read()
        slew = float(tcl_setting(settings, "metal_max_slew")[0])
        drive = {}

        self.slots = {role: [] for role in SPARE_ROLES}
        for name, (cell, x, y) in places.items():
            for group in groups:
                if name.startswith(group + "_"):
                    role = name[len(group) + 1:]
                    for kind, pattern in SPARE_ROLES.items():
                        if re.match(pattern, role):
                            self.slots[kind].append((name, x + 1.5, y + 1.4))
                            drive.setdefault(kind, drive_limit(liberty_text, cell, slew))
        for name, kind, pins in self.cells:
            if kind not in self.slots or not self.slots[kind]:
                sys.exit(f"no spare {kind} in the groups for {name}")

        def driver(net):
            for inst, pin in nets[net]:
                cell = places[inst][0]
                if pin in library.get(cell, {}).get("outputs", set()):
                    return inst
            sys.exit(f"net {net} has no driver")

        def points(net):
            return [places[inst][1:] for inst, pin in nets[net]]

        def tap_limit(net):
            load = self.share * drive_limit(liberty_text, places[driver(net)][0], slew) - self.pin_load * (len(nets[net]) + 1)
            return max(span(points(net)) + 20.0, load / self.wire_load)

        index = {name: number for number, (name, kind, pins) in enumerate(self.cells)}
        self.kinds = [kind for name, kind, pins in self.cells]
        self.nets = []
        for name, kind, pins in self.cells:
            members = [index[name]] + [index[other] for other, other_kind, other_pins in self.cells
                                       for source in other_pins.values() if source == name]
            load = self.share * drive[kind] - self.pin_load * len(members)
            self.nets.append((1.0, members, [], load / self.wire_load, name))
            for pin, source in pins.items():
                if source.startswith("net:"):
                    net = source[4:]
                    if net not in nets:
                        sys.exit(f"no net {net} in {args.def_file}")
                    self.nets.append((1.0, [index[name]], points(net), tap_limit(net), source))
        for target, cell in cuts:
            if "/" in target:
                inst = target.split("/")[0]
                limit = (self.share * drive[self.kinds[index[cell]]] - 2 * self.pin_load) / self.wire_load
                self.nets.append((3.0, [index[cell]], [places[inst][1:]], limit, target))
            else:
                source = driver(target)
                limit = (self.share * drive_limit(liberty_text, places[source][0], slew) - 2 * self.pin_load) / self.wire_load
                self.nets.append((3.0, [index[cell]], [places[source][1:]], limit, target))
        reset = tcl_setting(settings, "metal_reset_net")[0]
        for number, kind in enumerate(self.kinds):
            if kind == "flop":
                self.nets.append((1.0, [number], points(reset), tap_limit(reset), reset))
        self.cell_nets = [[] for _ in self.cells]
        for number, net in enumerate(self.nets):
            for member in net[1]:
                self.cell_nets[member].append(number)

    def net_cost(self, net, places):
        weight, members, points, limit, name = net
        length = span(points + [places[member] for member in members])
        return weight * (length + 20.0 * max(0.0, length - limit)), length, limit

    def anneal(self, seed, steps):
        import random
        rng = random.Random(seed)
        free = {kind: list(slots) for kind, slots in self.slots.items()}
        assigned = []
        for kind in self.kinds:
            assigned.append(free[kind].pop(rng.randrange(len(free[kind]))))
        places = [(slot[1], slot[2]) for slot in assigned]
        costs = [self.net_cost(net, places)[0] for net in self.nets]
        temperature = 3000.0
        decay = math.exp(math.log(0.5 / temperature) / steps)
        for _ in range(steps):
            cell = rng.randrange(len(self.kinds))
            kind = self.kinds[cell]
            same = [other for other in range(len(self.kinds)) if self.kinds[other] == kind and other != cell]
            choice = rng.randrange(len(free[kind]) + len(same))
            if choice < len(free[kind]):
                moved = {cell: (free[kind][choice][1], free[kind][choice][2])}
            else:
                other = same[choice - len(free[kind])]
                moved = {cell: places[other], other: places[cell]}
            touched = set()
            for member in moved:
                touched.update(self.cell_nets[member])
            saved = {member: places[member] for member in moved}
            for member, place in moved.items():
                places[member] = place
            new_costs = {number: self.net_cost(self.nets[number], places)[0] for number in touched}
            delta = sum(new_costs[number] - costs[number] for number in touched)
            if delta < 0 or rng.random() < math.exp(-delta / temperature):
                for number, cost in new_costs.items():
                    costs[number] = cost
                if choice < len(free[kind]):
                    free[kind][choice], assigned[cell] = assigned[cell], free[kind][choice]
                else:
                    assigned[cell], assigned[other] = assigned[other], assigned[cell]
            else:
                for member, place in saved.items():
                    places[member] = place
            temperature *= decay
        return sum(costs), seed, [slot[0] for slot in assigned]


def run(job):
    args, seed = job
    return Problem(args).anneal(seed, args.steps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--steps", type=int, default=1500000)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    problem = Problem(args)
    with multiprocessing.Pool(min(args.threads, args.seeds)) as pool:
        results = pool.map(run, [(args, seed) for seed in range(args.seeds)])
    cost, seed, assigned = min(results)
    places = {}
    for number, name in enumerate(assigned):
        for slots in problem.slots.values():
            for slot in slots:
                if slot[0] == name:
                    places[number] = (slot[1], slot[2])
    with open(args.output, "w") as out:
        out.write("set patch_assignment {\n")
        for (name, kind, pins), spare in zip(problem.cells, assigned):
            out.write(f"    {name:20s} {spare}\n")
        out.write("}\n")
    over = 0
    with open(args.record, "w") as record:
        for net in problem.nets:
            cost_part, length, limit = problem.net_cost(net, places)
            over += length > limit
            record.write(f"length {net[4]:32s} {length:6.0f} um, limit {limit:5.0f} um\n")
    print(f"ASSIGN cost {cost:.0f} from seed {seed} of {args.seeds}, {over} nets over their limit")


if __name__ == "__main__":
    main()
