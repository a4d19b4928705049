#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,:;=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

# cells that a chain may pass through: input pin, output pin, inversion
PASSING = [
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "A", "Y", 0),
    (re.compile(r"^INV\w*_ASAP7_75t_\w+$"), "A", "Y", 1),
    (re.compile(r"^D[HL]Lx\w*_ASAP7_75t_\w+$"), "D", "Q", 0),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|`[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        part = tokens[position:end]
        position = end + 1
        return part

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            module = None
            position += 1
        elif token == "module":
            part = statement()
            module = Module(part[1])
            module.ports = [name for name in part[2:] if name not in "(),"]
            modules[module.name] = module
        elif module is None:
            fail(f"{path}: text outside a module near '{' '.join(tokens[position:position + 8])}'")
        elif token in DECLARATIONS:
            part = statement()
            bits = None
            names = part[1:]
            if names and names[0] == "[":
                bits = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if bits:
                    module.ranges[name] = bits
        elif token == "assign":
            part = statement()
            equal = part.index("=")
            module.assigns.append((part[1:equal], part[equal + 1:]))
        else:
            part = statement()
            if len(part) > 2 and part[1] == "#":
                depth, end = 0, 2
                while end == 2 or depth:
                    depth += {"(": 1, ")": -1}.get(part[end], 0)
                    end += 1
                part = part[:1] + part[end:]
            if len(part) < 3 or part[2] != "(" or part[-1] != ")":
                fail(f"{path}: unparsed statement in {module.name}: {' '.join(part[:12])}")
            connections = {}
            index = 3
            while index < len(part) - 1:
                if part[index] == ",":
                    index += 1
                    continue
                if part[index] != "." or part[index + 2] != "(":
                    fail(f"{path}: {part[1]} is not connected by name")
                depth = 1
                end = index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(part[end], 0)
                    end += 1
                connections[part[index + 1]] = part[index + 3:end - 1]
                index = end
            module.instances.append((part[0], part[1], connections))
    return modules


def declared_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def expression_bits(module, tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{number >> i & 1}" for i in range(int(width) - 1, -1, -1)]
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
                index += 6
            else:
                bits.append(f"{token}[{tokens[index + 2]}]")
                index += 4
        else:
            bits += declared_bits(module, token)
            index += 1
    return bits


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.pins = []
        self.top_bits = {}
        self.constants = {"1'b0": self.new(), "1'b1": self.new()}
        scope = {}
        for port in modules[top].ports:
            for bit in declared_bits(modules[top], port):
                scope[bit] = self.new()
                self.top_bits[bit] = scope[bit]
        self.elaborate(modules[top], "", scope)

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def elaborate(self, module, prefix, scope):
        def net(bit):
            if bit in self.constants:
                return self.constants[bit]
            if bit not in scope:
                scope[bit] = self.new()
            return scope[bit]

        for left, right in module.assigns:
            left, right = expression_bits(module, left), expression_bits(module, right)
            if len(left) != len(right):
                fail(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.parent[self.find(net(a))] = self.find(net(b))

        for master, name, connections in module.instances:
            if master in self.modules:
                child = self.modules[master]
                child_scope = {}
                for port, expression in connections.items():
                    outer = expression_bits(module, expression)
                    inner = declared_bits(child, port)
                    if outer and len(outer) != len(inner):
                        fail(f"{prefix}{name}: port {port} has {len(inner)} bits, connected to {len(outer)}")
                    for a, b in zip(inner, outer):
                        child_scope[a] = net(b)
                self.elaborate(child, f"{prefix}{name}/", child_scope)
            elif SCAN_FLOP.match(master) or any(rule[0].match(master) for rule in PASSING):
                pins = {}
                for pin, expression in connections.items():
                    bits = expression_bits(module, expression)
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                self.pins.append((prefix + name, master, pins))


def trace_chains(design, scan_in, scan_out):
    sinks = {}
    for instance, master, pins in design.pins:
        for pin, net in pins.items():
            sinks.setdefault(design.find(net), []).append((instance, master, pin, pins))
    ends = {design.find(design.top_bits[bit]): bit for bit in scan_out}

    def next_stop(net, inversion):
        found = []
        pending = [(design.find(net), inversion)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                found.append(("port", ends[net], None, inversion))
            for instance, master, pin, pins in sinks.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    output = "QN" if "QN" in pins else "Q"
                    found.append(("flop", instance, pins.get(output), inversion ^ (output == "QN")))
                for pattern, source, target, inverts in PASSING:
                    if pattern.match(master) and pin == source and target in pins:
                        pending.append((design.find(pins[target]), inversion ^ inverts))
        return found

    chains = []
    used = set()
    for chain, (first, last) in enumerate(zip(scan_in, scan_out)):
        net = design.top_bits[first]
        inversion = 0
        flops = []
        while True:
            found = next_stop(net, inversion)
            where = f"after {flops[-1]}" if flops else f"at {first}"
            if len(found) != 1:
                stops = ", ".join(item[1] for item in found) or "nothing"
                fail(f"chain {chain} {where} reaches {stops}")
            kind, name, net, inversion = found[0]
            if kind == "port":
                if name != last:
                    fail(f"chain {chain} ends on {name}, not {last}")
                break
            if name in used:
                fail(f"chain {chain} reaches {name} a second time")
            if net is None:
                fail(f"chain {chain}: {name} has no connected output")
            used.add(name)
            flops.append(name)
        if not flops:
            fail(f"chain {chain} holds no scan flop")
        chains.append((len(flops), inversion))
    flop_count = sum(1 for _, master, _ in design.pins if SCAN_FLOP.match(master))
    return chains, flop_count - len(used)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--clock", action="append", default=[], help="clock input, toggled while shifting")
parser.add_argument("--set", action="append", default=[], help="PORT=VALUE, held while shifting; other inputs are 0")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
parser.add_argument("--out", default="build/scan_shift")
parser.add_argument("--extra", type=int, default=100, help="bits compared past the longest chain")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

modules = {}
for path in arguments.netlist + arguments.model:
    if not os.path.isfile(path):
        fail(f"missing {path}")
for path in arguments.netlist:
    modules.update(parse(path))
if arguments.top not in modules:
    fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
top = modules[arguments.top]

# chains from the netlist
scan_in = declared_bits(top, arguments.scan_in)[::-1]
scan_out = declared_bits(top, arguments.scan_out)[::-1]
if arguments.scan_in not in top.directions or len(scan_in) != len(scan_out):
    fail(f"{arguments.top} has no matching {arguments.scan_in} and {arguments.scan_out} ports")
design = Design(modules, arguments.top)
chains, unchained = trace_chains(design, scan_in, scan_out)
for chain, (length, inversion) in enumerate(chains):
    print(f"chain {chain}: {length} flops, {'inverting' if inversion else 'not inverting'}")
print(f"scan flops outside every chain: {unchained}")

# bench header
held = {}
for item in arguments.set:
    port, value = item.split("=")
    held[port] = int(value)
for port in arguments.clock + list(held):
    if top.directions.get(port) != "input":
        fail(f"{arguments.top} has no input {port}")
longest = max(length for length, _ in chains)
lines = [f"localparam int CHAINS = {len(chains)};",
         f"localparam int CYCLES = {longest + arguments.extra};",
         "int length [CHAINS];",
         "bit invert [CHAINS];",
         "logic [CHAINS-1:0] shift_in = '0;",
         "wire [CHAINS-1:0] shift_out;",
         "initial begin"]
lines += [f"  length[{chain}] = {length}; invert[{chain}] = {inversion};" for chain, (length, inversion) in enumerate(chains)]
lines.append("end")
for port in top.ports:
    width = ""
    if port in top.ranges:
        width = "[{}:{}] ".format(*top.ranges[port])
    if port in arguments.clock:
        lines.append(f"wire {width}{port} = shift_clock;")
    elif top.directions[port] == "input" and port != arguments.scan_in:
        lines.append(f"wire {width}{port} = {held.get(port, 0)};")
    else:
        lines.append(f"wire {width}{port};")
for chain, (first, last) in enumerate(zip(scan_in, scan_out)):
    lines.append(f"assign {first} = shift_in[{chain}];")
    lines.append(f"assign shift_out[{chain}] = {last};")
connections = ", ".join(f".{port}({port})" for port in top.ports)
lines.append(f"{arguments.top} dut ({connections});")
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "chains.svh"), "w") as header:
    header.write("\n".join(lines) + "\n")

# simulation
models = subprocess.run([os.path.join(HERE, "..", "xcheck", "cell_models.sh"), os.path.join(arguments.out, "models")],
                        capture_output=True, text=True)
if models.returncode != 0:
    fail(models.stderr)
compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", arguments.out,
                   "-o", os.path.join(arguments.out, "scan_shift.vvp")] + models.stdout.split() + \
                  arguments.netlist + arguments.model + [os.path.join(HERE, "scan_shift_tb.sv")]
try:
    with open(os.path.join(arguments.out, "compile.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode:
            fail(f"iverilog failed, see {log.name}")
    with open(os.path.join(arguments.out, "sim.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", os.path.join(arguments.out, "scan_shift.vvp")],
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"time-out after {arguments.timeout} s")

verdicts = []
with open(os.path.join(arguments.out, "sim.log")) as log:
    for line in log:
        if line.startswith("SCAN"):
            print(line.rstrip())
            verdicts.append(line.strip())
if result.returncode != 0 or not verdicts or verdicts[-1] != "SCAN SHIFT PASS":
    fail(f"simulation did not pass, see {log.name}")
