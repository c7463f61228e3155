import argparse
import json
import pathlib
import re
import sys

import numpy as np

PATTERN_SEED = 25
PATTERN_MARGIN = 64
SCAN_PERIOD_NS = 40.0

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
DRIVE = re.compile(r"_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][\w?]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([\w?]+)$")


class ScanError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ScanError(message)


# NETLIST PARSING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.port_order = []
        self.ranges = {}      # declared vectors, ports and wires
        self.instances = {}   # name -> Instance
        self.assigns = []
        self.drivers = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}        # pin bit -> net bit


def parse_constant(token):
    match = CONSTANT.match(token)
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    require(re.fullmatch(r"[0-9a-fA-F]+", digits) is not None, f"constant {token} is not two-state")
    value = int(digits, base)
    return [f"'{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, source):
        # A comment starts after white space, which keeps escaped names whole
        text = re.sub(r"(?<!\S)/\*.*?\*/|(?<!\S)//[^\n]*", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        require(token is not None, f"{self.source}: unexpected end of file")
        if expected is not None:
            require(token == expected, f"{self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        require(re.match(r"\\|[A-Za-z_]", token) is not None, f"{self.source}: expected a name, found '{token}'")
        return token

    def optional_range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if CONSTANT.match(token):
            return parse_constant(token)
        require(re.match(r"\\|[A-Za-z_]", token) is not None, f"{self.source}: cannot read net '{token}'")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]

    def modules(self, masters):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module(masters)
            result[module.name] = module
        return result

    def module(self, masters):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                msb, lsb = self.optional_range()
                while True:
                    port = self.name()
                    module.ports[port] = (token, msb, lsb)
                    if msb is not None:
                        module.ranges[port] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif token == "wire":
                msb, lsb = self.optional_range()
                while True:
                    wire = self.name()
                    if msb is not None:
                        module.ranges[wire] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                require(len(left) == len(right), f"{self.source}: assignment widths differ in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                require(token in masters, f"{self.source}: no model for {token}")
                self.instance(module, token, masters[token])
        for name in module.port_order:
            require(name in module.ports, f"{self.source}: port {name} of {module.name} has no direction")
        return module

    def instance(self, module, master_name, master):
        # Escaped names lose their backslash, as in the chain record
        instance = Instance(self.name().lstrip("\\"), master_name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module)
            self.take(")")
            require(pin in master.ports, f"{self.source}: {master_name} has no pin {pin}")
            pin_bits = master.port_bits(pin)
            require(len(bits) in (0, len(pin_bits)),
                    f"{self.source}: pin {pin} of {instance.name} has {len(bits)} bits, not {len(pin_bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                instance.pins[pin_bit] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        require(instance.name not in module.instances, f"{self.source}: instance {instance.name} appears twice")
        module.instances[instance.name] = instance


def read_masters(paths):
    """Port declarations of the cell and macro models."""
    masters = {}
    for path in paths:
        require(pathlib.Path(path).is_file(), f"missing model {path}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", pathlib.Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*"
                                           r"(?:\[(\d+):(\d+)\])?([^;]*);", match.group(2), flags=re.M):
                direction, msb, lsb, names = declaration.groups()
                for name in names.replace(",", " ").split():
                    module.ports[name] = (direction, None if msb is None else int(msb),
                                          None if lsb is None else int(lsb))
                    module.port_order.append(name)
            masters[module.name] = module
    return masters


def read_netlists(paths, masters):
    """Reads netlists in order, so a lower level's netlist comes first."""
    modules = {}
    for path in paths:
        require(pathlib.Path(path).is_file(), f"missing netlist {path}")
        known = dict(masters)
        known.update(modules)
        modules.update(Parser(pathlib.Path(path).read_text(), path).modules(known))
    return modules


def build_drivers(module, masters):
    drivers = module.drivers
    for name in module.port_order:
        if module.ports[name][0] == "input":
            for bit in module.port_bits(name):
                drivers[bit] = ("port", bit)
    for left, right in module.assigns:
        drivers[left] = ("assign", right)
    for instance in module.instances.values():
        master = masters[instance.master]
        for pin_bit, net in instance.pins.items():
            pin = pin_bit.split("[")[0]
            if master.ports[pin][0] == "output":
                require(net not in drivers, f"{module.name}: net {net} has two drivers")
                drivers[net] = ("pin", instance.name, pin_bit)


# TRACING
def trace_data(module, net):
    """Follows a net back through buffers and inverters to its source."""
    parity = 0
    visited = set()
    while True:
        if net in visited:
            return ("loop", net), parity
        visited.add(net)
        if net.startswith("'"):
            return ("constant", net[1:]), parity
        driver = module.drivers.get(net)
        if driver is None:
            return ("undriven", net), parity
        if driver[0] == "port":
            return driver, parity
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = module.instances[driver[1]]
        if BUFFER.match(instance.master):
            net = instance.pins["A"]
        elif INVERTER.match(instance.master):
            parity ^= 1
            net = instance.pins["A"]
        else:
            return driver, parity


def static_value(module, net, statics):
    source, parity = trace_data(module, net)
    if source[0] == "constant":
        return int(source[1]) ^ parity
    if source[0] == "port" and statics.get(source[1]) is not None:
        return statics[source[1]] ^ parity
    return None


def trace_clock(module, net, statics):
    """Returns the port a clock pin comes from in mode shift and its inversion."""
    parity = 0
    visited = set()
    while True:
        if net in visited:
            return None, parity, f"clock net {net} is part of a loop"
        visited.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            return None, parity, f"clock net {net} is undriven"
        if driver[0] == "port":
            return driver[1], parity, None
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = module.instances[driver[1]]
        if BUFFER.match(instance.master):
            net = instance.pins["A"]
        elif INVERTER.match(instance.master):
            parity ^= 1
            net = instance.pins["A"]
        elif CLOCK_GATE.match(instance.master):
            net = instance.pins["CLK"]
        elif MUX.match(instance.master):
            select = static_value(module, instance.pins["S"], statics)
            if select is None:
                return None, parity, f"clock multiplexer {instance.name} has no fixed select in shift"
            net = instance.pins["A1" if select else "A0"]
        else:
            return None, parity, f"clock passes through {instance.master} {instance.name}"


# CHAIN RECORDS
def read_record(path):
    require(pathlib.Path(path).is_file(), f"missing chain record {path}")
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        require(len(fields) == 5 and fields[0].isdigit(), f"{path}:{number}: cannot parse '{line}'")
        index = int(fields[0])
        name = fields[3].replace("\\", "")
        chain = chains.setdefault(index, {"scan_in": fields[1], "scan_out": fields[2], "elements": []})
        require(chain["scan_in"] == fields[1] and chain["scan_out"] == fields[2],
                f"{path}:{number}: chain {index} changes its ports")
        chain["elements"].append((name, fields[4]))
    require(chains, f"{path}: no chains")
    require(sorted(chains) == list(range(len(chains))), f"{path}: chain indices are not 0 to {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


def element_kind(master):
    if "SCD" in master.ports:
        return "flop"
    if "CLK" not in master.ports and ("GATE" in master.ports or "GATE_N" in master.ports):
        return "latch"
    return None


class Level:
    """One module with its chain record, checked against its netlist."""

    def __init__(self, module, record, masters, statics, shift_clock, levels):
        self.module = module
        self.record = record
        self.masters = masters
        self.statics = statics
        self.shift_clock = shift_clock
        self.levels = levels
        self.problems = []
        self.resized = 0

    # Elements are flattened to (kind, clock inversion) in shift order, and
    # every chain keeps its structural problems.
    def resolve(self):
        module = self.module
        self.chains = []
        listed = {}
        used_chains = {}
        for index, chain in enumerate(self.record):
            problems = []
            elements = []
            parity = 0
            previous = ("port", chain["scan_in"])
            require(chain["scan_in"] in module.drivers, f"{module.name} has no input {chain['scan_in']}")
            for name, master_name in chain["elements"]:
                instance = module.instances.get(name)
                if instance is None or instance.master not in self.levels:
                    listed[name] = listed.get(name, 0) + 1
                if instance is None:
                    problems.append(f"{name} is not in the netlist")
                    continue
                # Timing repair after stitching may change a cell's drive strength
                if instance.master != master_name:
                    if DRIVE.sub("", instance.master) == DRIVE.sub("", master_name):
                        self.resized += 1
                    else:
                        problems.append(f"{name} is a {instance.master}, not a {master_name}")
                master = self.masters[instance.master]
                if instance.master in self.levels:
                    sub = self.levels[instance.master]
                    chosen = None
                    for sub_index, sub_chain in enumerate(sub.record):
                        source, inversion = trace_data(module, instance.pins.get(sub_chain["scan_in"], "'0"))
                        if source == previous:
                            chosen = sub_index
                            parity ^= inversion
                            break
                    if chosen is None:
                        problems.append(f"no chain of {name} follows {describe(previous)}")
                        chosen = index % len(sub.record)
                    key = (name, chosen)
                    used_chains[key] = used_chains.get(key, 0) + 1
                    port, inversion, error = trace_clock(module, instance.pins[sub.shift_clock], self.statics)
                    if error or port != self.shift_clock:
                        problems.append(error or f"{name} is clocked from {port}")
                    sub_elements = sub.chains[chosen]
                    elements += [(kind, edge ^ inversion) for kind, edge in sub_elements["elements"]]
                    parity ^= sub_elements["parity"]
                    problems += [f"{name}: {problem}" for problem in sub_elements["problems"]]
                    previous = ("pin", name, sub.record[chosen]["scan_out"])
                    continue
                kind = element_kind(master)
                if kind is None:
                    problems.append(f"{name} ({instance.master}) is neither a scan flop nor a latch")
                    continue
                data_pin = "SCD" if kind == "flop" else "D"
                clock_pin = "CLK" if kind == "flop" else ("GATE" if "GATE" in master.ports else "GATE_N")
                source, inversion = trace_data(module, instance.pins.get(data_pin, "'0"))
                parity ^= inversion
                if source != previous:
                    problems.append(f"{data_pin} of {name} comes from {describe(source)}, not {describe(previous)}")
                port, edge, error = trace_clock(module, instance.pins.get(clock_pin, ""), self.statics)
                if error or port != self.shift_clock:
                    problems.append(error or f"{name} is clocked from {port}")
                if clock_pin == "GATE_N":
                    edge ^= 1
                # A flop with edge 0 takes data on the rising shift clock edge,
                # a latch with edge 0 is open while the shift clock is high.
                elements.append((kind, edge))
                previous = ("pin", name, "Q")
            out_net = chain["scan_out"]
            require(out_net in module.ports or out_net.split("[")[0] in module.ports,
                    f"{module.name} has no output {out_net}")
            source, inversion = trace_data(module, out_net)
            parity ^= inversion
            if source != previous:
                problems.append(f"{out_net} comes from {describe(source)}, not {describe(previous)}")
            flops = sum(1 for kind, edge in elements if kind == "flop")
            self.chains.append({"index": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                                "elements": elements, "parity": parity, "flops": flops, "problems": problems})

        # Every scan flop exactly once
        flops = [name for name, instance in module.instances.items()
                 if "SCD" in self.masters[instance.master].ports]
        missing = [name for name in flops if name not in listed]
        repeated = [name for name, count in listed.items() if count > 1]
        if missing:
            self.problems.append(f"{module.name}: {len(missing)} scan flops in no chain, first {missing[0]}")
        if repeated:
            self.problems.append(f"{module.name}: {len(repeated)} elements listed twice, first {repeated[0]}")
        for name, instance in module.instances.items():
            if instance.master in self.levels:
                for sub_index in range(len(self.levels[instance.master].record)):
                    count = used_chains.get((name, sub_index), 0)
                    if count != 1:
                        self.problems.append(f"chain {sub_index} of {name} is used {count} times")
        others = [name for name, instance in module.instances.items()
                  if element_kind(self.masters[instance.master]) is None
                  and "CLK" in self.masters[instance.master].ports
                  and not CLOCK_GATE.match(instance.master)
                  and not instance.master.startswith("RM_IHPSG13")
                  and instance.master not in self.levels]
        self.summary = (f"{module.name}: {len(flops)} scan flops, {len(others)} other clocked cells, "
                        f"{self.resized} resized since the chain record")


def describe(source):
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    return f"{source[0]} {source[1]}"


# LATENCY
def latency(elements):
    """Shift cycles from a bit at scan_in to the same bit at scan_out.

    Time counts in half periods of the shift clock, rising edges even and
    falling edges odd. The bench drives a bit while the clock is low before
    rising edge 2c (time 2c - 1) and samples scan_out while the clock is low
    before rising edge 2m, which shows every change up to time 2m - 1. A flop
    takes its data at the first edge of its own polarity after the data
    changed, so a falling-edge flop behind a rising-edge one adds half a
    cycle. A latch passes data at once while open and otherwise at its next
    opening edge, so a lockup latch that opens on the falling edge behind a
    rising-edge flop adds nothing to the sampled latency.
    """
    time = -1
    for kind, edge in elements:
        if kind == "flop":
            time += 1
            if time % 2 != edge:
                time += 1
        elif time % 2 != edge:
            time += 1
    return (time + 2) // 2


# BENCH
def write_bench(path, module, shift_clock, statics, resets, toggles, cycles, width):
    lines = ["// Shift bench generated from the netlist's ports.", "module scan_shift_tb;", ""]
    lines.append("  logic [%d:0] pattern [%d];" % (width - 1, cycles))
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        if direction == "input":
            lines.append(f"  logic{vector} {name} = '0;")
        else:
            lines.append(f"  wire{vector} {name};")
    lines.append("")

    connections = [f"    .{name} ({name})" for name in module.port_order]
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    for name, period in toggles.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    if toggles:
        lines.append("")

    lines += [
        "  initial begin",
        "    string pattern_file;",
        "    string observed_file;",
        "    int observed;",
        "    string reset_state = \"released\";",
        "    if (!$value$plusargs(\"pattern=%s\", pattern_file)) $fatal(1, \"no +pattern\");",
        "    if (!$value$plusargs(\"observed=%s\", observed_file)) $fatal(1, \"no +observed\");",
        "    void'($value$plusargs(\"resets=%s\", reset_state));",
        "    if (reset_state != \"released\" && reset_state != \"asserted\") $fatal(1, \"+resets is released or asserted\");",
        "    $readmemb(pattern_file, pattern);",
        "    observed = $fopen(observed_file, \"w\");",
    ]
    for name, value in statics.items():
        if name in resets:
            continue
        lines.append(f"    {name} = 1'b{value};")
    for name in resets:
        lines.append(f"    {name} = reset_state == \"released\";")
    half = SCAN_PERIOD_NS / 2
    lines += [
        f"    #{half / 2};",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      $fdisplay(observed, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #{half / 2} {shift_clock} = 1'b1;",
        f"      #{half} {shift_clock} = 1'b0;",
        f"      #{half / 2};",
        "    end",
        "    $fclose(observed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# COMMANDS
def parse_assignments(items, convert):
    result = {}
    for item in items:
        name, _, value = item.partition("=")
        result[name] = convert(value)
    return result


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    masters = read_masters(arguments.models)
    modules = read_netlists(arguments.netlist, masters)
    masters.update(modules)
    statics = parse_assignments(arguments.static, int)
    for name in arguments.reset:
        statics[name] = None
    records = parse_assignments(arguments.record, str)
    require(arguments.top in modules, f"no module {arguments.top} in the netlists")

    # Models for every master
    for module in modules.values():
        for instance in module.instances.values():
            require(instance.master in masters, f"no model for {instance.master}")

    # Lower levels first
    levels = {}
    order = [name for name in records if name != arguments.top] + [arguments.top]
    for name in order:
        require(name in modules, f"no module {name} in the netlists")
        module = modules[name]
        build_drivers(module, masters)
        level_statics = statics if name == arguments.top else {}
        clock = arguments.shift_clock if name == arguments.top else arguments.partition_clock
        level = Level(module, read_record(records[name]), masters, level_statics, clock, levels)
        level.resolve()
        levels[name] = level
    top = levels[arguments.top]

    # Pattern
    width = len(top.module.port_bits("scan_in"))
    chains = []
    for chain in top.chains:
        chain["latency"] = latency(chain["elements"])
        chain["in_bit"] = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
        chain["out_bit"] = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        chains.append({key: chain[key] for key in
                       ("index", "flops", "latency", "parity", "in_bit", "out_bit", "problems")})
    longest = max(chain["latency"] + 2 * max(chain["flops"], chain["latency"]) for chain in chains)
    cycles = longest + PATTERN_MARGIN
    generator = np.random.default_rng(PATTERN_SEED)
    pattern = generator.integers(0, 2, size=(cycles, width), dtype=np.uint8)
    rows = ["".join(str(bit) for bit in row[::-1]) for row in pattern]
    (out / "pattern.mem").write_text("\n".join(rows) + "\n")

    problems = [problem for level in levels.values() for problem in level.problems]
    summary = [level.summary for level in levels.values()]
    expect = {"cycles": cycles, "width": width, "chains": chains, "problems": problems, "summary": summary}
    (out / "expect.json").write_text(json.dumps(expect, indent=1) + "\n")
    toggles = parse_assignments(arguments.toggle, float)
    bench_statics = {name: value for name, value in statics.items() if value is not None}
    write_bench(out / "scan_shift_tb.sv", top.module, arguments.shift_clock, bench_statics,
                arguments.reset, toggles, cycles, width)
    for line in summary:
        print(line)
    print(f"{len(chains)} chains, {cycles} shift cycles")


def read_bits(path, width):
    require(pathlib.Path(path).is_file(), f"missing file {path}")
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().split(), 1):
        require(re.fullmatch(r"[01]{%d}" % width, line) is not None, f"{path}:{number}: cannot parse '{line}'")
        rows.append([int(bit) for bit in line[::-1]])
    return np.array(rows, dtype=np.uint8).reshape(-1, width)


def check(arguments):
    out = pathlib.Path(arguments.out)
    require((out / "expect.json").is_file(), f"missing file {out / 'expect.json'}")
    expect = json.loads((out / "expect.json").read_text())
    width = expect["width"]
    pattern = read_bits(out / "pattern.mem", width)
    observed = read_bits(arguments.observed, width)
    require(len(observed) == expect["cycles"],
            f"{arguments.observed} has {len(observed)} samples, not {expect['cycles']}")
    failed = False
    for problem in expect["problems"]:
        print(f"FAIL {problem}")
        failed = True
    for chain in expect["chains"]:
        sent = pattern[:, chain["in_bit"]] ^ chain["parity"]
        seen = observed[:, chain["out_bit"]]
        delay = chain["latency"]
        compared = len(sent) - delay
        reasons = list(chain["problems"])
        transitions = np.diff(sent[:compared].astype(int))
        if compared < 2 * chain["flops"] or not (transitions > 0).any() or not (transitions < 0).any():
            reasons.append("pattern too short or without both transitions")
        errors = int(np.count_nonzero(seen[delay:] != sent[:compared]))
        if errors:
            found = [shift for shift in range(len(seen) - PATTERN_MARGIN)
                     if np.array_equal(seen[shift:], sent[:len(seen) - shift])]
            where = f"pattern seen at latency {found[0]}" if found else "pattern not seen at any latency"
            if not np.any(seen[delay:] != seen[delay]):
                where += f", scan_out stuck at {seen[delay]}"
            reasons.insert(0, f"{errors} of {compared} bits differ, {where}")
        verdict = "PASS" if not reasons else "FAIL"
        line = f"chain {chain['index']}: {chain['flops']} flops, latency {delay} cycles, {verdict}"
        if reasons:
            failed = True
            line += " (" + "; ".join(reasons[:4])
            line += f"; {len(reasons) - 4} more)" if len(reasons) > 4 else ")"
        print(line)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--record", action="append", required=True, help="module=chain record")
    setup.add_argument("--models", action="append", required=True)
    setup.add_argument("--shift-clock", required=True)
    setup.add_argument("--static", action="append", default=[], help="port=value held in shift")
    setup.add_argument("--reset", action="append", default=[], help="active-low reset port")
    setup.add_argument("--toggle", action="append", default=[], help="port=period in ns")
    setup.add_argument("--partition-clock", default="core_clk")
    setup.add_argument("--out", required=True)
    verify = commands.add_parser("check")
    verify.add_argument("--out", required=True)
    verify.add_argument("--observed", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except ScanError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
