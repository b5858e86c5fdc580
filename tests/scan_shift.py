#!/usr/bin/env python3
"""Scan-shift simulation of the gate-level netlist through every chain.

Usage: tests/scan_shift.py --level chip [--netlist build/vtx_chip/final.v] [--lane build/vtx_lane/final.v]
       tests/scan_shift.py --level lane [--netlist build/vtx_lane/final.v]
"""
import argparse
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(LIBS, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
UDP_MODELS = os.path.join(LIBS, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
IO_MODELS = os.path.join(LIBS, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_MODELS = os.path.join(LIBS, "sg13g2_sram", "verilog")

# shift mode of the specification
CHAINS = 4
SPREAD = 0.05
PERIOD_NS = 40.0
INPUT_DELAY_NS = 10.0
OUTPUT_DELAY_NS = 10.0
RESET_NS = 100.0
EXTRA_BITS = 64

# The kit's flop models switch Q in the same time step as their clock, so in
# Icarus a flop behind a deeper branch of the clock tree can capture the new
# value of its neighbour. Every flop and latch output gets this delay instead.
Q_DELAY_NS = 0.1

LEVELS = {
    "chip": {
        "top": "vtx_chip",
        "netlist": "build/vtx_chip/final.v",
        "mode": {"test_mode": 1, "scan_en": 1},
        "idle": {"spi_cs_n": 1, "rst_n": 1},
        "clock": "clk",
        "reset": "rst_n",
        "scan_in": "rx_data[{}]",
        "scan_out": "tx_data[{}]",
    },
    "lane": {
        "top": "vtx_lane",
        "netlist": "build/vtx_lane/final.v",
        "mode": {"scan_en": 1},
        "idle": {"rst_n": 1},
        "clock": "clk",
        "reset": "rst_n",
        "scan_in": "scan_in[{}]",
        "scan_out": "scan_out[{}]",
    },
}

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
PAD_IN = re.compile(r"sg13g2_IOPadIn$")
PAD_OUT = re.compile(r"sg13g2_IOPadOut\d+mA$")
PASSIVE = re.compile(r"bondpad_\w+$")
SYNC_FIRST_STAGE = re.compile(r"sync\.stage1(\[|\$|$)")

failures = []


class NetlistError(Exception):
    pass


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def fail_all(text, names):
    if names:
        fail(f"{len(names)} {text}: {', '.join(names[:3])}{', ...' if len(names) > 3 else ''}")


# netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            tokens.append(("name", "\\" + escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("punct", other))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        value, width = int(text), 32
    else:
        width = int(size) if size else 32
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "").lower()
        if base == "b":
            bits = digits
        elif base == "h" and not set(digits) & set("xz?"):
            bits = bin(int(digits, 16))[2:]
        elif base == "d":
            bits = bin(int(digits))[2:]
        else:
            raise NetlistError(f"unsupported constant {text}")
        bits = bits.rjust(width, "0")[-width:]
        return ["'" + bit.replace("?", "z") for bit in bits]
    return ["'" + bit for bit in bin(value)[2:].rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{text}' at token {self.position}")
        self.position += 1
        return text

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take().lstrip("\\"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token == ";":
                continue
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected '{separator}' in the declaration of {name}")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
        kind, text = self.tokens[self.position]
        self.take()
        if kind == "number":
            return constant_bits(text)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{text}' in an expression")
        if self.peek() != "[":
            return module.bits(text)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{text}[{high}]"]

    def assign(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns.append((target, source))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.path}: {name} connects its pins by position")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name.lstrip("\\"), pins))


def read_netlist(path):
    if not os.path.exists(path):
        raise NetlistError(f"{path} does not exist")
    with open(path) as handle:
        return Parser(tokenize(handle.read()), path).modules()


# cell models

MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
            for pin in names.split(","):
                pin = pin.strip()
                if msb:
                    high, low = int(msb), int(lsb)
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        self.pins[f"{pin}[{index}]"] = direction
                else:
                    self.pins[pin] = direction
                self.pins.setdefault(pin + "#width", (int(msb) - int(lsb) + 1) if msb else 1)
        self.sequential = ("ihp_dff" in body or "ihp_latch" in body) and "GCLK" not in self.pins
        self.scan = {"SCD", "SCE", "CLK"} <= set(self.pins)
        self.clock_gate = "GCLK" in self.pins
        if PAD_IN.match(name):
            self.pins["pad"] = "input"
        elif PAD_OUT.match(name):
            self.pins["pad"] = "output"

    def width(self, pin):
        return self.pins.get(pin + "#width", 0)


def read_models(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"cell model {path} does not exist")
        with open(path) as handle:
            text = handle.read()
        for name, _, body in MODEL.findall(text):
            cells[name] = Cell(name, body)
    return cells


def passive_cells(modules, cells, folder):
    """Bond pads have no model in the kit. They get empty modules, so the
    simulation compiles, and pins that neither drive nor load a net."""
    pins = {}
    for module in modules.values():
        for cell, _, connections in module.instances:
            if cell not in cells and PASSIVE.match(cell):
                pins.setdefault(cell, set()).update(connections)
    if not pins:
        return []
    path = os.path.join(folder, "passive_cells.v")
    with open(path, "w") as handle:
        handle.write("// generated by tests/scan_shift.py\n")
        for cell, names in sorted(pins.items()):
            cells[cell] = Cell(cell, "".join(f"inout {name};\n" for name in sorted(names)))
            for name in names:
                cells[cell].pins[name] = "passive"
            handle.write(f"module {cell} ({', '.join(sorted(names))});\n")
            handle.write("".join(f"    inout {name};\n" for name in sorted(names)))
            handle.write("endmodule\n")
    return [path]


def block_cell(module):
    body = ""
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            raise NetlistError(f"port {port} of {module.name} has no direction")
        bounds = module.ranges.get(port)
        body += f"{direction} [{bounds[0]}:{bounds[1]}] {port};\n" if bounds else f"{direction} {port};\n"
    return Cell(module.name, body)


# flattened design

class Design:
    def __init__(self, modules, cells, top):
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            model = cells[cell]
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                direction = model.pins.get(pin)
                if direction in ("output", "inout"):
                    self.drivers.setdefault(net, []).append((name, pin))
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = self.find(bit)
                direction = self.top.directions[port]
                self.ports[bit] = net
                if direction in ("input", "inout"):
                    self.drivers.setdefault(net, []).append(("", bit))
                if direction in ("output", "inout"):
                    self.loads.setdefault(net, []).append(("", bit))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 and not net.startswith("'"):
                raise NetlistError(f"net {net} has {len(drivers)} drivers")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay the root of their class
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, modules, module, prefix, bindings):
        def net_name(bit):
            return bit if bit.startswith("'") else prefix + bit

        for bit, outer in bindings.items():
            self.join(outer, net_name(bit))
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(net_name(left), net_name(right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits for {len(formal)}")
                    for inner, outer in zip(formal, bits):
                        child_bindings[inner] = net_name(outer)
                self.flatten(modules, child, path + "/", child_bindings)
                continue
            model = self.cells.get(cell)
            if model is None:
                if any(pins.values()):
                    raise NetlistError(f"{path}: no simulation model for cell {cell}")
                continue
            flat = {}
            for pin, bits in pins.items():
                width = model.width(pin)
                if width == 0:
                    raise NetlistError(f"{path}: cell {cell} has no pin {pin}")
                if not bits:
                    continue
                if len(bits) != width:
                    raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits for {width}")
                if pin in model.pins:
                    flat[pin] = net_name(bits[0])
                else:
                    names = [name for name in model.pins if name.startswith(pin + "[")]
                    for formal, bit in zip(names, bits):
                        flat[formal] = net_name(bit)
            self.instances[path] = (cell, flat)

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if drivers else None


# values that shift mode holds constant

class Shift:
    def __init__(self, design, mode):
        self.design = design
        self.mode = mode
        self.values = {}

    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        result = None
        if net.startswith("'"):
            result = {"'0": 0, "'1": 1}.get(net)
        elif depth < 200:
            driver = self.design.driver(net)
            if driver and driver[0] == "":
                result = self.mode.get(re.sub(r"\[\d+\]$", "", driver[1]))
            elif driver:
                instance, pin = driver
                cell = self.design.instances[instance][0]
                source = through(self.design, instance, pin)
                if cell.startswith("sg13g2_tiehi"):
                    result = 1
                elif cell.startswith("sg13g2_tielo"):
                    result = 0
                elif source:
                    value = self.value(source[0], depth + 1)
                    result = None if value is None else value ^ source[1]
                elif MUX.match(cell):
                    select = self.value(self.design.net(instance, "S"), depth + 1)
                    if select is not None:
                        result = self.value(self.design.net(instance, "A1" if select else "A0"), depth + 1)
        self.values[net] = result
        return result


def through(design, instance, pin):
    """Input net and inversion of a buffer, inverter or pad whose output is pin."""
    cell = design.instances[instance][0]
    if BUFFER.match(cell) and pin == "X":
        return design.net(instance, "A"), 0
    if INVERTER.match(cell) and pin == "Y":
        return design.net(instance, "A"), 1
    if PAD_IN.match(cell) and pin == "p2c":
        return design.net(instance, "pad"), 0
    if PAD_OUT.match(cell) and pin == "pad":
        return design.net(instance, "c2p"), 0
    return None


def forward(design, shift, instance, pin):
    """Output net and inversion of a cell that passes pin on in shift mode."""
    cell = design.instances[instance][0]
    if BUFFER.match(cell) and pin == "A":
        return design.net(instance, "X"), 0
    if INVERTER.match(cell) and pin == "A":
        return design.net(instance, "Y"), 1
    if PAD_IN.match(cell) and pin == "pad":
        return design.net(instance, "p2c"), 0
    if PAD_OUT.match(cell) and pin == "c2p":
        return design.net(instance, "pad"), 0
    if MUX.match(cell) and pin in ("A0", "A1"):
        select = shift.value(design.net(instance, "S"))
        if select is not None and pin == ("A1" if select else "A0"):
            return design.net(instance, "X"), 0
    return None


def trace_back(design, shift, net, clock):
    """Source of a clock or scan enable net through buffers, inverters, pads and,
    for a clock, through clock gates and test muxes. Returns (source, inversion, problem)."""
    inversion = 0
    for _ in range(200):
        driver = design.driver(net)
        if driver is None:
            return net, inversion, "undriven"
        instance, pin = driver
        if instance == "":
            return pin, inversion, None
        cell = design.instances[instance][0]
        source = through(design, instance, pin)
        if source:
            net, inversion = source[0], inversion ^ source[1]
        elif clock and design.cells[cell].clock_gate:
            enables = [design.net(instance, name) for name in ("GATE", "SCE") if design.net(instance, name)]
            if 1 not in [shift.value(enable) for enable in enables]:
                return instance, inversion, f"clock gate {instance} is not held open in shift mode"
            net = design.net(instance, "CLK")
        elif clock and MUX.match(cell):
            select = shift.value(design.net(instance, "S"))
            if select is None:
                return instance, inversion, f"clock mux {instance} has no fixed select in shift mode"
            net = design.net(instance, "A1" if select else "A0")
        else:
            return instance, inversion, f"driven by {cell} {instance}"
    return net, inversion, "loop"


# chains

def scan_sinks(design, shift, net, outputs):
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversion = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "":
                if pin in outputs:
                    sinks.append(("port", pin, inversion))
                continue
            cell = design.cells[design.instances[instance][0]]
            if cell.scan and pin == "SCD":
                sinks.append(("flop", instance, inversion))
                continue
            step = forward(design, shift, instance, pin)
            if step and step[0]:
                stack.append((step[0], inversion ^ step[1]))
    return sinks


def trace_chain(design, shift, start, outputs):
    """Flops of a chain from its scan input port, in shift order. Returns the
    flops with their inversion, the output port reached and the inversion there."""
    flops = []
    members = set()
    nets = [(design.ports[start], 0)]
    inversion = 0
    while True:
        sinks = []
        for net, polarity in nets:
            sinks += [(kind, name, polarity ^ flip) for kind, name, flip in scan_sinks(design, shift, net, outputs)]
        where = flops[-1][0] if flops else start
        if not sinks:
            fail(f"chain from {start} stops after {where}, whose output reaches no scan input")
            return flops, None, inversion
        if len(sinks) > 1:
            names = ", ".join(name for _, name, _ in sinks[:4])
            fail(f"chain from {start} forks after {where} into {len(sinks)} scan inputs ({names})")
            return flops, None, inversion
        kind, name, flip = sinks[0]
        inversion ^= flip
        if kind == "port":
            return flops, name, inversion
        if name in members:
            fail(f"chain from {start} loops back to {name}")
            return flops, None, inversion
        members.add(name)
        flops.append((name, inversion))
        nets = [(design.net(name, "Q"), 0)]
        if design.net(name, "Q_N"):
            nets.append((design.net(name, "Q_N"), 1))
        nets = [(net, polarity) for net, polarity in nets if net]


def shift_latency(edges):
    """Cycles from a bit driven after a rising clk edge to its strobe at the
    chain output. A falling-edge flop captures half a cycle after the one before."""
    time = 0.0
    for edge in edges:
        time = math.floor(time) + 1 if edge == "rise" else math.floor(time + 0.5) + 0.5
    return math.floor(time)


def check_structure(design, shift, level):
    settings = LEVELS[level]
    outputs = {settings["scan_out"].format(index) for index in range(CHAINS)}
    for name in list(outputs) + [settings["scan_in"].format(index) for index in range(CHAINS)]:
        if name not in design.ports:
            raise NetlistError(f"{settings['top']} has no port {name}")

    # every register is a scan flop
    scan_flops = set()
    plain = []
    for name, (cell, _) in sorted(design.instances.items()):
        model = design.cells[cell]
        if model.sequential and not model.scan:
            plain.append(f"{name} ({cell})")
        elif model.scan:
            scan_flops.add(name)
    fail_all("registers are not scan flops", plain)

    # clock edge and scan enable of each scan flop
    edges = {}
    clocks = []
    enables = []
    for name in sorted(scan_flops):
        source, inversion, problem = trace_back(design, shift, design.net(name, "CLK"), True)
        if problem or source != settings["clock"]:
            clocks.append(f"{name} ({problem or source})")
        edges[name] = "fall" if inversion else "rise"
        source, inversion, problem = trace_back(design, shift, design.net(name, "SCE"), False)
        if problem or source != "scan_en" or inversion:
            enables.append(f"{name} ({problem or source}{', inverted' if inversion else ''})")
    fail_all(f"scan flops are not clocked from {settings['clock']} in shift mode", clocks)
    fail_all("scan flops do not take their scan enable from scan_en", enables)

    chains = []
    placed = {}
    for index in range(CHAINS):
        start = settings["scan_in"].format(index)
        expected = settings["scan_out"].format(index)
        flops, end, inversion = trace_chain(design, shift, start, outputs)
        if end is not None and end != expected:
            fail(f"chain from {start} leaves on {end}, not {expected}")
        for name, _ in flops:
            if name in placed:
                fail(f"{name} is on chains {placed[name]} and {index}")
            placed[name] = index
        if flops and SYNC_FIRST_STAGE.search(flops[-1][0]):
            fail(f"chain {index} ends on the synchronizer's first stage {flops[-1][0]}")
        rising = False
        for name, _ in flops:
            if edges.get(name) == "fall" and rising:
                fail(f"chain {index} passes from a rising-edge flop to the falling-edge {name}")
                break
            rising = rising or edges.get(name) == "rise"
        segments = {}
        for name, _ in flops:
            block = name.rsplit("/", 1)[0] if "/" in name else ""
            segments[block] = segments.get(block, 0) + 1
        chains.append({
            "index": index, "start": start, "end": end, "flops": flops,
            "inversion": inversion, "complete": end == expected,
            "latency": shift_latency([edges.get(name, "rise") for name, _ in flops]),
            "falling": sum(1 for name, _ in flops if edges.get(name) == "fall"),
            "segments": segments,
        })

    fail_all("scan flops are on no chain", sorted(scan_flops - set(placed)))
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) and (max(lengths) - min(lengths)) / max(lengths) > SPREAD:
        fail(f"chain lengths {' '.join(map(str, lengths))} differ by more than {100 * SPREAD:.0f}%")
    return chains, len(scan_flops)


# testbench

TESTBENCH = """\
// generated by tests/scan_shift.py
`timescale 1ns/10ps

module scan_shift_tb;

    localparam real PERIOD = {period};
    localparam integer CHAINS = {chains};
    localparam integer CYCLES = {cycles};

    reg clk = 1'b0;
{declarations}
    reg [0:{last_bit}] pattern [0:CHAINS-1];
    integer latency [0:CHAINS-1];
    integer length [0:CHAINS-1];
    reg inversion [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer start_unknown [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    reg [CHAINS-1:0] chain_in;
    wire [CHAINS-1:0] chain_out;
    reg expected;
    integer cycle;
    integer chain;

{top} dut (
{connections}
    );

{scan_wiring}

    always #(PERIOD / 2) clk = ~clk;

    initial begin
{setup}
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            start_unknown[chain] = 0;
            first_error[chain] = -1;
        end
        chain_in = 0;

        // reset
{reset}
        repeat (4) @(posedge clk);

        // shift mode, entered while clk is low so that the test clock muxes make no edge
        @(negedge clk);
        #1;
{enter_mode}
        repeat (2) @(posedge clk);

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #({input_delay});
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                chain_in[chain] = cycle < length[chain] + {extra} ? pattern[chain][cycle] : 1'b0;
            #(PERIOD - {input_delay} - {output_delay});
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                // ahead of the pattern the chain shows its state from before shift mode, where flops
                // without reset and registers behind a macro not yet read hold X, so these bits fail nothing
                if (cycle < latency[chain] && chain_out[chain] !== 1'b0 && chain_out[chain] !== 1'b1) begin
                    start_unknown[chain] = start_unknown[chain] + 1;
                end else if (chain_out[chain] !== 1'b0 && chain_out[chain] !== 1'b1) begin
                    unknown[chain] = unknown[chain] + 1;
                    if (first_error[chain] < 0)
                        first_error[chain] = cycle;
                end else if (cycle >= latency[chain] && cycle < latency[chain] + length[chain] + {extra}) begin
                    expected = pattern[chain][cycle - latency[chain]] ^ inversion[chain];
                    checked[chain] = checked[chain] + 1;
                    if (chain_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= 3)
                            $display("mismatch chain %0d cycle %0d: expected %b, got %b", chain, cycle, expected, chain_out[chain]);
                        if (first_error[chain] < 0)
                            first_error[chain] = cycle;
                    end
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("result chain %0d checked %0d mismatches %0d unknown %0d start_unknown %0d first_error %0d",
                chain, checked[chain], mismatches[chain], unknown[chain], start_unknown[chain], first_error[chain]);
        $display("result done");
        $finish;
    end

endmodule
"""


def derived_cell_models(folder):
    """The kit's cell models with a delay on every flop and latch output."""
    path = os.path.join(folder, "cells_q_delay.v")
    with open(CELL_MODELS[0]) as handle:
        text = handle.read()

    def delay(match):
        body = match.group(0)
        if "ihp_dff" in body or ("ihp_latch" in body and "GCLK" not in body):
            body = re.sub(r"\bbuf\s*\((Q_N|Q)\s*,", r"buf #(`SCAN_Q_DELAY) (\1,", body)
            body = re.sub(r"\bnot\s*\((Q_N|Q)\s*,", r"not #(`SCAN_Q_DELAY) (\1,", body)
        return body

    text, count = re.subn(r"^\s*module\s+sg13g2_\w+.*?^\s*endmodule", delay, text, flags=re.S | re.M)
    if "`SCAN_Q_DELAY" not in text:
        raise NetlistError("no flop output found in the cell models to delay")
    with open(path, "w") as handle:
        handle.write("// generated by tests/scan_shift.py from the kit's cell models\n")
        handle.write(f"`define SCAN_Q_DELAY {Q_DELAY_NS}\n")
        handle.write(text)
    return path


def write_testbench(folder, design, level, chains, seed):
    settings = LEVELS[level]
    top = design.top
    rng = random.Random(seed)
    lengths = [len(chain["flops"]) for chain in chains]
    last_bit = max(lengths) + EXTRA_BITS - 1
    cycles = max(chain["latency"] + len(chain["flops"]) + EXTRA_BITS for chain in chains)

    scan_inputs = {settings["scan_in"].format(index): index for index in range(CHAINS)}
    scan_outputs = {settings["scan_out"].format(index): index for index in range(CHAINS)}
    declarations, connections, wiring, setup = [], [], [], []
    for port in top.ports:
        direction = top.directions[port]
        bounds = top.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        if port == settings["clock"]:
            connections.append(f"        .{port}(clk)")
            continue
        declarations.append(f"    {'reg' if direction == 'input' else 'wire'}{width} {port};")
        connections.append(f"        .{port}({port})")
        for bit in top.bits(port):
            if direction == "input" and bit in scan_inputs:
                wiring.append(f"    always @(*) {bit} = chain_in[{scan_inputs[bit]}];")
            elif direction == "input":
                name = re.sub(r"\[\d+\]$", "", bit)
                value = settings["idle"].get(name, 0)
                setup.append(f"        {bit} = 1'b{value};")
            elif bit in scan_outputs:
                wiring.append(f"    assign chain_out[{scan_outputs[bit]}] = {bit};")

    for index, chain in enumerate(chains):
        bits = "".join(str(rng.randint(0, 1)) for _ in range(len(chain["flops"]) + EXTRA_BITS))
        bits = bits.ljust(last_bit + 1, "0")
        setup.append(f"        pattern[{index}] = {last_bit + 1}'b{bits};")
        setup.append(f"        latency[{index}] = {chain['latency']};")
        setup.append(f"        length[{index}] = {len(chain['flops'])};")
        setup.append(f"        inversion[{index}] = 1'b{chain['inversion']};")

    reset = [f"        {settings['reset']} = 1'b0;", f"        #({RESET_NS});", f"        {settings['reset']} = 1'b1;"]
    enter = [f"        {name} = 1'b{value};" for name, value in settings["mode"].items()]
    text = TESTBENCH.format(
        period=PERIOD_NS, chains=CHAINS, cycles=cycles, last_bit=last_bit, top=top.name,
        declarations="\n".join(declarations), connections=",\n".join(connections),
        scan_wiring="\n".join(wiring), setup="\n".join(setup), reset="\n".join(reset),
        enter_mode="\n".join(enter), input_delay=INPUT_DELAY_NS, output_delay=OUTPUT_DELAY_NS,
        extra=EXTRA_BITS)
    path = os.path.join(folder, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, cycles


def simulate(folder, sources, timeout):
    binary = os.path.join(folder, "scan_shift.vvp")
    log = os.path.join(folder, "simulation.log")
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-o", binary, "-s", "scan_shift_tb"] + sources
    compiled = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                if "sorry: ifnone with an edge-sensitive path" not in line]
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    if compiled.returncode != 0:
        raise NetlistError("iverilog failed: " + "; ".join(messages[-5:]))
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"simulation timed out after {timeout} s, log in {log}")
    with open(log) as handle:
        text = handle.read()
    if run.returncode != 0 or "result done" not in text:
        raise NetlistError(f"simulation did not finish (exit {run.returncode}), log in {log}")
    results = {}
    for chain, checked, mismatches, unknown, start_unknown, first in re.findall(
            r"^result chain (\d+) checked (\d+) mismatches (\d+) unknown (\d+) start_unknown (\d+) first_error (-?\d+)",
            text, re.M):
        results[int(chain)] = (int(checked), int(mismatches), int(unknown), int(start_unknown), int(first))
    return results, text


def netlist_from_database(path, folder):
    """Verilog netlist of an OpenDB database, written by OpenROAD."""
    name = os.path.splitext(os.path.basename(path))[0]
    target = os.path.join(folder, f"{os.path.basename(os.path.dirname(path))}_{name}.v")
    script = os.path.join(folder, f"write_{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {path}\nwrite_verilog {target}\n")
    run = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(target):
        raise NetlistError(f"openroad could not write a netlist from {path}: {run.stderr.strip()[-300:]}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="chip")
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--lane", help="lane netlist or database, chip level only")
    parser.add_argument("--out", help="work folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    parser.add_argument("--trace-only", action="store_true", help="check the chains without simulating them")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    folder = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_shift", args.level))
    os.makedirs(folder, exist_ok=True)
    netlists = [os.path.abspath(args.netlist or os.path.join(ROOT, settings["netlist"]))]
    if args.level == "chip":
        netlists.append(os.path.abspath(args.lane or os.path.join(ROOT, LEVELS["lane"]["netlist"])))
    started = time.time()

    try:
        netlists = [netlist_from_database(path, folder) if path.endswith(".odb") and os.path.exists(path) else path
                    for path in netlists]
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))
        if settings["top"] not in modules:
            raise NetlistError(f"{netlists[0]} has no module {settings['top']}")
        cells = read_models(CELL_MODELS + [IO_MODELS])
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        sram_files = []
        for cell in sorted(used):
            if cell.startswith("RM_IHPSG13_"):
                path = os.path.join(SRAM_MODELS, cell + ".v")
                sram_files.append(path)
                cells.update(read_models([path]))
        if sram_files:
            sram_files += [os.path.join(SRAM_MODELS, name) for name in sorted(os.listdir(SRAM_MODELS))
                           if "core_behavioral" in name]
        for name, module in modules.items():
            cells[name] = block_cell(module)
        stubs = passive_cells(modules, cells, folder)
        if args.level == "chip" and "vtx_lane" not in modules:
            raise NetlistError("the lane netlist does not define vtx_lane")
        design = Design(modules, cells, settings["top"])
        shift = Shift(design, settings["mode"])
        chains, flop_count = check_structure(design, shift, args.level)
    except NetlistError as error:
        fail(str(error))
        print(f"scan shift {args.level}: FAIL")
        return 1

    results = {}
    if not args.trace_only and all(chain["complete"] for chain in chains):
        try:
            cell_models = derived_cell_models(folder)
            testbench, cycles = write_testbench(folder, design, args.level, chains, args.seed)
            print(f"simulating {cycles} shift cycles at {PERIOD_NS:g} ns in {folder}")
            sources = [testbench, cell_models, UDP_MODELS, IO_MODELS] + stubs + sram_files + netlists
            results, log = simulate(folder, sources, args.timeout)
            for line in log.splitlines():
                if line.startswith("mismatch"):
                    print(line)
        except NetlistError as error:
            fail(str(error))
    elif not args.trace_only:
        fail("not simulated, because a chain is broken")

    for chain in chains:
        lanes = " ".join(f"{count} in {block}" for block, count in sorted(chain["segments"].items()) if block)
        line = (f"chain {chain['index']} {chain['start']} -> {chain['end'] or 'broken'}: "
                f"{len(chain['flops'])} flops ({lanes or 'no block segments'}), "
                f"{chain['falling']} on the falling edge, shift latency {chain['latency']} cycles, "
                f"{'inverting' if chain['inversion'] else 'non-inverting'}")
        if chain["index"] in results:
            checked, mismatches, unknown, start_unknown, first = results[chain["index"]]
            ok = mismatches == 0 and unknown == 0 and checked == len(chain["flops"]) + EXTRA_BITS
            line += (f", flush {checked} bits checked, {mismatches} mismatches, {unknown} unknown "
                     f"({start_unknown} unknown start-up bits ahead of the pattern): {'PASS' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"chain {chain['index']} flush")
        elif not args.trace_only:
            line += ", flush not simulated: FAIL"
            failures.append(f"chain {chain['index']} flush")
        print(line)

    total = sum(len(chain["flops"]) for chain in chains)
    lengths = [len(chain["flops"]) for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
    verdict = "FAIL" if failures else "PASS"
    print(f"scan shift {args.level}: {total} of {flop_count} scan flops on {len(chains)} chains, "
          f"spread {100 * spread:.2f}% (limit {100 * SPREAD:.0f}%), "
          f"{'structure only' if args.trace_only else 'flush simulated' if results else 'flush not simulated'}, "
          f"{time.time() - started:.0f} s: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
