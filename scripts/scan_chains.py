#!/usr/bin/env python3
"""Scan chain tracing, bench setup and report for the scan shift check."""

import argparse
import gzip
import json
import re
import sys


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line, match.start(), match.end()))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line, match.start(), match.end()))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h" and not re.search(r"[xz?]", digits):
        bits = bin(int(digits, 16))[2:]
    elif base == "d" or base == "o":
        bits = bin(int(digits, 10 if base == "d" else 8))[2:]
    else:
        raise NetlistError(f"line {line}: constant {text} not supported")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    """A flat structural netlist, every connection reduced to single bits."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.index = 0
        self.widths = {}
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []
        self.parse()

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        self.take("(")
        while self.peek()[1] != ")":
            token = self.take()
            if token[0] != "name":
                raise NetlistError(f"line {token[2]}: port list holds {token[1]!r}")
            self.port_order.append(token[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif token[1] == "assign":
                self.parse_assign()
            elif token[0] == "name":
                self.parse_instance()
            else:
                raise NetlistError(f"line {token[2]}: cannot read statement {token[1]!r}")
        if self.index != len(self.tokens):
            raise NetlistError(f"line {self.peek()[2]}: more than one module; only flat netlists are read")
        for name in self.port_order:
            if name not in self.ports:
                raise NetlistError(f"port {name} has no direction")
        clashes = sorted(name for name in self.instances if name in self.widths)
        if clashes:
            raise NetlistError(f"{len(clashes)} instances share their name with a net, which Verilog forbids, "
                               f"first {clashes[0]} on line {self.instances[clashes[0]]['line']}")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def parse_declaration(self):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        width = self.parse_range()
        while True:
            name = self.take()[1]
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        width = self.widths[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse_expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(token[1], token[2])
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: cannot read connection {token[1]!r}")
        self.take()
        name = token[1]
        if self.peek()[1] != "[":
            return self.bits_of(name)
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        else:
            low = high
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse_assign(self):
        line = self.take("assign")[2]
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
        self.aliases.extend(zip(left, right))

    def parse_instance(self):
        _, cell, line, start, _ = self.take()
        name = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on instance {name}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.parse_expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[4]
        if name in self.instances:
            raise NetlistError(f"line {line}: instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins, "line": line, "span": (start, end)}


# Cell classes

def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


def is_plain_sequential(cell):
    return re.match(r"(DFF|DHL|DLL)", cell) is not None


def buffer_kind(cell, ports):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if cell not in ports or len(ports[cell]) != 2:
        return None
    if re.match(r"(BUF|HB)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


def is_clock_gate(cell):
    return cell.startswith("ICG")


class Design:
    """Connectivity of the netlist with cell pin directions."""

    def __init__(self, netlist, cell_ports):
        self.netlist = netlist
        self.ports = cell_ports
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)

        self.drivers = {}
        self.loads = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.bits_of(name):
                net = self.find(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        for name, instance in netlist.instances.items():
            cell = instance["cell"]
            if cell not in cell_ports:
                raise NetlistError(f"line {instance['line']}: no Liberty or model for cell {cell}")
            for pin, bits in instance["pins"].items():
                if pin not in cell_ports[cell]:
                    raise NetlistError(f"line {instance['line']}: cell {cell} has no pin {pin}")
                direction, width = cell_ports[cell][pin]
                if len(bits) != width:
                    raise NetlistError(f"line {instance['line']}: pin {name}/{pin} has {len(bits)} bits, not {width}")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.add_driver(net, (name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def cell(self, instance):
        return self.netlist.instances[instance]["cell"]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance]["pins"].get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    def output_pin(self, instance):
        for pin, (direction, _) in self.ports[self.cell(instance)].items():
            if direction == "output":
                return pin
        return None

    def input_pin(self, instance):
        for pin, (direction, _) in self.ports[self.cell(instance)].items():
            if direction == "input":
                return pin
        return None

    def source(self, net):
        """Port or cell pin behind a net, through buffers and inverters, with the inversion count."""
        inversions = 0
        for _ in range(10000):
            if net is None:
                return None, inversions
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            kind = buffer_kind(self.cell(driver[0]), self.ports)
            if kind is None:
                return driver, inversions
            inversions += kind
            net = self.pin_net(driver[0], self.input_pin(driver[0]))
        raise NetlistError(f"buffer loop behind net {net}")

    def clock_root(self, instance, pin):
        """Clock port that reaches a pin, through buffers, inverters and clock gates."""
        net = self.pin_net(instance, pin)
        inversions = 0
        for _ in range(10000):
            driver, count = self.source(net)
            inversions += count
            if driver is None:
                return None, "no driver"
            if driver[0] == "port":
                return driver[1], inversions
            if driver[0] == "constant":
                return None, f"tied to {driver[1]}"
            if not is_clock_gate(self.cell(driver[0])):
                return None, f"driven by {self.cell(driver[0])} {driver[0]}"
            net = self.pin_net(driver[0], "CLK")
        raise NetlistError(f"clock gate loop before {instance}")

    def chain_sinks(self, net):
        """Scan inputs and scan output ports that a net reaches through buffers."""
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        sinks.append((load, inversions))
                    continue
                instance, pin = load
                cell = self.cell(instance)
                if is_scan_flop(cell) and pin == "SI":
                    sinks.append((load, inversions))
                    continue
                kind = buffer_kind(cell, self.ports)
                if kind is not None:
                    pending.append((self.pin_net(instance, self.output_pin(instance)), inversions + kind))
        return sinks


# Chain tracing

def trace(design):
    netlist = design.netlist
    problems = []
    scan_in = netlist.bits_of("scan_in") if "scan_in" in netlist.ports else []
    scan_out = netlist.bits_of("scan_out") if "scan_out" in netlist.ports else []
    count = len(scan_in)
    if count == 0 or len(scan_out) != count or f"scan_in[{count - 1}]" not in scan_in \
            or f"scan_out[{count - 1}]" not in scan_out:
        raise NetlistError(f"scan ports are not two vectors of one width ({len(scan_in)} and {len(scan_out)} bits)")

    # Scan enable
    scan_flops = sorted(name for name, instance in netlist.instances.items() if is_scan_flop(instance["cell"]))
    if "scan_en" not in netlist.ports or not design.loads.get(design.find("scan_en")):
        problems.append("scan_en is not connected")
    off_scan_en = []
    for flop in scan_flops:
        driver, inversions = design.source(design.pin_net(flop, "SE"))
        if driver != ("port", "scan_en") or inversions % 2:
            off_scan_en.append(flop)
    if off_scan_en:
        problems.append(f"{len(off_scan_en)} scan flops have SE off scan_en, first {off_scan_en[0]}")

    # Chains
    chains = []
    owner = {}
    for index in range(count):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        chain = {"index": index, "stages": [], "inversions": 0, "problems": [], "domain": None}
        chains.append(chain)
        net = design.find(port_in)
        if not design.loads.get(net):
            chain["problems"].append(f"{port_in} is not connected")
            continue
        if design.drivers.get(design.find(port_out)) is None:
            chain["problems"].append(f"{port_out} is not driven")
            continue
        while True:
            sinks = design.chain_sinks(net)
            where = chain["stages"][-1] if chain["stages"] else port_in
            if not sinks:
                chain["problems"].append(f"broken after {where}: it reaches no scan input or scan output")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[0][1] if sink[0][0] == "port" else sink[0][0] for sink in sinks[:3])
                chain["problems"].append(f"forks after {where} into {names}")
                break
            (sink, inversions), = sinks
            chain["inversions"] += inversions
            if sink[0] == "port":
                if sink[1] != port_out:
                    chain["problems"].append(f"ends on {sink[1]}")
                break
            flop = sink[0]
            if flop in owner:
                chain["problems"].append(f"reaches {flop} a second time (chain {owner[flop]})")
                break
            owner[flop] = index
            chain["stages"].append(flop)
            if design.pin_net(flop, "QN") is not None:
                net = design.pin_net(flop, "QN")
                chain["inversions"] += 1
            elif design.pin_net(flop, "Q") is not None:
                net = design.pin_net(flop, "Q")
            else:
                chain["problems"].append(f"broken at {flop}: its output is not connected")
                break

        # Clock domain
        domains = {}
        unclocked = []
        for flop in chain["stages"]:
            root, inversions = design.clock_root(flop, "CLK")
            if root is None:
                unclocked.append(f"{flop} ({inversions})")
                continue
            edge = inversions % 2
            if design.cell(flop).startswith("SDFL"):
                edge ^= 1
            domain = root if edge == 0 else f"{root} falling"
            domains.setdefault(domain, []).append(flop)
        if len(domains) > 1:
            mixed = ", ".join(f"{domain} ({len(flops)})" for domain, flops in domains.items())
            chain["problems"].append(f"mixes clock domains: {mixed}")
        if len(domains) == 1:
            chain["domain"] = next(iter(domains))
        if unclocked:
            chain["problems"].append(f"has {len(unclocked)} flops without a clock port, first {unclocked[0]}")
        if not chain["stages"] and not chain["problems"]:
            chain["problems"].append("has no scan flop")
        chain["length"] = len(chain["stages"])
        chain["parity"] = chain["inversions"] % 2

    for chain in chains:
        for problem in chain["problems"]:
            problems.append(f"chain {chain['index']} {problem}")
    unchained = [flop for flop in scan_flops if flop not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")

    # Facts for the report
    gates = [name for name, instance in netlist.instances.items() if is_clock_gate(instance["cell"])]
    gates_on_scan_en = 0
    for gate in gates:
        driver, inversions = design.source(design.pin_net(gate, "SE"))
        if driver == ("port", "scan_en") and inversions % 2 == 0:
            gates_on_scan_en += 1
    plain = sum(1 for instance in netlist.instances.values() if is_plain_sequential(instance["cell"]))
    # scan_mode is held at 1 in shift but may have no loads, since no test
    # logic reads it while every scan flop has a synchronous reset.
    mode_loads = len(design.loads.get(design.find("scan_mode"), [])) if "scan_mode" in netlist.ports else None
    resets = [name for name in netlist.port_order if name.endswith("rst_n")]
    facts = {
        "resets": resets,
        "scan_flops": len(scan_flops),
        "plain_sequential": plain,
        "clock_gates": len(gates),
        "clock_gates_on_scan_en": gates_on_scan_en,
        "scan_mode_loads": mode_loads,
    }
    return chains, problems, facts


# Simulation setup

# Yosys makes no model of a cell described by a statetable, so every clock
# gate gets this one once its Liberty confirms the latch type.
CLOCK_GATE_MODEL = """module {cell} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

"""


def clock_gate_kinds(cells, libraries):
    """Check that every clock gate cell is a latch gate ahead of an AND, as the model assumes."""
    kinds = {}
    wanted = set(cells)
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            current = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    current = match.group(1) if match.group(1) in wanted else None
                    continue
                if current:
                    match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                    if match:
                        kinds[current] = match.group(1)
    return kinds


def write_bench_setup(design, chains, clocks, directory):
    netlist = design.netlist
    longest = max(chain["length"] for chain in chains)
    edges = longest + 32
    lines = [
        f"localparam CHAINS = {len(chains)};",
        f"localparam CLOCKS = {len(clocks)};",
        f"localparam EDGES = {edges};",
        "",
        "reg [CLOCKS-1:0] clocks;",
        "reg [CHAINS-1:0] scan_data;",
        "wire [CHAINS-1:0] scan_result;",
        "integer chain_length [0:CHAINS-1];",
        "integer chain_parity [0:CHAINS-1];",
        "",
        "task load_chains;",
        "    begin",
    ]
    for chain in chains:
        lines.append(f"        chain_length[{chain['index']}] = {chain['length']};")
        lines.append(f"        chain_parity[{chain['index']}] = {chain['parity']};")
    lines.append("    end")
    lines.append("endtask")
    lines.append("")

    # Outputs other than scan_out are watched for unknowns
    outputs = [name for name in netlist.port_order if netlist.ports[name] == "output" and name != "scan_out"]
    for name in outputs:
        width = netlist.widths[name]
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"wire {range_text}out_{name};")
    lines.append("")

    connections = []
    for name in netlist.port_order:
        if name == "scan_in":
            connections.append(".scan_in(scan_data)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_result)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in clocks:
            connections.append(f".{name}(clocks[{clocks.index(name)}])")
        elif name.endswith("rst_n"):
            connections.append(f".{name}(1'b1)")
        elif netlist.ports[name] == "output":
            connections.append(f".{name}(out_{name})")
        else:
            connections.append(f".{name}({{{len(netlist.bits_of(name))}{{1'b0}}}})")
    lines.append(f"{netlist.module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append(");")
    lines.append("")

    lines.append("task count_unknown_outputs(output integer unknown);")
    lines.append("    begin")
    lines.append("        unknown = 0;")
    for name in outputs:
        lines.append(f"        if (^out_{name} === 1'bx) begin")
        lines.append(f"            $display(\"UNKNOWN output {name} %b\", out_{name});")
        lines.append("            unknown = unknown + 1;")
        lines.append("        end")
    lines.append("    end")
    lines.append("endtask")
    with open(f"{directory}/scan_setup.vh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cell_ports_from_json(path):
    modules = json.load(open(path))["modules"]
    ports = {}
    for name, module in modules.items():
        ports[name] = {pin: (port["direction"], len(port["bits"])) for pin, port in module["ports"].items()}
    return ports


def command_trace(arguments):
    cell_ports = cell_ports_from_json(arguments.ports)
    result = {"netlist": arguments.netlist, "problems": [], "chains": [], "facts": {}}
    try:
        netlist = Netlist(arguments.netlist)
        design = Design(netlist, cell_ports)
        chains, problems, facts = trace(design)
        result.update(chains=chains, problems=problems, facts=facts)
    except NetlistError as error:
        problems = [str(error)]
    if not problems:
        cells = sorted({instance["cell"] for instance in netlist.instances.values()})
        gates = [cell for cell in cells if is_clock_gate(cell)]
        kinds = clock_gate_kinds(gates, arguments.liberty)
        for gate in gates:
            if kinds.get(gate) != "latch_posedge_precontrol":
                problems.append(f"clock gate {gate} is {kinds.get(gate, 'not in the Liberty files')}, not a rising-edge latch gate")
        macros = [cell for cell in cells if cell in arguments.macro]
        with open(f"{arguments.directory}/clock_gates.v", "w") as handle:
            for gate in gates:
                handle.write(CLOCK_GATE_MODEL.format(cell=gate))
        with open(f"{arguments.directory}/macros.txt", "w") as handle:
            handle.write("\n".join(macros) + "\n")
        clocks = sorted({chain["domain"].split()[0] for chain in chains})
        falling = [chain["index"] for chain in chains if chain["domain"].endswith("falling")]
        if falling:
            problems.append(f"chains {falling} shift on the falling edge, which the bench does not drive")
        write_bench_setup(design, chains, clocks, arguments.directory)
    result["problems"] = problems
    with open(f"{arguments.directory}/trace.json", "w") as handle:
        json.dump(result, handle, indent=1)
    for problem in problems:
        print(f"TRACE: {problem}")
    return 1 if problems else 0


# Damaged copies

def rewrite_pin(netlist, instance, pin, net):
    start, end = instance["span"]
    statement = netlist.text[start:end]
    vector = re.fullmatch(r"(.*)\[\d+\]", net)
    if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) \
            or (vector and netlist.widths.get(vector.group(1))):
        name = net
    else:
        name = f"\\{net} "
    pattern = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    changed, count = pattern.subn(lambda match: f".{pin}({name})", statement, count=1)
    if count != 1:
        raise NetlistError(f"line {instance['line']}: pin {pin} not found")
    return changed


def command_damage(arguments):
    cell_ports = cell_ports_from_json(arguments.ports)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cell_ports)
    chains, problems, _ = trace(design)
    if problems:
        raise NetlistError("the netlist to damage has scan faults already")
    edits = {}
    first = chains[0]
    middle = first["stages"][len(first["stages"]) // 2]

    if arguments.kind == "cut":
        edits[middle] = rewrite_pin(netlist, netlist.instances[middle], "SI", "1'b0")
        note = f"scan input of {middle} (chain 0) tied low"
    elif arguments.kind == "swap":
        clock = design.clock_root(middle, "CLK")[0]
        other = next(chain for chain in chains if design.clock_root(chain["stages"][0], "CLK")[0] != clock)
        partner = other["stages"][len(other["stages"]) // 2]
        bits = {flop: netlist.instances[flop]["pins"]["SI"][0] for flop in (middle, partner)}
        edits[middle] = rewrite_pin(netlist, netlist.instances[middle], "SI", bits[partner])
        edits[partner] = rewrite_pin(netlist, netlist.instances[partner], "SI", bits[middle])
        note = f"{middle} (chain 0) and {partner} (chain {other['index']}) swapped"
    else:
        # The fine gates leave synthesis with SE on a tie cell, which is the
        # fault scan insertion must repair, so one gate goes back to that.
        tie = next(name for name, instance in sorted(netlist.instances.items())
                   if instance["cell"].startswith("TIELO"))
        low = netlist.instances[tie]["pins"]["L"][0]
        gate = None
        for flop in first["stages"]:
            driver, _ = design.source(design.pin_net(flop, "CLK"))
            if driver and driver[0] != "port" and is_clock_gate(design.cell(driver[0])):
                gate = driver[0]
                break
        if gate is None:
            raise NetlistError("chain 0 has no flop behind a clock gate")
        edits[gate] = rewrite_pin(netlist, netlist.instances[gate], "SE", low)
        note = f"test pin of clock gate {gate} (chain 0) tied low"

    pieces = []
    position = 0
    for name in sorted(edits, key=lambda name: netlist.instances[name]["span"][0]):
        start, end = netlist.instances[name]["span"]
        pieces.append(netlist.text[position:start])
        pieces.append(edits[name])
        position = end
    pieces.append(netlist.text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"DAMAGE: {note}")
    return 0


# Report

def command_report(arguments):
    trace_result = json.load(open(arguments.trace))
    log = []
    if arguments.log:
        try:
            log = open(arguments.log).read().splitlines()
        except OSError:
            log = []

    # Simulation lines
    simulation = {}
    unknown_outputs = []
    outputs_reported = False
    status = None
    pattern = None
    for line in log:
        fields = line.split()
        if fields[:1] == ["CHAIN"]:
            simulation[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))
        elif fields[:2] == ["UNKNOWN", "output"]:
            unknown_outputs.append(fields[2])
        elif fields[:2] == ["OUTPUTS", "unknown"]:
            outputs_reported = True
        elif fields[:1] == ["PATTERN"]:
            pattern = dict(zip(fields[1::2], fields[2::2]))
        elif fields[:2] == ["SCAN", "SHIFT"]:
            status = fields[2]

    # Verdict per chain
    failures = list(trace_result["problems"])
    simulated = not trace_result["problems"]
    rows = []
    for chain in trace_result["chains"]:
        index = chain["index"]
        values = simulation.get(index)
        if chain["problems"]:
            result = "broken"
        elif not simulated:
            result = "not simulated"
        elif values is None:
            result = "no result"
            failures.append(f"chain {index} has no simulation result")
        elif values["mismatches"] == "0" and values["unknown"] == "0" and int(values["checked"]) >= 32:
            result = f"pass ({values['checked']} bits)"
        else:
            result = (f"fail ({values['mismatches']} wrong and {values['unknown']} unknown of "
                      f"{values['checked']} bits, first at edge {values['first']})")
            failures.append(f"chain {index} {result}")
        parity = "inverted" if chain.get("parity") else "true"
        rows.append((str(index), chain.get("domain") or "-", str(chain.get("length", 0)), parity, result))

    if simulated:
        if arguments.reason:
            failures.append(arguments.reason)
        if not outputs_reported:
            failures.append("the simulation did not check the output ports")
        for name in unknown_outputs:
            failures.append(f"output {name} is unknown after the flush")
        if status != "PASS" and not failures:
            failures.append("the simulation ended without its pass line")

    # Report
    facts = trace_result.get("facts") or {}
    report = [f"Scan shift check of {trace_result['netlist']}", ""]
    if facts:
        resets = ", ".join(facts["resets"]) or "none"
        report.append(f"Shift mode: scan_en and scan_mode at 1, resets ({resets}) held inactive at 1, "
                      "other inputs at 0, each chain's clock at 10 ns.")
        report.append(f"Scan flops {facts['scan_flops']}, other flops and latches {facts['plain_sequential']}, "
                      f"clock gates {facts['clock_gates']} ({facts['clock_gates_on_scan_en']} with SE on scan_en), "
                      f"loads on scan_mode {facts['scan_mode_loads']}.")
    if pattern:
        report.append(f"Pattern: {pattern['edges']} rising edges of pseudo-random bits per chain, seed {pattern['seed']}.")
    report.append("")
    header = ("chain", "domain", "length", "parity", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        report.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    report.append("")
    for failure in failures:
        report.append(f"FAIL {failure}")
    report.append("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    text = "\n".join(report) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("--ports", required=True)
    command.add_argument("--liberty", nargs="*", default=[])
    command.add_argument("--macro", nargs="*", default=[])
    command.add_argument("--directory", required=True)

    command = commands.add_parser("damage")
    command.add_argument("kind", choices=["cut", "swap", "gate"])
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--ports", required=True)

    command = commands.add_parser("report")
    command.add_argument("trace")
    command.add_argument("--log")
    command.add_argument("--reason")
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handler = {"trace": command_trace, "damage": command_damage, "report": command_report}[arguments.command]
    try:
        return handler(arguments)
    except NetlistError as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
