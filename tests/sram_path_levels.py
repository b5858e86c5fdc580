#!/usr/bin/env python3
"""Logic depth on every functional SRAM pin, before and after BIST and scan insertion.

The pre-insertion netlist is the flow's own synthesis of the chip RTL with each
BIST collar replaced by a stand-in that holds its outputs at their idle values,
so it has neither collars nor scan flops, and it is compared with the routed
chip's netlist after BIST, scan and timing repair. Depth counts the cells on
the longest path between a macro pin and the nearest register, port or macro,
leaving out buffers, inverters, delay cells, tie cells and pads.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLLAR = "vtx_mbist_collar.sv"
COLLAR_BYPASS = "tests/fixtures/vtx_mbist_collar_bypass.sv"
MACRO_PREFIX = "RM_IHPSG13_"
BLOCKS = {"vtx_lane"}
PHYSICAL = re.compile(r"^(bondpad_|sg13g2_Corner|sg13g2_Filler|sg13g2_antennanp|sg13g2_fill_|sg13g2_decap_)")
FREE = re.compile(r"^sg13g2_(buf|inv|dlygate|IOPad|tiehi|tielo)")
SKIPPED_PINS = re.compile(r"^[AB]_(CLK|BIST_\w+)$")
CLASSES = {"ADDR": "address", "DIN": "data in", "WEN": "write enable", "MEN": "chip select",
           "REN": "read enable", "BM": "bit mask", "DLY": "delay select", "DOUT": "data out"}

sys.setrecursionlimit(200000)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|\b(direction|clock_gating_integrated_cell)\s*:\s*"?(\w+)"?')
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            kind = match.group(1)
            if len(stack) >= 3 and stack[1][0] == "cell" and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                if not any(group[0] == "test_cell" for group in stack):
                    cells[stack[1][1]]["sequential"] = True
            if len(stack) == 2 and kind == "cell":
                cells[stack[1][1]] = {"pins": {}, "sequential": False}
        elif match.group(3):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        elif len(stack) >= 2 and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            if match.group(4) == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif stack[-1][0] in ("pin", "bus", "bundle") and not any(group[0] == "test_cell" for group in stack):
                cell["pins"][stack[-1][1]] = match.group(5)
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]|\S")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    """One flat module of a structural netlist: ports, widths, cell pins by net."""

    def __init__(self, path, top):
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        tokens = tokens_of(path)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and self.name(tokens[position + 1]) == top:
                found = True
                position = self.parse_module(tokens, position)
                break
            position += 1
        if not found:
            raise ValueError(f"{path}: no module {top}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse_module(self, tokens, position):
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            depth = 0
            while tokens[position] != ";" or depth:
                depth += tokens[position] in "({"
                depth -= tokens[position] in ")}"
                statement.append(tokens[position])
                position += 1
            position += 1
            self.parse_statement(statement)
        return position

    def parse_statement(self, statement):
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                net = self.name(token)
                self.widths[net] = width
                if head == "input":
                    self.inputs.add(net)
                elif head == "output":
                    self.outputs.add(net)
        elif head == "assign":
            equal = statement.index("=")
            left = self.bits(statement[1:equal])
            right = self.bits(statement[equal + 1:])
            if len(left) != len(right):
                raise ValueError(f"{self.path}: assign of unequal widths: {' '.join(statement)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            cell = head
            position = 1
            if statement[position] == "#":
                raise ValueError(f"{self.path}: parameters on instance: {' '.join(statement[:6])}")
            instance = self.name(statement[position])
            position += 2
            pins = {}
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise ValueError(f"{self.path}: positional connection on {instance}")
                pin = statement[position + 1]
                start = position + 3
                depth = 1
                position = start
                while depth:
                    depth += statement[position] == "("
                    depth -= statement[position] == ")"
                    position += 1
                pins[pin] = self.bits(statement[start:position - 1])
            self.instances[instance] = (cell, pins)

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            items = []
            depth = 0
            current = []
            for token in expression[1:-1]:
                if token == "," and depth == 0:
                    items.append(current)
                    current = []
                    continue
                depth += token in "{"
                depth -= token in "}"
                current.append(token)
            items.append(current)
            return [bit for item in items for bit in self.bits(item)]
        first = expression[0]
        if "'" in first:
            size = first.split("'")[0]
            return ["'const"] * int(size or 1)
        net = self.name(first)
        if len(expression) == 4 and expression[1] == "[":
            return [f"{net}[{expression[2]}]"]
        if len(expression) == 6 and expression[1] == "[":
            msb, lsb = int(expression[2]), int(expression[4])
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        if len(expression) != 1:
            raise ValueError(f"{self.path}: unread expression {' '.join(expression)}")
        width = self.widths.get(net)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise ValueError(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


class Depths:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        for instance, (cell, pins) in netlist.instances.items():
            if PHYSICAL.match(cell):
                continue
            kind = self.kind(cell)
            if kind == "unknown":
                self.unknown.add(cell)
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for index, net in enumerate(nets):
                    if net == "'const":
                        continue
                    net = netlist.resolve(net)
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (instance, bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance, bit))
        self.back = {}
        self.forward = {}
        self.output_nets = None

    def kind(self, cell):
        if cell.startswith(MACRO_PREFIX) or cell in BLOCKS:
            return "end"
        if cell not in self.library:
            return "unknown"
        if self.library[cell]["sequential"]:
            return "end"
        return "free" if FREE.match(cell) else "logic"

    def direction(self, cell, pin):
        if cell in self.library:
            pins = self.library[cell]["pins"]
            if pin not in pins:
                raise ValueError(f"{self.netlist.path}: {cell} has no pin {pin} in its Liberty view")
            return pins[pin]
        return "end"

    def input_depth(self, net):
        """Cells between this net and the registers, ports and macros that drive it."""
        net = self.netlist.resolve(net)
        if net in self.back:
            if self.back[net] is None:
                raise ValueError(f"{self.netlist.path}: combinational loop through {net}")
            return self.back[net]
        self.back[net] = None
        depth = 0
        if net in self.driver:
            instance, _ = self.driver[net]
            cell, pins = self.netlist.instances[instance]
            kind = self.kind(cell)
            if kind in ("free", "logic"):
                inputs = [bit for pin, nets in pins.items() if self.direction(cell, pin) == "input"
                          for bit in nets if bit != "'const"]
                depth = max((self.input_depth(bit) for bit in inputs), default=0)
                depth += kind == "logic"
        self.back[net] = depth
        return depth

    def output_depth(self, net):
        """Cells between this net and the registers, ports and macros that it drives."""
        net = self.netlist.resolve(net)
        if net in self.forward:
            if self.forward[net] is None:
                raise ValueError(f"{self.netlist.path}: combinational loop through {net}")
            return self.forward[net]
        self.forward[net] = None
        depth = 0
        for instance, _ in self.loads.get(net, []):
            cell, pins = self.netlist.instances[instance]
            kind = self.kind(cell)
            if kind in ("free", "logic"):
                outputs = [bit for pin, nets in pins.items() if self.direction(cell, pin) == "output"
                           for bit in nets if bit != "'const"]
                below = max((self.output_depth(bit) for bit in outputs), default=0)
                depth = max(depth, below + (kind == "logic"))
        self.forward[net] = depth
        return depth

    def is_output_port(self, net):
        if self.output_nets is None:
            bits = [bit for port in self.netlist.outputs for bit in self.netlist.bits([port])]
            self.output_nets = {self.netlist.resolve(bit) for bit in bits}
        return self.netlist.resolve(net) in self.output_nets

    def macro_pins(self):
        """{(instance, pin bit): depth} for every functional pin of every SRAM macro."""
        found = {}
        for instance, (cell, pins) in self.netlist.instances.items():
            if not cell.startswith(MACRO_PREFIX):
                continue
            for pin, nets in pins.items():
                if SKIPPED_PINS.match(pin):
                    continue
                direction = self.direction(cell, pin)
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if net == "'const":
                        found[(instance, bit)] = 0
                    elif direction == "input":
                        found[(instance, bit)] = self.input_depth(net)
                    elif self.loads.get(self.netlist.resolve(net)) or self.is_output_port(net):
                        found[(instance, bit)] = self.output_depth(net)
        return found


def synthesize(design, design_path, out):
    """The chip synthesized by the flow's own script with the collar stand-in."""
    files = [COLLAR_BYPASS if Path(name).name == COLLAR else name for name in design["files"]]
    if files.count(COLLAR_BYPASS) != 1:
        raise ValueError(f"{design_path} does not list {COLLAR} once")
    macros = [name for name in design.get("macros", []) if name.startswith(MACRO_PREFIX)]
    period_ps = round(1000 * design["clocks"][0]["period_ns"])
    environment = dict(os.environ)
    environment.update({
        "SYNTH_TOP": design["top"],
        "SYNTH_OUT": str(out),
        "SYNTH_PERIOD_PS": str(period_ps),
        "SYNTH_FILES": " ".join(files),
        "SYNTH_MACROS": " ".join(macros),
        "SYNTH_BLACKBOXES": " ".join(sorted(BLOCKS)),
    })
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "synth.log", "w") as handle:
        status = subprocess.run(["yosys", "-c", "flow/synth.tcl"], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        raise RuntimeError(f"synthesis of the pre-insertion netlist failed, see {out / 'synth.log'}")
    return out / "synth.v"


def netlist_of(path, out):
    if path.suffix != ".odb":
        return path
    target = out / (path.stem + ".v")
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {target}\n")
    with open(out / (path.stem + "_netlist.log"), "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not target.exists():
        raise RuntimeError(f"could not write a netlist from {path}")
    return target


def pin_class(bit):
    bus = re.sub(r"\[\d+\]$", "", bit)
    port, name = bus.split("_", 1)
    return bus, f"{port} {CLASSES.get(name, name)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json",
                        help="design file of the level, whose RTL gives the pre-insertion netlist")
    parser.add_argument("--after", default="build/vtx_chip/final.v",
                        help="netlist or database after insertion, the routed chip's by default")
    parser.add_argument("--before", help="pre-insertion netlist; synthesized afresh by default")
    parser.add_argument("--middle", default="build/vtx_chip/synth.v",
                        help="netlist with BIST but before scan, the level's synthesis; '' leaves it out")
    parser.add_argument("--out", default="build/h4/sram_path_levels")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    after_path = Path(args.after)
    design_path = Path(args.design)
    middle_path = Path(args.middle) if args.middle else None
    missing = [str(path) for path in (after_path, design_path, middle_path) if path and not path.exists()]
    if missing:
        print("FAIL missing input: " + ", ".join(missing))
        return 1

    platform_lib = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    kit_lib = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    views = [platform_lib / "sg13g2_stdcell_slow_1p08V_125C.lib",
             kit_lib / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    design = json.loads(design_path.read_text())
    views += [kit_lib / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
              for name in design.get("macros", []) if name.startswith(MACRO_PREFIX)]
    library = {}
    for view in views:
        library.update(parse_liberty(view))

    try:
        before_path = Path(args.before) if args.before else synthesize(design, design_path, out / "pre_insertion")
        after_path = netlist_of(after_path, out)
        stages = {"before": before_path, "after": after_path}
        if middle_path and middle_path.resolve() != after_path.resolve():
            stages["bist"] = middle_path
        depths = {}
        for stage, path in stages.items():
            graph = Depths(Netlist(path, design["top"]), library)
            unknown = graph.unknown - BLOCKS
            if unknown:
                raise ValueError(f"{path}: cells without a Liberty view: {', '.join(sorted(unknown))}")
            depths[stage] = graph.macro_pins()
            print(f"{stage}: {path}, {len(depths[stage])} SRAM pins")
    except (ValueError, RuntimeError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    if not depths["before"]:
        failures.append("no SRAM macro pins in the pre-insertion netlist")

    # A macro output that only the BIST compare reads has no load before insertion,
    # so it is no functional path and is only counted here.
    for stage in stages:
        if stage == "before":
            continue
        lost = sorted(set(depths["before"]) - set(depths[stage]))
        if lost:
            failures.append(f"{len(lost)} functional macro pins have no path in the {stage} netlist, "
                            f"for example {'/'.join(lost[0])}")
        extra = set(depths[stage]) - set(depths["before"])
        if extra:
            print(f"{stage}: {len(extra)} macro pins are read by BIST alone, "
                  f"for example {'/'.join(sorted(extra)[0])}")

    # one row per macro pin bus, one per pin class
    buses = {}
    classes = {}
    for key in sorted(depths["before"]):
        instance, bit = key
        bus, kind = pin_class(bit)
        values = {stage: depths[stage].get(key) for stage in stages}
        for table, name in ((buses, (instance, bus)), (classes, kind)):
            entry = table.setdefault(name, {"bits": 0, "gained": 0, **{stage: 0 for stage in stages}})
            entry["bits"] += 1
            for stage, value in values.items():
                if value is not None:
                    entry[stage] = max(entry[stage], value)
            if values["after"] is not None and values["after"] > values["before"]:
                entry["gained"] += 1
                if table is buses:
                    failures.append(f"{instance}/{bit}: {values['before']} levels before insertion, "
                                    f"{values['after']} after")

    columns = ["before"] + (["bist"] if "bist" in stages else []) + ["after"]
    with open(out / "sram_path_levels.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "pin", "bits"] + [f"levels_{stage}" for stage in columns] + ["bits_gained"])
        for (instance, bus), entry in sorted(buses.items()):
            writer.writerow([instance, bus, entry["bits"]] + [entry[stage] for stage in columns] + [entry["gained"]])

    header = "".join(f"{stage:>8}" for stage in columns)
    print(f"{'pin class':18} {'bits':>5}{header} {'gained':>7}   (largest depth, cells)")
    for kind, entry in sorted(classes.items()):
        print(f"{kind:18} {entry['bits']:5d}" + "".join(f"{entry[stage]:8d}" for stage in columns)
              + f" {entry['gained']:7d}")
    print(f"{'instance pin':40} {'bits':>5}{header} {'gained':>7}")
    for (instance, bus), entry in sorted(buses.items()):
        print(f"{instance + '/' + bus:40} {entry['bits']:5d}" + "".join(f"{entry[stage]:8d}" for stage in columns)
              + f" {entry['gained']:7d}")
    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    print(f"SRAM path levels: {'FAIL' if failures else 'PASS'}, table in {out / 'sram_path_levels.csv'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
