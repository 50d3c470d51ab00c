import re
from collections import defaultdict

# CELL CLASSES
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
ASYNC_PINS = {"RESET_B", "SET_B", "RESET", "SET"}
SCAN_PINS = {"SCD", "SCE"}


def read_liberty(paths):
    """Return {cell: {"inputs": set, "outputs": set, "kind": "ff" | "latch" | "gate" | "comb",
    "functions": {output: expression}, "gating": clock gate type, "footprint": name}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group_pin = None
        depth = 0
        cell_depth = 0
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": set(), "kind": "comb",
                                                             "functions": {}, "gating": None, "footprint": None})
                    cell_depth = depth
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    group_pin = pin
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and group_pin is not None:
                    cell["functions"][group_pin] = match.group(1).replace(" ", "")
                match = re.match(r"\s*(clock_gating_integrated_cell|cell_footprint)\s*:\s*\"?(\w+)\"?", line)
                if match and cell is not None:
                    cell["gating" if match.group(1) == "clock_gating_integrated_cell" else "footprint"] = match.group(2)
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell is not None and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].add(pin)
                    elif direction == "output":
                        cell["outputs"].add(pin)
                    pin = None
                if cell is not None:
                    if re.match(r"\s*ff\s*\(", line) or re.match(r"\s*ff_bank\s*\(", line):
                        cell["kind"] = "ff"
                    elif re.match(r"\s*latch\s*\(", line) and cell["kind"] == "comb":
                        cell["kind"] = "latch"
                    elif re.search(r"clock_gating_integrated_cell", line):
                        cell["kind"] = "gate"
                    elif re.match(r"\s*memory\s*\(", line):
                        cell["kind"] = "macro"
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
                    group_pin = None
    return cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, verilog_path, liberty_paths):
        self.cells = read_liberty(liberty_paths)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}                 # name -> (cell, {pin: net})
        self.driver = {}                    # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)      # net -> [(instance, pin)]
        self.alias = {}                     # net -> net it is assigned from
        self._read(verilog_path)

    # READING
    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in self._statements(body):
            self._statement(statement)

    @staticmethod
    def _statements(body):
        current = []
        token = ""
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                token += body[index:end] + " "
                index = end
                continue
            if char == ";":
                current.append(token)
                yield "".join(current).strip()
                current = []
                token = ""
            else:
                token += char
            index += 1

    def _bits(self, declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
        if not match:
            return [unescape(name) for name in declaration.split(",")]
        high, low = int(match.group(1)), int(match.group(2))
        step = 1 if high >= low else -1
        names = [unescape(name) for name in match.group(3).split(",")]
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]

    def _statement(self, statement):
        if not statement or statement.startswith("endmodule"):
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            for bit in self._bits(statement.split(None, 1)[1]):
                if keyword == "input":
                    self.inputs.add(bit)
                    self.driver[bit] = ("<port>", bit)
                else:
                    self.outputs.add(bit)
            return
        if keyword in ("wire", "reg", "supply0", "supply1"):
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left = unescape(left)
            right = unescape(right)
            self.alias[left] = right
            self.loads[right].append(("<assign>", left))
            return
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            return
        cell, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", pins_text, flags=re.S):
            if net.startswith("{"):
                parts = [unescape(part) for part in re.findall(r"\\\S+|[^\s,{}]+", net)]
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - offset}]"] = part
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        self.instances[name] = (cell, pins)
        outputs = self.cells.get(cell, {}).get("outputs", set())
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    # QUERIES
    def kind(self, instance):
        cell = self.instances[instance][0]
        return self.cells.get(cell, {}).get("kind", "unknown")

    def outputs_of(self, instance):
        cell, pins = self.instances[instance]
        names = self.cells.get(cell, {}).get("outputs", set())
        return [net for pin, net in pins.items() if pin.split("[")[0] in names]

    def inputs_of(self, instance):
        cell, pins = self.instances[instance]
        names = self.cells.get(cell, {}).get("inputs", set())
        return {pin: net for pin, net in pins.items() if pin.split("[")[0] in names}

    def source(self, net):
        """Follow assignments back to the net that a cell or port drives."""
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def driver_of(self, net):
        return self.driver.get(self.source(net))

    def sinks(self, net):
        """Cell pins that a net reaches, through assignments."""
        result = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "<assign>":
                    pending.append(pin)
                else:
                    result.append((instance, pin))
        return result

    def is_buffer(self, instance):
        cell = self.instances[instance][0]
        return re.search(r"__(buf|clkbuf|dlygate|dlymetal)", cell) is not None

    def through_buffers(self, net):
        """Driver of a net with non-inverting buffers passed."""
        driver = self.driver_of(net)
        while driver and driver[0] != "<port>" and self.is_buffer(driver[0]):
            net = self.inputs_of(driver[0])["A"]
            driver = self.driver_of(net)
        return driver

    def find(self, pattern):
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        return sorted(name for name in self.instances if expression.match(name))
