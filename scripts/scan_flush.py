#!/usr/bin/env python3
"""Chain tracing, shift-mode model and bench for scripts/scan_flush.sh"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")

# Shift mode runs every clock, holds the test enables high and keeps every
# reset released. Other inputs are held low.
CLOCK_PORTS = ("clk", "aclk", "sclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "aresetn", "srst_n")

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class NetlistError(Exception):
    pass


class TraceError(Exception):
    def __init__(self, message, stages=()):
        super().__init__(message)
        self.stages = list(stages)


class Instance:
    def __init__(self, master, name, connections, span):
        self.master = master
        self.name = name
        self.connections = connections
        self.span = span
        self.edited = False


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


# Netlist reader for the structural Verilog that OpenROAD writes

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        value = match.group()
        if value.startswith("/*") or value.startswith("//"):
            continue
        tokens.append((value, match.start(), match.end()))
    return tokens


def expand(module, words):
    """Bits of a net expression, most significant first."""
    bits = []
    position = 0

    def one():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            while words[position] != "}":
                one()
                if words[position] == ",":
                    position += 1
            position += 1
            return
        position += 1
        constant = re.match(r"(\d+)'([bBdDhH])([0-9a-fA-FxXzZ_]+)$", word)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search("[xXzZ]", digits):
                raise NetlistError(f"unsupported constant {word}")
            value = int(digits, base)
            bits.extend("'" + str((value >> shift) & 1) for shift in range(width - 1, -1, -1))
            return
        name = word
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            return
        declared = module.ranges.get(name)
        if declared:
            high, low = declared
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)

    while position < len(words):
        one()
    return bits


def parse_netlist(path):
    text = path.read_text()
    tokens = tokenize(text)
    modules = []
    index = 0
    while index < len(tokens):
        if tokens[index][0] != "module":
            raise NetlistError(f"{path}: expected module, found {tokens[index][0]}")
        module = Module(tokens[index + 1][0], path)
        index += 2
        while index < len(tokens) and tokens[index][0] != "endmodule":
            end = index
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            if end == len(tokens):
                break
            words = [token[0] for token in tokens[index:end]]
            parse_statement(module, words, tokens[index][1], tokens[end][2])
            index = end + 1
        if index >= len(tokens):
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
        index += 1
        modules.append(module)
    return modules, text


def parse_statement(module, words, start, end):
    if not words:
        return
    head = words[0]
    if head == "(" and not module.port_order:
        module.port_order = [word for word in words[1:-1] if word != ","]
        return
    if head in ("input", "output", "inout", "wire"):
        rest = words[1:]
        declared = None
        if rest and rest[0] == "[":
            declared = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (word for word in rest if word != ","):
            if declared:
                module.ranges[name] = declared
            if head != "wire":
                module.directions[name] = head
        return
    if head == "assign":
        split = words.index("=")
        module.assigns.append((expand(module, words[1:split]), expand(module, words[split + 1:])))
        return
    # Instance: MASTER NAME ( .PIN(expr), ... )
    master, name = words[0], words[1]
    if words[2] != "(":
        raise NetlistError(f"{module.path}: cannot read statement starting '{' '.join(words[:4])}'")
    connections = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise NetlistError(f"{module.path}: instance {name} has a positional connection")
        pin = words[position + 1]
        depth = 0
        inner_start = position + 3
        position = position + 2
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        connections[pin] = expand(module, words[inner_start:position])
        position += 1
    module.instances.append(Instance(master, name, connections, (start, end)))


# Connectivity

class Design:
    def __init__(self, netlists):
        self.modules = {}
        self.texts = {}
        for path in netlists:
            modules, text = parse_netlist(path)
            self.texts[path] = text
            for module in modules:
                if module.name in self.modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                self.modules[module.name] = module
        instantiated = {instance.master for module in self.modules.values() for instance in module.instances}
        first = [module for module in self.modules.values() if module.path == netlists[0]]
        tops = [module for module in first if module.name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{netlists[0]} has {len(tops)} top modules")
        self.top = tops[0]
        for module in self.modules.values():
            for instance in module.instances:
                if instance.master not in self.modules and "scan_in" in instance.connections:
                    raise NetlistError(
                        f"{display(instance.name)} is a {instance.master}, whose netlist is not given")
        self.index()

    def index(self):
        self.nets = {}
        for module in self.modules.values():
            self.nets[module.name] = Nets(self, module)
        self.chain_memo = {}


class Nets:
    def __init__(self, design, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                self.add_load(instance.connections.get("SI", []), instance, "SI", 0)
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                self.add_load(instance.connections.get("A", []), instance, "A", 0)
            elif instance.master in design.modules:
                child = design.modules[instance.master]
                bits = instance.connections.get("scan_in", [])
                if "scan_in" in child.ranges:
                    high, low = child.ranges["scan_in"]
                    for offset, bit in enumerate(bits):
                        number = high - offset if high >= low else high + offset
                        self.add_load([bit], instance, "scan_in", number)
        self.outputs = {}
        self.inputs = {}
        for name, direction in module.directions.items():
            if direction == "output" and name == "scan_out":
                for bit in expand(module, [name]):
                    self.outputs.setdefault(self.find(bit), []).append(bit)
            elif direction == "input":
                for bit in expand(module, [name]):
                    self.inputs[self.find(bit)] = name

        # Clock tree drivers, each with the input that it passes on
        self.drivers = {}
        for instance in module.instances:
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                self.add_driver(instance, "Y", "A")
            elif CLOCK_GATE.match(instance.master):
                self.add_driver(instance, "GCLK", "CLK")
            elif SCAN_FLOP.match(instance.master):
                self.add_driver(instance, "QN", None)
        self.roots = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def add_load(self, bits, instance, pin, bit_index):
        if len(bits) == 1 and not bits[0].startswith("'"):
            self.loads.setdefault(self.find(bits[0]), []).append((instance, pin, bit_index))

    def add_driver(self, instance, output, source):
        bits = instance.connections.get(output, [])
        if len(bits) == 1 and not bits[0].startswith("'"):
            self.drivers[self.find(bits[0])] = (instance, source)

    def clock_root(self, bit):
        """The input port behind a clock pin, or what stops the walk to it."""
        if bit.startswith("'"):
            return f"constant {bit[1]}"
        start = net = self.find(bit)
        if start in self.roots:
            return self.roots[start]
        visited = set()
        while True:
            if net in self.inputs:
                root = "port " + self.inputs[net]
                break
            driver = self.drivers.get(net)
            if driver is None or net in visited:
                root = f"net {display(net)}"
                break
            visited.add(net)
            instance, source = driver
            bits = instance.connections.get(source, []) if source else []
            if len(bits) != 1 or bits[0].startswith("'"):
                root = f"{instance.master} {display(instance.name)}"
                break
            net = self.find(bits[0])
        self.roots[start] = root
        return root

    def scan_sinks(self, bit):
        """Scan inputs and scan_out bits that a net reaches through buffers and
        inverters, each with the number of inverters on the way."""
        sinks = []
        stack = [(self.find(bit), 0)]
        visited = set()
        while stack:
            net, inverters = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for port_bit in self.outputs.get(net, []):
                sinks.append(("port", port_bit, inverters))
            for instance, pin, bit_index in self.loads.get(net, []):
                if pin == "SI":
                    sinks.append(("flop", instance, inverters))
                elif pin == "scan_in":
                    sinks.append(("module", (instance, bit_index), inverters))
                else:
                    output = instance.connections.get("Y", [])
                    if len(output) == 1 and not output[0].startswith("'"):
                        inverting = 1 if INVERTER.match(instance.master) else 0
                        stack.append((self.find(output[0]), inverters + inverting))
        return sinks


def bit_number(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def trace_chain(design, module, chain):
    """Flops of one chain in order as (module, instance, path), with its
    inversions, the level instances that it passes and its clock roots."""
    key = (module.name, chain)
    if key in design.chain_memo:
        result = design.chain_memo[key]
        if isinstance(result, TraceError):
            raise result
        return result
    nets = design.nets[module.name]
    stages = []
    inversions = 0
    hops = []
    clocks = set()
    seen = set()
    bit = f"scan_in[{chain}]"
    where = f"scan_in[{chain}]"
    try:
        while True:
            sinks = nets.scan_sinks(bit)
            if not sinks:
                raise TraceError(f"{where} reaches no scan input and no scan_out", stages)
            if len(sinks) > 1:
                names = ", ".join(describe(kind, item) for kind, item, _ in sinks[:3])
                raise TraceError(f"{where} fans out to {len(sinks)} scan inputs ({names})", stages)
            kind, item, inverters = sinks[0]
            inversions += inverters
            if kind == "port":
                if bit_number(item) != chain:
                    raise TraceError(f"{where} reaches {item} in place of scan_out[{chain}]", stages)
                break
            if kind == "flop":
                name = display(item.name)
                if item.name in seen:
                    raise TraceError(f"{where} loops back to {name}", stages)
                seen.add(item.name)
                stages.append((module, item, name))
                clocks.add(nets.clock_root((item.connections.get("CLK") or ["'open"])[0]))
                inversions += 1
                output = item.connections.get("QN", [])
                if len(output) != 1 or output[0].startswith("'"):
                    raise TraceError(f"flop {len(stages)} ({name}) has no QN net", stages)
                bit = output[0]
                where = f"the QN of flop {len(stages)} ({name})"
                continue
            instance, child_chain = item
            child = design.modules[instance.master]
            prefix = display(instance.name)
            try:
                child_stages, child_inversions, _, child_clocks = trace_chain(design, child, child_chain)
            except TraceError as error:
                stages.extend((owner, flop, f"{prefix}/{path}") for owner, flop, path in error.stages)
                raise TraceError(f"in {prefix} chain {child_chain}, {error}", stages) from None
            stages.extend((owner, flop, f"{prefix}/{path}") for owner, flop, path in child_stages)
            inversions += child_inversions
            hops.append(f"{prefix}[{child_chain}]")
            for root in child_clocks:
                if root.startswith("port "):
                    pin = instance.connections.get(root[5:], [])
                    clocks.add(nets.clock_root(pin[0]) if len(pin) == 1 else f"{prefix} {root[5:]} open")
                else:
                    clocks.add(f"{prefix} {root}")
            high, low = child.ranges["scan_out"]
            bits = instance.connections.get("scan_out", [])
            offset = high - child_chain if high >= low else child_chain - high
            if offset >= len(bits) or bits[offset].startswith("'"):
                raise TraceError(f"{prefix} scan_out[{child_chain}] is not connected", stages)
            bit = bits[offset]
            where = f"{prefix} scan_out[{child_chain}]"
    except TraceError as error:
        design.chain_memo[key] = error
        raise
    result = (stages, inversions, hops, clocks)
    design.chain_memo[key] = result
    return result


def display(name):
    return name[1:] if name.startswith("\\") else name


def describe(kind, item):
    if kind == "port":
        return item
    if kind == "flop":
        return display(item.name)
    return f"{display(item[0].name)} scan_in[{item[1]}]"


def scan_flops(design, module, prefix=""):
    """Paths of every scan flop under a module."""
    paths = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.master):
            paths.append(prefix + display(instance.name))
        elif instance.master in design.modules:
            child = design.modules[instance.master]
            paths.extend(scan_flops(design, child, f"{prefix}{display(instance.name)}/"))
    return paths


def plain_storage(design, module, counts=None):
    counts = {} if counts is None else counts
    for instance in module.instances:
        if PLAIN_STORAGE.match(instance.master):
            counts[instance.master] = counts.get(instance.master, 0) + 1
        elif instance.master in design.modules:
            plain_storage(design, design.modules[instance.master], counts)
    return counts


def trace_level(design):
    top = design.top
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise NetlistError(f"{top.name} has no scan_in or scan_out bus")
    high, low = top.ranges["scan_in"]
    chains = []
    for chain in range(min(high, low), max(high, low) + 1):
        try:
            stages, inversions, hops, clocks = trace_chain(design, top, chain)
            if not stages:
                raise TraceError(f"scan_in[{chain}] reaches scan_out[{chain}] through no flop")
            clocks = sorted(root[5:] if root.startswith("port ") else root for root in clocks)
            chains.append({"chain": chain, "stages": stages, "reached": stages, "inversions": inversions,
                           "hops": hops, "clocks": clocks, "error": None})
        except TraceError as error:
            chains.append({"chain": chain, "stages": None, "reached": error.stages, "inversions": None,
                           "hops": [], "clocks": [], "error": str(error)})
    return chains


# Break case

def read_break(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split()
        if len(parts) != 2 or parts[0] not in ("chain", "flop", "pin", "to"):
            raise NetlistError(f"{path}:{number}: expected 'chain N', 'flop N', 'pin NAME' or 'to open|0|1'")
        fields[parts[0]] = parts[1]
    missing = [key for key in ("chain", "flop", "pin", "to") if key not in fields]
    if missing:
        raise NetlistError(f"{path}: no {', '.join(missing)}")
    if fields["to"] not in ("open", "0", "1"):
        raise NetlistError(f"{path}: 'to' must be open, 0 or 1")
    return int(fields["chain"]), int(fields["flop"]), fields["pin"], fields["to"]


def apply_break(design, chains, case):
    chain, position, pin, value = case
    entry = next((item for item in chains if item["chain"] == chain), None)
    if entry is None or entry["stages"] is None:
        raise NetlistError(f"chain {chain} cannot be traced, so the break cannot be placed on it")
    if not 1 <= position <= len(entry["stages"]):
        raise NetlistError(f"chain {chain} has {len(entry['stages'])} flops, not {position}")
    module, instance, path = entry["stages"][position - 1]
    if pin not in instance.connections:
        raise NetlistError(f"{path} ({instance.master}) has no pin {pin}")
    instance.connections[pin] = [] if value == "open" else ["'" + value]
    instance.edited = True
    design.index()
    where = f" in module {module.name}" if module is not design.top else ""
    return f"{pin} of flop {position} of chain {chain} ({path}{where}) set to {value}"


# Shift-mode model

def connection_text(bits):
    if not bits:
        return ""
    words = [f"1'b{bit[1]}" if bit.startswith("'") else escape(bit) for bit in bits]
    return words[0] if len(words) == 1 else "{" + ", ".join(words) + "}"


def write_model(design, work):
    """Write the netlists without macros and physical-only cells, the clock
    gate models and the shift-mode wrapper."""
    left_out = {}
    clock_gates = set()
    written = []
    for path, text in design.texts.items():
        edits = []
        for module in (module for module in design.modules.values() if module.path == path):
            for instance in module.instances:
                if CLOCK_GATE.match(instance.master):
                    clock_gates.add(instance.master)
                known = instance.master in design.modules or CELL_SUFFIX.search(instance.master)
                if not instance.connections or not known:
                    left_out[instance.master] = left_out.get(instance.master, 0) + 1
                    edits.append((instance.span[0], instance.span[1], ""))
                elif instance.edited:
                    pins = ",\n    ".join(
                        f".{pin}({connection_text(bits)})" for pin, bits in instance.connections.items())
                    statement = f"{instance.master} {escape(instance.name)} ({pins});"
                    edits.append((instance.span[0], instance.span[1], statement))
        pieces = []
        cursor = 0
        for start, end, replacement in sorted(edits):
            pieces.append(text[cursor:start])
            pieces.append(replacement)
            cursor = end
        pieces.append(text[cursor:])
        target = work / f"netlist_{len(written)}.v"
        target.write_text("".join(pieces))
        written.append(target)

    # The Liberty clock gates are state tables, which read_liberty skips.
    # Each is a latch open while CLK is low, on ENA or the test enable SE.
    models = []
    for name in sorted(clock_gates):
        models.append(
            f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
            "  reg enable;\n"
            "  always @* if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")
    (work / "clock_gates.v").write_text("\n".join(models))

    top = design.top
    clocks = [name for name in CLOCK_PORTS if top.directions.get(name) == "input"]
    if not clocks:
        raise NetlistError(f"{top.name} has none of the clock ports {', '.join(CLOCK_PORTS)}")
    width = len(expand(top, ["scan_in"]))
    lines = [f"module scan_shift ({', '.join(clocks)}, scan_in, scan_out);"]
    lines += [f"  input {name};" for name in clocks]
    lines += [f"  input [{width - 1}:0] scan_in;", f"  output [{width - 1}:0] scan_out;", ""]
    connections = []
    for name in top.port_order:
        direction = top.directions.get(name)
        bits = len(expand(top, [name]))
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = f"{{{bits}{{1'b1}}}}" if name in HELD_HIGH else f"{bits}'d0"
            connections.append(f".{name}({value})")
    lines.append(f"  {top.name} level (")
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    lines.append("endmodule")
    (work / "scan_shift.v").write_text("\n".join(lines) + "\n")
    return written, clocks, width, left_out


def escape(name):
    return name + " " if name.startswith("\\") else name


def write_bench(work, clocks, width, chains, total_flops):
    traced = [len(item["stages"]) for item in chains if item["stages"]]
    longest = max(traced) if traced else total_flops
    pattern_length = longest + 64
    cycles = pattern_length + longest + 32
    # A common head of long runs and fast and slow toggles, then random bits
    # of each chain's own, so that a crossed or shifted chain cannot match
    head = "0000000011111111" + "01" * 8 + "0011" * 4
    patterns = {}
    for item in chains:
        generator = random.Random(1000 + item["chain"])
        tail = "".join(generator.choice("01") for _ in range(pattern_length - len(head)))
        patterns[item["chain"]] = head + tail

    lines = []
    chain_numbers = sorted(patterns)
    for cycle in range(cycles):
        row = ["0"] * width
        for chain in chain_numbers:
            pattern = patterns[chain]
            row[width - 1 - chain] = pattern[cycle] if cycle < pattern_length else "0"
        lines.append("".join(row))
    (work / "stimulus.txt").write_text("\n".join(lines) + "\n")

    clock_pins = ", ".join(f".{name}(clock)" for name in clocks)
    (work / "scan_tb.sv").write_text(f"""module scan_tb;
  localparam int Cycles = {cycles};
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [Cycles];
  integer cycle, response;

  scan_shift dut ({clock_pins}, .scan_in(scan_in), .scan_out(scan_out));

  // The clocks run at the 10 ns shift period. scan_in changes while they
  // are low, and scan_out is strobed 1 ns before the rising edge.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4ns $fwrite(response, "%b\\n", scan_out);
      #1ns clock = 1'b1;
      #5ns clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
""")
    return patterns, pattern_length, cycles


def prepare(arguments):
    work = Path(arguments.work)
    netlists = [Path(name) for name in arguments.netlists]
    design = Design(netlists)
    chains = trace_level(design)
    applied = None
    if arguments.break_case:
        applied = apply_break(design, chains, read_break(Path(arguments.break_case)))
        chains = trace_level(design)

    all_flops = scan_flops(design, design.top)
    on_chains = set()
    for item in chains:
        for _, _, path in item["reached"]:
            on_chains.add(path)
    off_chains = [path for path in all_flops if path not in on_chains]

    netlist_files, clocks, width, left_out = write_model(design, work)
    patterns, pattern_length, cycles = write_bench(work, clocks, width, chains, len(all_flops))
    record = {
        "level": design.top.name,
        "break": applied,
        "width": width,
        "cycles": cycles,
        "pattern_length": pattern_length,
        "flops": len(all_flops),
        "off_chains": off_chains,
        "plain_storage": plain_storage(design, design.top),
        "left_out": left_out,
        "chains": [{
            "chain": item["chain"],
            "length": len(item["stages"]) if item["stages"] else None,
            "inversions": item["inversions"],
            "hops": item["hops"],
            "clocks": item["clocks"],
            "error": item["error"],
            "pattern": patterns[item["chain"]],
        } for item in chains],
    }
    (work / "chains.json").write_text(json.dumps(record, indent=1))
    (work / "netlists.txt").write_text("".join(f"{path}\n" for path in netlist_files))
    print(f"level {design.top.name}, {len(chains)} chains, {len(all_flops)} scan flops, "
          f"clocks {' '.join(clocks)}")
    if applied:
        print(f"break: {applied}")
    for master, count in sorted(left_out.items()):
        print(f"not modelled: {count} {master}")


# Check

def check(arguments):
    work = Path(arguments.work)
    record = json.loads((work / "chains.json").read_text())
    width = record["width"]
    length = record["pattern_length"]
    rows = (work / "response.txt").read_text().split()
    if len(rows) != record["cycles"] or any(len(row) != width for row in rows):
        print(f"SCAN FLUSH FAIL: the bench wrote {len(rows)} of {record['cycles']} cycles")
        return 1

    print(f"{'chain':>5} {'clock':<6} {'length':>6} {'inversions':>10}  {'pattern out':<15} result")
    failed = []
    for item in record["chains"]:
        chain = item["chain"]
        pattern = item["pattern"]
        inverse = pattern.translate(str.maketrans("01", "10"))
        output = "".join(row[width - 1 - chain] for row in rows)

        seen = "never"
        for offset in range(len(output) - length + 1):
            window = output[offset:offset + length]
            if window == pattern:
                seen = f"{offset}, true"
                break
            if window == inverse:
                seen = f"{offset}, inverted"
                break

        note = ""
        if item["length"] is None:
            passed = False
            note = item["error"]
        else:
            expected = inverse if item["inversions"] % 2 else pattern
            passed = output[item["length"]:item["length"] + length] == expected
            if not passed:
                polarity = "inverted" if item["inversions"] % 2 else "true"
                note = f"expected after {item['length']} cycles, {polarity}"
            elif len(item["clocks"]) > 1:
                passed = False
                note = "mixes clocks " + ", ".join(item["clocks"])
            elif item["hops"]:
                note = "through " + ", ".join(item["hops"])
        if not passed:
            failed.append(chain)
        length_text = "-" if item["length"] is None else str(item["length"])
        inversions_text = "-" if item["inversions"] is None else str(item["inversions"])
        clock_text = {0: "-", 1: "".join(item["clocks"])}.get(len(item["clocks"]), "mixed")
        verdict = "PASS" if passed else "FAIL"
        line = f"{chain:>5} {clock_text:<6} {length_text:>6} {inversions_text:>10}  {seen:<15} {verdict}  {note}"
        print(line.rstrip())

    off_chains = record["off_chains"]
    if off_chains:
        shown = ", ".join(off_chains[:3])
        print(f"{len(off_chains)} of {record['flops']} scan flops are on no chain, such as {shown}")
    for master, count in sorted(record["plain_storage"].items()):
        print(f"flops without scan: {count} {master}")

    if failed or off_chains:
        reasons = []
        if failed:
            reasons.append(("chain " if len(failed) == 1 else "chains ") + ", ".join(map(str, failed)))
        if off_chains:
            reasons.append(f"{len(off_chains)} scan flops on no chain")
        print(f"SCAN FLUSH FAIL: {'; '.join(reasons)}")
        return 1
    total = sum(item["length"] for item in record["chains"])
    print(f"SCAN FLUSH PASS: {len(record['chains'])} chains, {total} flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--work", required=True)
    prepare_parser.add_argument("--break-case")
    prepare_parser.add_argument("netlists", nargs="+")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except NetlistError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1
    except Exception as error:
        print(f"SCAN FLUSH FAIL: {type(error).__name__} in {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
