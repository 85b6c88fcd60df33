#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py  :  functional ECO patch from net signatures
# ----------------------------------------------------------------------

import argparse
import fnmatch
import functools
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

# the kit's scan pins, which functional mode leaves out
SCAN_PINS = {"SCE", "SCD"}

# A net must take each value in this many patterns before its signature
# may stand for another net. A rare decode (one address of 2^15) looks
# constant to most patterns and would otherwise match any other rare net.
LEAST_ACTIVITY = 32

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "box"
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.sink_pins = []
        self.expressions = {}
        self.inputs = []


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "children": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = tokens[index + 2] if index + 2 < count else ""
            stack[-1]["attrs"][token] = value.strip('"')
            index += 3
            continue
        if following == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
            after = tokens[close + 1] if close + 1 < count else ""
            if after == "{":
                group = {"type": token, "args": args, "attrs": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
            continue
        index += 1
    return root


def read_liberty(path, masters, functional):
    with open(path) as source:
        root = liberty_groups(source.read())
    for library in root["children"]:
        for cell in library["children"]:
            if cell["type"] != "cell":
                continue
            master = Master(cell["args"][0])
            sequential = None
            enable_pin = None
            for group in cell["children"]:
                if group["type"] in ("pin", "bus"):
                    for name in group["args"]:
                        master.direction[name] = group["attrs"].get("direction", "")
                        if "function" in group["attrs"]:
                            master.function[name] = group["attrs"]["function"]
                        if group["attrs"].get("clock") == "true" or group["attrs"].get("clock_gate_clock_pin") == "true":
                            master.clock_pins.add(name)
                        if group["attrs"].get("clock_gate_enable_pin") == "true":
                            enable_pin = name
                elif group["type"] in ("ff", "latch", "statetable"):
                    sequential = group
            if not functional:
                masters[master.name] = master
                continue
            inputs = [pin for pin, direction in master.direction.items() if direction == "input"]
            outputs = [pin for pin, direction in master.direction.items() if direction == "output"]
            if "clock_gating_integrated_cell" in cell["attrs"]:
                master.kind = "gate"
                if enable_pin is None:
                    raise SystemExit(f"eco_cones: clock gate {master.name} names no enable pin")
                master.sink_pins = [enable_pin]
            elif sequential is not None and sequential["type"] == "ff":
                master.kind = "flop"
                clock = sequential["attrs"].get("clocked_on", "")
                master.clock_pins.add(clock)
                master.sink_pins = [pin for pin in inputs if pin not in master.clock_pins and pin not in SCAN_PINS]
            elif sequential is not None:
                master.kind = "latch"
            elif outputs and all(pin in master.function for pin in outputs):
                master.kind = "comb"
                master.expressions = {pin: liberty_expression(master.function[pin], inputs) for pin in outputs}
                master.inputs = inputs
            masters[master.name] = master


# ----------------------------------------------------------------------
# Liberty functions as Python expressions on bit vectors
# ----------------------------------------------------------------------

def liberty_expression(function, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!" or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise SystemExit(f"eco_cones: cannot read function {function}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif token in pins:
            value = f"p{pins.index(token)}"
        else:
            raise SystemExit(f"eco_cones: unknown pin {token} in function {function}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    text = parse_or()
    if position != len(tokens):
        raise SystemExit(f"eco_cones: cannot read function {function}")
    return text


# ----------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)
        self.driver = {net: ("port", net) for net in self.inputs}
        self.loads = defaultdict(list)

    def read(self, path):
        with open(path) as source:
            tokens = [token for token in VERILOG_TOKEN.findall(source.read()) if not token.startswith(("//", "/*"))]
        widths = {}
        position = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            nonlocal position
            token = tokens[position]
            if token == ")":
                return []
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            if "'" in token:
                position += 1
                size, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return ["$const1" if (number >> bit) & 1 else "$const0" for bit in reversed(range(int(size)))]
            position += 1
            net = name_of(token)
            if position < len(tokens) and tokens[position] == "[":
                net = f"{net}[{tokens[position + 1]}]"
                position += 3
            elif net in widths and widths[net] > 1:
                return [f"{net}[{bit}]" for bit in reversed(range(widths[net]))]
            return [net]

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = abs(high - low) + 1
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        widths[name] = width
                        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
                        if token == "input":
                            self.inputs.extend(bits)
                        elif token == "output":
                            self.outputs.extend(bits)
                    position += 1
                position += 1
                continue
            if token == "assign":
                raise SystemExit(f"eco_cones: {path} has an assign statement, which is not read")
            master = token
            name = name_of(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise SystemExit(f"eco_cones: cannot read {path} near {master} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"eco_cones: cannot read pins of {name} in {path}")
                pin = tokens[position + 1]
                position += 3
                bits = expression()
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 2
            self.instances[name] = Instance(master, name, pins)

    def bind(self, masters):
        self.masters = masters
        for inst in self.instances.values():
            master = masters.get(inst.master)
            for pin, net in inst.pins.items():
                base = pin.split("[")[0]
                direction = master.direction.get(base, "") if master else ""
                if net.startswith("$const"):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {self.path}")
                    self.driver[net] = (inst.name, pin)
                elif direction == "input":
                    self.loads[net].append((inst.name, pin))

    def kind(self, name):
        master = self.masters.get(self.instances[name].master)
        return master.kind if master else "box"

    def sinks(self, name):
        inst = self.instances[name]
        master = self.masters.get(inst.master)
        if master is None:
            return []
        if master.kind in ("flop", "gate"):
            return [pin for pin in master.sink_pins if pin in inst.pins]
        if master.kind == "box":
            return [pin for pin in inst.pins if master.direction.get(pin.split("[")[0]) == "input"]
        return []


# ----------------------------------------------------------------------
# Random-pattern simulation
# ----------------------------------------------------------------------

# A word is cut into blocks. In some, every input has the same chance of
# a 1 (1/2, or 1/16 to 15/16). In the others each bus of registers holds
# a small number, a number near all ones, or any number, so that decodes
# of a wide address against a constant are reached too (0x0005 of a
# 15-bit address then comes up in one pattern of 8 to 32).
BLOCKS = [1, 1, 1, 1, 2, -2, 3, -3, 4, -4, "bus", "bus", "bus", "bus", "bus", "bus"]
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]([^\[]*)$")


@functools.lru_cache(maxsize=None)
def bus_mode(seed, round_number, bus, position):
    choice = random.Random(f"{seed}/{round_number}/{bus}/{position}")
    return choice.choice(("small", "large", "any")), choice.randint(1, 5)


class Simulator:
    def __init__(self, netlist, holds, width):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.holds = holds
        self.nets = {}
        self.undriven = []
        self.compile()

    def index(self, net):
        if net not in self.nets:
            self.nets[net] = len(self.nets)
        return self.nets[net]

    def compile(self):
        netlist = self.netlist
        functions = {}
        self.sources = []
        self.constants = []
        steps = []
        waiting = {}
        users = defaultdict(list)
        for net in list(netlist.driver) + list(netlist.loads):
            self.index(net)
        self.constants = [(self.index("$const0"), 0), (self.index("$const1"), self.mask)]
        for net, (owner, pin) in netlist.driver.items():
            if owner == "port":
                self.sources.append((self.nets[net], f"port:{net}"))
                continue
            master = netlist.masters.get(netlist.instances[owner].master)
            if master is None or master.kind != "comb":
                self.sources.append((self.nets[net], f"{owner}/{pin}"))
        for net in netlist.loads:
            if net not in netlist.driver:
                self.undriven.append(net)
                self.constants.append((self.nets[net], 0))
        for inst in netlist.instances.values():
            master = netlist.masters.get(inst.master)
            if master is None or master.kind != "comb":
                continue
            for pin, text in master.expressions.items():
                if pin not in inst.pins or inst.pins[pin].startswith("$const"):
                    continue
                key = (master.name, pin)
                if key not in functions:
                    arguments = ", ".join(f"p{position}" for position in range(len(master.inputs)))
                    functions[key] = eval(f"lambda {arguments}: {text}", {"MASK": self.mask})
                if any(name not in inst.pins for name in master.inputs):
                    raise SystemExit(f"eco_cones: {inst.name} in {netlist.path} has an open input")
                inputs = [self.index(inst.pins[name]) for name in master.inputs]
                step = (functions[key], tuple(inputs), self.index(inst.pins[pin]))
                pending = 0
                for name in master.inputs:
                    net = inst.pins[name]
                    owner = netlist.driver.get(net)
                    if owner and owner[0] != "port" and netlist.kind(owner[0]) == "comb":
                        pending += 1
                        users[self.index(net)].append(step)
                waiting[step] = pending
                steps.append(step)

        # levelized order; a combinational loop leaves steps behind
        ready = [step for step in steps if waiting[step] == 0]
        order = []
        while ready:
            step = ready.pop()
            order.append(step)
            for user in users.get(step[2], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(steps):
            raise SystemExit(f"eco_cones: {netlist.path} has a combinational loop ({len(steps) - len(order)} cells)")
        self.order = order

    def source_value(self, key, seed, round_number):
        if key in self.holds:
            return self.mask if self.holds[key] else 0
        generator = random.Random(f"{seed}/{round_number}/{key}")
        words = [generator.getrandbits(self.width) for _ in range(4)]
        bus = BUS_BIT.match(key)
        size = self.width // len(BLOCKS)
        value = 0
        for position, depth in enumerate(BLOCKS):
            block = ((1 << size) - 1) << (position * size)
            if depth == "bus":
                combined = words[0]
                if bus:
                    mode, low_bits = bus_mode(seed, round_number, bus.group(1) + key[key.rfind("/"):], position)
                    if mode != "any" and int(bus.group(2)) >= low_bits:
                        combined = 0 if mode == "small" else self.mask
            else:
                combined = words[0]
                for word in words[1:abs(depth)]:
                    combined = combined & word if depth > 0 else combined | word
            value |= combined & block
        return value

    def run(self, seed, round_number, shared):
        values = [0] * len(self.nets)
        for position, value in self.constants:
            values[position] = value
        for position, key in self.sources:
            if key not in shared:
                shared[key] = self.source_value(key, seed, round_number)
            values[position] = shared[key]
        for function, inputs, output in self.order:
            values[output] = function(*[values[position] for position in inputs])
        return values

    # For each net, a bit for every listed source in its fan-in cone. A
    # start net can never depend on a register that the start lacks, so
    # this settles what rare patterns leave open.
    def support(self, keys):
        bits = {key: 1 << position for position, key in enumerate(keys)}
        masks = [0] * len(self.nets)
        for position, key in self.sources:
            masks[position] = bits.get(key, 0)
        for _, inputs, output in self.order:
            mask = 0
            for position in inputs:
                mask |= masks[position]
            masks[output] = mask
        return masks


class Signatures:
    def __init__(self, simulator):
        self.simulator = simulator
        count = len(simulator.nets)
        self.digest = [b""] * count
        self.ones = [0] * count
        self.patterns = 0

    def add(self, values):
        size = self.simulator.width // 8
        digest = self.digest
        ones = self.ones
        for position, value in enumerate(values):
            digest[position] = hashlib.blake2b(digest[position] + value.to_bytes(size, "little"), digest_size=16).digest()
            ones[position] += value.bit_count()
        self.patterns += self.simulator.width

    def of(self, net):
        position = self.simulator.nets.get(net)
        if position is None:
            return None
        return self.digest[position]

    def active(self, net):
        position = self.simulator.nets[net]
        ones = self.ones[position]
        return min(ones, self.patterns - ones) >= LEAST_ACTIVITY


# ----------------------------------------------------------------------
# Sinks and clocks
# ----------------------------------------------------------------------

PART = re.compile(r"_part\d+$")


def base_gate(name):
    return PART.sub("", name) if "_part" in name else name


def gate_copies(netlist):
    copies = defaultdict(list)
    for name in netlist.instances:
        if "_part" in name and netlist.kind(name) == "gate":
            copies[base_gate(name)].append(name)
    return copies


IGNORED = []


def sink_pairs(netlist):
    for name, inst in netlist.instances.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in IGNORED):
            continue
        for pin in netlist.sinks(name):
            yield name, pin, inst.pins[pin]


def added_sources(simulator, start):
    return sorted({key for _, key in simulator.sources
                   if not key.startswith("port:") and key.split("/")[0] not in start.instances})


def buffer_like(master):
    if master is None or master.kind != "comb" or len(master.inputs) != 1 or len(master.expressions) != 1:
        return None
    text = next(iter(master.expressions.values()))
    if text == "p0":
        return "buffer"
    if text == "(MASK ^ p0)":
        return "inverter"
    return None


def clock_source(netlist, name):
    inst = netlist.instances[name]
    master = netlist.masters.get(inst.master)
    pin = sorted(master.clock_pins)[0] if master and master.clock_pins else "CLK"
    return trace_clock(netlist, inst.pins.get(pin))


# the last clock gate before a clock pin, the root of its clock, and the
# parity of the inverters on the way
def trace_clock(netlist, net):
    gate = None
    inverted = 0
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return gate, f"port:{net}", inverted
        owner, out_pin = driver
        owner_master = netlist.masters.get(netlist.instances[owner].master)
        kind = buffer_like(owner_master)
        if kind is not None:
            inverted ^= kind == "inverter"
            net = netlist.instances[owner].pins.get(owner_master.inputs[0])
        elif owner_master is not None and owner_master.kind == "gate":
            if gate is None:
                gate = base_gate(owner)
            net = netlist.instances[owner].pins.get(sorted(owner_master.clock_pins)[0])
        else:
            return gate, f"{owner}/{out_pin}", inverted
    return gate, "unconnected", inverted


# the pad behind a clock root, through the test clock muxes, for reports
def clock_name(netlist, root):
    for _ in range(8):
        if root.startswith("port:") or "/" not in root:
            return root
        owner, _ = root.rsplit("/", 1)
        inst = netlist.instances[owner]
        if owner.startswith("u_pad_"):
            return owner[len("u_pad_"):]
        if owner.endswith("_mux.u_mux") and "A0" in inst.pins:
            root = trace_clock(netlist, inst.pins["A0"])[1]
            continue
        return owner
    return root


def common_prefix(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return length


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def eco_name(prefix, name):
    return prefix + name.strip("_")


# centres of the start's cells, in um
def read_places(path):
    places = {}
    with open(path) as source:
        for line in source:
            name, x, y = line.split()
            places[name.replace("\\[", "[").replace("\\]", "]")] = (float(x), float(y))
    return places


class Patch:
    def __init__(self, args, masters, start, new, start_sim, new_sim, start_sig, new_sig, differ):
        self.args = args
        self.masters = masters
        self.start = start
        self.new = new
        self.start_sig = start_sig
        self.new_sig = new_sig
        self.differ = differ
        self.twins = dict(pair.split("=") for pair in args.twin)
        self.lines = []
        self.net_map = {}
        self.new_nets = []
        self.new_cells = []
        self.reused = set()
        self.moves = []
        self.clock_lines = []
        self.reasons = Counter()
        self.choices = 0
        self.places = read_places(args.places) if args.places else {}
        self.start_names = set(start.instances)
        self.start_net_names = set(start.driver) | set(start.loads)
        self.candidates = self.reuse_candidates(start_sim)
        self.copies = gate_copies(start)
        self.new_sim = new_sim
        self.tainted = new_sim.support(added_sources(new_sim, start))

    # start nets that a new net may stand for, by signature
    def reuse_candidates(self, start_sim):
        start = self.start
        clock_nets = set()
        for name, inst in start.instances.items():
            master = self.masters.get(inst.master)
            if master is None:
                continue
            for pin in master.clock_pins:
                if pin in inst.pins:
                    clock_nets.add(inst.pins[pin])
            if master.kind == "gate":
                for pin, net in inst.pins.items():
                    if master.direction.get(pin) == "output":
                        clock_nets.add(net)
        candidates = defaultdict(list)
        for net in start.driver:
            if net in clock_nets or not start.loads.get(net):
                continue
            if not self.start_sig.active(net):
                continue
            candidates[self.start_sig.of(net)].append(net)
        return candidates

    # Among start nets alike, the one whose driver stands nearest the
    # logic that the cone feeds, so that repair buffers near it serve
    # again. Hold cells delay their net by about half a nanosecond, and a
    # net into a pad or an SRAM carries a port budget or a macro's setup,
    # so a cone is tapped elsewhere where it can be.
    def preference(self, net, anchor):
        owner, _ = self.start.driver[net]
        delayed = False
        distance = 0.0
        if owner != "port":
            master = self.masters.get(self.start.instances[owner].master)
            delayed = master is not None and master.name.startswith("sg13g2_dlygate")
            if anchor is not None and owner in self.places:
                x, y = self.places[owner]
                distance = abs(x - anchor[0]) + abs(y - anchor[1])
        loads = self.start.loads.get(net, [])
        boundary = any(self.start.kind(name) == "box" for name, _ in loads)
        return (delayed, boundary, distance, len(loads), net)

    def reads_new(self, net):
        return self.tainted[self.new_sim.nets[net]] != 0

    def match(self, net, hint, anchor):
        if not self.new_sig.active(net) or self.reads_new(net):
            return None
        found = self.candidates.get(self.new_sig.of(net))
        if not found:
            return None
        if hint in found:
            return hint
        if len(found) > 1:
            self.choices += 1
        return min(found, key=lambda candidate: self.preference(candidate, anchor))

    def fresh_net(self, name):
        net = eco_name(self.args.prefix, name)
        if net in self.start_net_names:
            raise SystemExit(f"eco_cones: new net {net} clashes with a net of the start")
        self.new_nets.append(net)
        return net

    # the start net that carries a new netlist's net, creating the cells
    # of its cone above the cut points
    def need(self, net, hint=None, anchor=None):
        if net in self.net_map:
            return self.net_map[net]
        if net.startswith("$const"):
            raise SystemExit(f"eco_cones: a new cell input is tied to a constant ({net}), which the patch does not create")
        reused = self.match(net, hint, anchor)
        if reused is not None:
            self.reused.add(reused)
            self.net_map[net] = reused
            return reused
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        owner, pin = driver
        if owner == "port":
            raise SystemExit(f"eco_cones: port {net} does not match its own net in the start")
        kind = self.new.kind(owner)
        if kind != "comb":
            if owner in self.start.instances:
                existing = self.start.instances[owner].pins.get(pin)
                if existing is None:
                    existing = self.fresh_net(net)
                    self.lines.append(f"net {odb_name(existing)}")
                    self.moves.append((owner, pin, existing, None))
                self.reused.add(existing)
                self.net_map[net] = existing
                return existing
            target = self.fresh_net(net)
            self.net_map[net] = target
            return target
        if self.reads_new(net):
            self.reasons["reads an added register"] += 1
        elif not self.new_sig.active(net):
            self.reasons["too rarely toggled to match"] += 1
        else:
            self.reasons["no start net alike"] += 1
        target = self.fresh_net(net)
        self.net_map[net] = target
        inst = self.new.instances[owner]
        master = self.masters[inst.master]
        name = eco_name(self.args.prefix, owner)
        if name in self.start_names:
            raise SystemExit(f"eco_cones: new cell {name} clashes with a cell of the start")
        self.new_cells.append(("cell", name, inst.master))
        self.lines.append(f"cell {odb_name(name)} {inst.master}")
        self.lines.append(f"net {odb_name(target)}")
        self.lines.append(f"connect {odb_name(name)} {pin} {odb_name(target)}")
        for input_pin in master.inputs:
            source = inst.pins.get(input_pin)
            if source is None:
                raise SystemExit(f"eco_cones: input {owner}/{input_pin} is open in the new netlist")
            self.lines.append(f"connect {odb_name(name)} {input_pin} {odb_name(self.need(source, None, anchor))}")
        return target

    # ------------------------------------------------------------------
    # Register comparison
    # ------------------------------------------------------------------

    def compare(self):
        start, new = self.start, self.new
        self.changed = []
        self.new_sequential = []
        for name, inst in new.instances.items():
            kind = new.kind(name)
            if kind not in ("flop", "gate", "box"):
                continue
            if name not in start.instances:
                if kind == "box":
                    raise SystemExit(f"eco_cones: {name} ({inst.master}) is new, and only registers and clock gates may be added")
                self.new_sequential.append(name)
                continue
            if kind != start.kind(name):
                raise SystemExit(f"eco_cones: {name} is a {kind} in the new netlist and a {start.kind(name)} in the start")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in IGNORED):
                continue
            for pin in new.sinks(name):
                key = (name, pin)
                if (self.differ.get(key, 0) or self.reads_new(inst.pins[pin])
                        or start.instances[name].pins.get(pin) is None):
                    self.changed.append((name, pin))
        removed = [name for name in start.instances
                   if start.kind(name) == "flop" and name not in new.instances]
        if removed:
            raise SystemExit(f"eco_cones: {len(removed)} registers of the start are not in the new netlist, such as {removed[0]}")
        missing_gates = {base_gate(name) for name in start.instances if start.kind(name) == "gate"} - set(new.instances)
        if missing_gates:
            raise SystemExit(f"eco_cones: clock gate {sorted(missing_gates)[0]} of the start is not in the new netlist")

    # ------------------------------------------------------------------
    # New registers and gates, with their clocks
    # ------------------------------------------------------------------

    def neighbours(self):
        groups = defaultdict(list)
        for name in self.new.instances:
            if self.new.kind(name) in ("flop", "gate"):
                groups[clock_source(self.new, name)].append(name)
        return groups

    def neighbour_of(self, name, groups):
        source = clock_source(self.new, name)
        kind = self.new.kind(name)
        best = None
        for other in groups[source]:
            if other == name or other not in self.start.instances:
                continue
            score = (self.new.kind(other) == kind, common_prefix(name, other), other)
            if best is None or score[:2] > best[:2] or (score[:2] == best[:2] and other < best[2]):
                best = score
        return source, best[2] if best else None

    def add_sequential(self):
        groups = self.neighbours()
        gate_outputs = {}
        ordered = sorted(self.new_sequential, key=lambda name: (self.new.kind(name) != "gate", name))
        for name in ordered:
            inst = self.new.instances[name]
            master = self.masters[inst.master]
            source, neighbour = self.neighbour_of(name, groups)
            gate, root, inverted = source
            if master.kind == "flop":
                if inst.master not in self.twins:
                    raise SystemExit(f"eco_cones: flop {name} ({inst.master}) has no scan twin")
                cell_master = self.twins[inst.master]
            else:
                cell_master = inst.master
            self.new_cells.append((master.kind, name, cell_master))
            self.lines.append(f"{'register' if master.kind == 'flop' else 'gate'} {odb_name(name)} {cell_master}")

            # clock: a new gate's own output, else the neighbour's clock net
            clock_pin = sorted(master.clock_pins)[0]
            if gate is not None and gate in gate_outputs and master.kind == "flop":
                clock_net = gate_outputs[gate]
                chosen = f"output of new gate {gate}"
            elif neighbour is not None:
                clock_net = self.start.instances[neighbour].pins[clock_pin]
                chosen = f"clock net of {neighbour}"
            else:
                raise SystemExit(f"eco_cones: no register of the start shares the clock of {name}")
            self.lines.append(f"connect {odb_name(name)} {clock_pin} {odb_name(clock_net)}")
            self.clock_lines.append((name, master.kind, clock_name(self.new, root), gate or "-", clock_net, chosen))

            # scan enable, and the reset as a hint, from the nearest relative
            relative = neighbour or self.relative_of(name)
            scan_net = self.start.instances[relative].pins.get("SCE") if relative else None
            if scan_net is None or not self.from_scan_enable(scan_net):
                raise SystemExit(f"eco_cones: no scan enable net found for {name}")
            self.lines.append(f"connect {odb_name(name)} SCE {odb_name(scan_net)}")

            anchor = self.places.get(relative)
            for pin in master.sink_pins:
                hint = self.start.instances[relative].pins.get(pin)
                net = self.need(inst.pins[pin], hint, anchor)
                self.lines.append(f"connect {odb_name(name)} {pin} {odb_name(net)}")
                if master.kind == "flop" and pin == "D":
                    self.lines.append(f"connect {odb_name(name)} SCD {odb_name(net)}")

            for pin, net in inst.pins.items():
                if master.direction.get(pin) != "output":
                    continue
                if master.kind == "gate":
                    target = self.fresh_net(net)
                    self.net_map[net] = target
                    gate_outputs[name] = target
                    self.lines.append(f"net {odb_name(target)} clock")
                    self.lines.append(f"connect {odb_name(name)} {pin} {odb_name(target)}")
                else:
                    target = self.net_map.get(net)
                    if target is None:
                        target = self.fresh_net(net)
                        self.net_map[net] = target
                    self.lines.append(f"net {odb_name(target)}")
                    self.lines.append(f"connect {odb_name(name)} {pin} {odb_name(target)}")

    # the start cell of the same kind whose name shares the longest prefix
    def relative_of(self, name):
        kind = self.new.kind(name)
        best = None
        for other in self.start.instances:
            if self.start.kind(other) != kind or base_gate(other) != other:
                continue
            score = (common_prefix(name, other), other)
            if best is None or score[0] > best[0]:
                best = score
        return best[1] if best else None

    # the scan enable pad's net through buffers and inverter pairs
    def from_scan_enable(self, net):
        pad = f"u_pad_{self.args.scan_enable}"
        inverted = False
        for _ in range(64):
            driver = self.start.driver.get(net)
            if driver is None or driver[0] == "port":
                return False
            owner, _ = driver
            if owner == pad:
                return not inverted
            master = self.masters.get(self.start.instances[owner].master)
            kind = buffer_like(master)
            if kind is None:
                return False
            inverted ^= kind == "inverter"
            net = self.start.instances[owner].pins[master.inputs[0]]
        return False

    # ------------------------------------------------------------------
    # Changed sinks of start cells
    # ------------------------------------------------------------------

    def move_changed(self):
        for name, pin in self.changed:
            new_net = self.new.instances[name].pins[pin]
            target = self.need(new_net, None, self.places.get(name))
            cells = [name] + sorted(self.copies.get(name, []))
            for cell in cells:
                old = self.start.instances[cell].pins.get(pin)
                self.moves.append((cell, pin, target, old))

    def write(self, path):
        # the new cells and nets come first, so that every move finds its net
        body = list(self.lines)
        for cell, pin, target, old in self.moves:
            body.append(f"move {odb_name(cell)} {pin} {odb_name(target)}")
        with open(path, "w") as out:
            out.write(f"# functional patch of {self.new.path} on {self.start.path}, written by scripts/eco_cones.py\n")
            for line in body:
                out.write(line + "\n")


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def load(args, paths):
    masters = {}
    read_liberty(args.liberty[0], masters, functional=True)
    for path in args.liberty[1:]:
        read_liberty(path, masters, functional=False)
    netlists = []
    for path in paths:
        netlist = Netlist(path)
        netlist.bind(masters)
        netlists.append(netlist)
    return masters, netlists


def holds_of(args):
    holds = {}
    for item in args.hold:
        key, value = item.split("=")
        holds[key] = int(value)
    return holds


# signatures of every net in both netlists, and for every sink of the
# second the count of patterns in which the first disagrees
def simulate_pair(args, first, second, seed):
    holds = holds_of(args)
    rounds = max(1, args.patterns // args.width)
    first_sim = Simulator(first, holds, args.width)
    second_sim = Simulator(second, holds, args.width)
    first_sig = Signatures(first_sim)
    second_sig = Signatures(second_sim)
    pairs = []
    copies = gate_copies(first)
    for name, pin, net in sink_pairs(second):
        others = [name] + copies.get(name, [])
        for other in others:
            inst = first.instances.get(other)
            if inst is None or pin not in inst.pins:
                continue
            pairs.append(((other, pin), first_sim.nets[inst.pins[pin]], second_sim.nets[net]))
    differ = Counter()
    for round_number in range(rounds):
        shared = {}
        first_values = first_sim.run(seed, round_number, shared)
        second_values = second_sim.run(seed, round_number, shared)
        for key, first_net, second_net in pairs:
            difference = (first_values[first_net] ^ second_values[second_net]).bit_count()
            if difference:
                differ[key] += difference
        first_sig.add(first_values)
        second_sig.add(second_values)
    return first_sim, second_sim, first_sig, second_sig, differ, rounds * args.width


def command_patch(args):
    masters, (start, new) = load(args, [args.start, args.new])
    start_sim, new_sim, start_sig, new_sig, differ, patterns = simulate_pair(args, start, new, args.seed)
    patch = Patch(args, masters, start, new, start_sim, new_sim, start_sig, new_sig, differ)
    patch.compare()
    patch.add_sequential()
    patch.move_changed()
    patch.write(args.out)

    # sinks of each clock net once the new cells hang on it
    sinks = Counter()
    for _, _, _, _, net, _ in patch.clock_lines:
        sinks[net] += 1
    for net in sinks:
        sinks[net] += len(start.loads.get(net, []))
    with open(args.clock_list, "w") as out:
        out.write("# new clock sinks and gates on provisional clock nets, which the clock stage chooses again\n")
        out.write(f"# {'instance':<52} {'kind':<5} {'domain':<10} {'gate':<34} {'clock net':<42} {'sinks':>5}  chosen as\n")
        for name, kind, domain, gate, net, chosen in patch.clock_lines:
            out.write(f"{name:<54} {kind:<5} {domain:<10} {gate:<34} {net:<42} {sinks[net]:>5}  {chosen}\n")

    registers = sorted({name for name, _ in patch.changed if start.kind(name) == "flop"})
    gates = sorted({name for name, _ in patch.changed if start.kind(name) == "gate"})
    others = sorted({name for name, _ in patch.changed if start.kind(name) == "box"})
    added = Counter(master for _, _, master in patch.new_cells)
    with open(args.report, "w") as out:
        out.write(f"patterns {patterns}, seed {args.seed}\n")
        out.write(f"undriven nets read as 0: start {len(start_sim.undriven)}, new {len(new_sim.undriven)}\n\n")
        out.write("changed sinks of start cells (pin, patterns that differ, reads a new register)\n")
        for name, pin in patch.changed:
            reads = "yes" if patch.reads_new(new.instances[name].pins[pin]) else "no"
            out.write(f"  {name:<60} {pin:<8} {differ.get((name, pin), 0):>7} {reads}\n")
        out.write("\nnew registers and clock gates\n")
        for kind, name, master in patch.new_cells:
            if kind != "cell":
                out.write(f"  {name:<60} {master}\n")
        out.write("\nreused start nets (cut points)\n")
        for net in sorted(patch.reused):
            out.write(f"  {net}\n")
        out.write("\ncombinational cells copied, by why their output net is new\n")
        for reason, count in sorted(patch.reasons.items()):
            out.write(f"  {reason:<32} {count}\n")
        out.write("\ncells added by master\n")
        for master, count in sorted(added.items()):
            out.write(f"  {master:<24} {count}\n")

    print(f"eco_cones: {patterns} patterns, {len(registers)} changed registers, {len(gates)} changed clock gates, "
          f"{len(others)} other changed cells, {len(patch.new_sequential)} new registers and gates")
    print(f"eco_cones: {sum(added.values())} cells added, {len(patch.new_nets)} new nets, "
          f"{len(patch.reused)} start nets reused as cut points ({patch.choices} chosen among several alike), "
          f"{len(patch.moves)} start pins moved")
    reasons = ", ".join(f"{count} {reason}" for reason, count in sorted(patch.reasons.items()))
    print(f"eco_cones: copied cells, {reasons or 'none'}")


def command_check(args):
    masters, (result, new, start) = load(args, [args.result, args.new, args.start])
    result_sim, new_sim, _, _, differ, patterns = simulate_pair(args, result, new, args.seed)

    # which added registers each sink reads, on both sides
    added = added_sources(new_sim, start)
    result_support = result_sim.support(added)
    new_support = new_sim.support(added)

    failures = []
    compared = 0
    for name, pin, net in sink_pairs(new):
        if name not in result.instances:
            failures.append(f"{name} is missing from the result")
            continue
        compared += 1
        result_net = result.instances[name].pins.get(pin)
        if result_net is None:
            failures.append(f"{name}/{pin} is open in the result")
        elif differ.get((name, pin), 0):
            failures.append(f"{name}/{pin} differs in {differ[(name, pin)]} of {patterns} patterns")
        elif new_support[new_sim.nets[net]] != result_support[result_sim.nets[result_net]]:
            failures.append(f"{name}/{pin} reads other added registers than in the new netlist")
    for name in result.instances:
        if result.kind(name) == "gate" and base_gate(name) != name and differ.get((name, "GATE"), 0):
            failures.append(f"{name}/GATE differs from {base_gate(name)} in {differ[(name, 'GATE')]} patterns")

    # registers and gates on both sides, behind the same gate and clock root
    sequential = {name for name in new.instances if new.kind(name) in ("flop", "gate")}
    for name in result.instances:
        kind = result.kind(name)
        if kind == "flop" and name not in sequential:
            failures.append(f"register {name} of the result is not in the new netlist")
        if kind == "gate" and base_gate(name) not in sequential:
            failures.append(f"clock gate {name} of the result is not in the new netlist")
    clocks = 0
    for name in sorted(sequential):
        if name not in result.instances:
            failures.append(f"{name} is missing from the result")
            continue
        expected = clock_source(new, name)
        found = clock_source(result, name)
        clocks += 1
        if expected[0] != found[0] or expected[2] != found[2] or clock_name(new, expected[1]) != clock_name(result, found[1]):
            failures.append(f"{name} is clocked through {found[0]} from {found[1]}, the new netlist through {expected[0]} from {expected[1]}")

    for failure in failures[:40]:
        print(f"eco_cones: FAIL {failure}")
    if failures:
        print(f"eco_cones: FAIL check, {len(failures)} faults in {compared} sink pins and {clocks} register and gate clocks")
        sys.exit(1)
    print(f"eco_cones: PASS check, {compared} sink pins equal in {patterns} patterns and in what they read of "
          f"{len(added)} added sources, {clocks} register and gate clocks alike")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("patch", "check"):
        command = sub.add_parser(name)
        command.add_argument("--new", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--hold", nargs="*", default=[])
        command.add_argument("--patterns", type=int, default=131072)
        command.add_argument("--width", type=int, default=8192)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--ignore", nargs="*", default=[])
    patch = sub.choices["patch"]
    patch.add_argument("--start", required=True)
    patch.add_argument("--twin", nargs="+", required=True)
    patch.add_argument("--scan-enable", required=True)
    patch.add_argument("--prefix", default="eco1_")
    patch.add_argument("--places")
    patch.add_argument("--out", required=True)
    patch.add_argument("--report", required=True)
    patch.add_argument("--clock-list", required=True)
    check = sub.choices["check"]
    check.add_argument("--result", required=True)
    check.add_argument("--start", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    IGNORED.extend(args.ignore)
    if args.command == "patch":
        command_patch(args)
    else:
        command_check(args)


if __name__ == "__main__":
    main()
