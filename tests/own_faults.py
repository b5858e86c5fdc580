#!/usr/bin/env python3
"""Runs every own check of the project once on a copy of its input with one
small defect built in. Each check must exit non-zero and name the defect."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
from check_floorplan import PAD_TABLES, rules_scripts  # noqa: E402
CHECKS = ["four-state-rtl", "four-state-gates", "bist-sim", "scan-shift-lane", "scan-shift-flush", "scan-shift-chip",
          "flat-timing", "flat-timing-signoff", "port-skew-lane", "port-skew-chip", "sram-path-levels", "pad-ring", "layer-settings", "min-area",
          "clock-tree", "lane-views", "lane-views-coupling", "handoff-figure"]

# longest first, so that two at a time end close together
ORDER = ["four-state-gates", "flat-timing", "port-skew-chip", "min-area", "scan-shift-chip", "bist-sim",
         "sram-path-levels", "lane-views", "four-state-rtl", "port-skew-lane", "scan-shift-lane", "scan-shift-flush", "pad-ring",
         "layer-settings", "clock-tree", "flat-timing-signoff", "lane-views-coupling", "handoff-figure"]
TIMEOUT = {"four-state-gates": 5400}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")


class FaultError(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise FaultError(f"{where}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def run_tool(command, log, timeout=1800):
    with open(log, "w") as handle:
        try:
            status = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise FaultError(f"{Path(str(command[0])).name} timed out while building the fault, see {log}")
    text = Path(log).read_text(errors="replace")
    if status != 0:
        raise FaultError(f"{Path(str(command[0])).name} exited with {status} while building the fault, see {log}")
    return text


def plain(name):
    return name.replace("\\", "")


def reference(net):
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


class Netlist:
    """Cell instances of a flat gate-level netlist, edited as text."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.edits = []
        self.declarations = []
        self.additions = []
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell == "module":
                continue
            pins = {}
            for pin in PIN.finditer(body):
                net = pin.group(2).strip()
                pins[pin.group(1)] = (net, match.start(3) + pin.start(2), match.start(3) + pin.end(2))
                if pin.group(1) in OUTPUT_PINS:
                    self.drivers[net] = (name, pin.group(1))
                else:
                    self.loads.setdefault(net, []).append((name, pin.group(1)))
            self.instances[name] = (cell, pins)
        if not self.instances:
            raise FaultError(f"{self.path}: no cell instances")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        pins = self.instances[name][1]
        if pin not in pins:
            raise FaultError(f"{self.path}: {name} has no pin {pin}")
        return pins[pin][0]

    def connect(self, name, pin, net):
        self.net(name, pin)
        _, start, end = self.instances[name][1][pin]
        self.edits.append((start, end, reference(net)))

    def register_behind(self, net):
        for _ in range(50):
            if net not in self.drivers:
                raise FaultError(f"{self.path}: net {net} has no driver")
            name, pin = self.drivers[net]
            if BUFFER.match(self.cell(name)):
                net = self.net(name, "A")
            elif FLOP.match(self.cell(name)):
                return name
            else:
                raise FaultError(f"{self.path}: {net} is driven by {self.cell(name)} {name}, not a register")
        raise FaultError(f"{self.path}: no register within 50 buffers of {net}")

    def scan_head(self, port):
        """The one scan flop whose SCD the port reaches through pads and buffers."""
        heads = []
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if pin == "SCD" and FLOP.match(cell):
                    heads.append(name)
                elif pin == "pad" and cell == "sg13g2_IOPadIn":
                    pending.append(self.net(name, "p2c"))
                elif pin == "A" and BUFFER.match(cell):
                    pending.append(self.net(name, "X"))
        if len(heads) != 1:
            raise FaultError(f"{self.path}: {port} reaches {len(heads)} scan inputs, expected one")
        return heads[0]

    def pad_of(self, port):
        pads = [name for name, pin in self.loads.get(port, []) if self.cell(name).startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            raise FaultError(f"{self.path}: port {port} has {len(pads)} pad cells")
        return pads[0]

    def write(self, path):
        text = self.text
        for start, end, net in sorted(self.edits, reverse=True):
            text = text[:start] + net + text[end:]
        if self.declarations:
            first = re.search(r"^[ \t]*wire\b", text, re.M)
            if not first:
                raise FaultError(f"{self.path}: no wire declaration to add to")
            text = text[:first.start()] + "".join(self.declarations) + text[first.start():]
        if self.additions:
            end = text.rfind("endmodule")
            text = text[:end] + "".join(self.additions) + text[end:]
        Path(path).write_text(text)


def copy_rtl(folder, args):
    """The level's RTL files, from its design file, in one folder."""
    target = folder / "rtl"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    design = json.loads(args.design.read_text())
    for name in design["files"]:
        shutil.copyfile(ROOT / name, target / Path(name).name)
    return target


def mode_sdc(args, mode):
    with open(args.config, "rb") as handle:
        found = [entry["sdc"] for entry in tomllib.load(handle).get("mode", []) if entry["name"] == mode]
    if len(found) != 1 or len(found[0]) != 1:
        raise FaultError(f"{args.config}: expected one SDC for mode {mode}, found {found}")
    return ROOT / found[0][0]


# faults, one per check

def four_state_rtl(folder, args):
    rtl = copy_rtl(folder, args)
    path = rtl / "vtx_regs.sv"
    text = path.read_text()
    text = replace_once(text, "        if (!rst_n) begin\n            frame_ready <= 1'b0;\n",
                        "        if (!rst_n) begin\n", path.name)
    path.write_text(text)
    return {"input": "frame_ready register without its reset (copy of vtx_regs.sv)",
            "command": ["python3", "tests/four_state.py", "--design", args.design, "--rtl", rtl,
                        "--out", folder / "check"],
            "words": ["four_state rtl: FAIL", "end of reset: an output is unknown", "frame_ready x"]}


def four_state_gates(folder, args):
    netlist = Netlist(args.chip / "final.v")
    pad = netlist.pad_of("frame_ready")
    register = netlist.register_behind(netlist.net(pad, "c2p"))
    netlist.connect(register, "RESET_B", "1'b1")
    target = folder / "vtx_chip.v"
    netlist.write(target)
    return {"input": f"RESET_B of the frame_ready register {plain(register)} tied high (copy of the chip netlist)",
            "command": ["python3", "tests/four_state.py", "--design", args.design, "--netlist", target,
                        "--lane-netlist", args.lane / "final.v", "--out", folder / "check"],
            "words": ["four_state gates: FAIL", "end of reset: an output is unknown", "frame_ready x"]}


def bist_sim(folder, args):
    rtl = copy_rtl(folder, args)
    path = rtl / "vtx_mbist.sv"
    text = path.read_text()
    text = replace_once(text, "result <= collar_fail;", "result <= {collar_fail[6:4], 1'b0, collar_fail[2:0]};",
                        path.name)
    path.write_text(text)
    return {"input": "result bit of u_bank0 forced to pass (copy of vtx_mbist.sv)",
            "command": ["python3", "tests/bist_sim.py", "--design", args.design, "--rtl", rtl,
                        "--out", folder / "check"],
            "words": ["FAIL: stuck in u_bank0", "BIST_RESULT reads 0x0000, expected 0x0008"]}


def scan_shift(level, folder, args):
    build = args.chip if level == "chip" else args.lane
    scan_in, scan_out = ("rx_data[{}]", "tx_data[{}]") if level == "chip" else ("scan_in[{}]", "scan_out[{}]")
    netlist = Netlist(build / "final.v")
    first = netlist.scan_head(scan_in.format(0))
    second = netlist.scan_head(scan_in.format(1))
    netlist.connect(first, "SCD", netlist.net(second, "SCD"))
    netlist.connect(second, "SCD", netlist.net(first, "SCD"))
    target = folder / f"{build.name}.v"
    netlist.write(target)
    command = ["python3", "tests/scan_shift.py", "--level", level, "--netlist", target, "--out", folder / "check"]
    if level == "chip":
        command += ["--lane", args.lane / "final.v"]
    return {"input": f"scan inputs of the first flops of chains 0 and 1 crossed ({plain(first)}, {plain(second)}) "
                     f"in a copy of the {level} netlist",
            "command": command,
            "words": [f"chain from {scan_in.format(0)} leaves on {scan_out.format(1)}, not {scan_out.format(0)}",
                      f"scan shift {level}:"]}


# The chain trace follows scan input, clock and scan enable only, so a flop held
# in reset passes it and must be found by the flush.
def scan_shift_flush(folder, args):
    netlist = Netlist(args.lane / "final.v")
    head = netlist.scan_head("scan_in[0]")
    netlist.connect(head, "RESET_B", "1'b0")
    target = folder / "vtx_lane.v"
    netlist.write(target)
    return {"input": f"RESET_B of the first flop of chain 0 ({plain(head)}) tied low in a copy of the lane netlist",
            "command": ["python3", "tests/scan_shift.py", "--level", "lane", "--netlist", target,
                        "--out", folder / "check"],
            "words": ["mismatch chain 0 cycle", "flush simulated", "chain 1 scan_in[1] -> scan_out[1]",
                      "scan shift lane:"]}


def flat_timing(folder, args):
    source = mode_sdc(args, "func")
    text = source.read_text()
    for line in ("set_multicycle_path -setup 2 -to [get_ports frame_ready]\n",
                 "set_multicycle_path -hold 1 -to [get_ports frame_ready]\n"):
        text = replace_once(text, line, "", source.name)
    target = folder / "func.sdc"
    target.write_text(text)
    return {"input": "the two-cycle path exception of frame_ready left out (copy of func.sdc)",
            "command": ["python3", "tests/flat_timing.py", "--chip", args.chip, "--lane", args.lane,
                        "--config", args.config, "--signoff", args.signoff, "--sdc", "func", target,
                        "--threads", "1", "--out", folder / "check"],
            "words": ["FAIL func/slow setup clk: -", "at frame_ready,", "flat timing: FAIL"]}


def flat_timing_signoff(folder, args):
    source = args.signoff / "report.json"
    report = json.loads(source.read_text())
    key = "setup_slack_func_slow_1p08V_125C_ns"
    before = report.get("figures", {}).get(key)
    if not isinstance(before, (int, float)):
        raise FaultError(f"{source}: no figure {key}")
    after = round(before + 0.2, 6)
    report["figures"][key] = after
    copy = folder / "signoff"
    copy.mkdir()
    (copy / "report.json").write_text(json.dumps(report, indent=2) + "\n")
    (copy / "timing").symlink_to(args.signoff / "timing")
    return {"input": f"sign-off's func slow setup slack raised by 0.2 ns, {before:.6f} to {after:.6f} ns "
                     f"(copy of report.json)",
            "command": ["python3", "tests/flat_timing.py", "--chip", args.chip, "--lane", args.lane,
                        "--config", args.config, "--signoff", copy, "--modes", "func", "--corners", "slow",
                        "--threads", "1", "--out", folder / "check"],
            "words": ["FAIL func/slow worst setup: flat", f"sign-off {after:.6f} ns", "outside -0.020 .. +0.150 ns",
                      "flat timing: FAIL"]}


def slower_outputs(source, target, factor):
    """Copy of a lane view whose clock-to-output delays are scaled, transitions
    and checks kept."""
    lines = source.read_text().splitlines(keepends=True)
    scaled = 0
    direction = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*pin\s*\(", line):
            direction = None
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match:
            direction = match.group(1)
        if direction == "output" and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            block = "".join(lines[index:end + 1])
            if re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", block):
                table = None
                for position in range(index, end + 1):
                    opened = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", lines[position])
                    if opened:
                        table = opened.group(1)
                    values = re.match(r'(\s*values\s*\(\s*")([^"]*)(".*)$', lines[position], re.S)
                    if values and table in ("cell_rise", "cell_fall"):
                        numbers = ",".join(f"{float(number) * factor:.5f}" for number in values.group(2).split(","))
                        lines[position] = values.group(1) + numbers + values.group(3)
                        scaled += 1
            index = end
        index += 1
    if not scaled:
        raise FaultError(f"{source}: no clock-to-output arc")
    target.write_text("".join(lines))
    return scaled


def lane_views(folder, args):
    factor = 1.05
    views = folder / "views"
    views.mkdir()
    tables = 0
    for corner in ("slow", "typ", "fast"):
        tables += slower_outputs(args.lane / f"vtx_lane_{corner}.lib", views / f"vtx_lane_{corner}.lib", factor)
    if (args.lane / "views_clock_slew.txt").exists():
        shutil.copy(args.lane / "views_clock_slew.txt", views)
    return {"input": f"every clock-to-output delay table of the lane views times {factor:g} ({tables} tables, "
                     f"copies of the views)",
            "command": ["python3", "tests/lane_views.py", "--chip", args.chip, "--lane", args.lane, "--views", views,
                        "--config", args.config, "--modes", "func", "--threads", "1", "--out", folder / "check"],
            "words": ["FAIL func/fast hold result outputs:", "FAIL func/slow hold result outputs:", "lane views: FAIL"]}


def lane_views_coupling(folder, args):
    return {"input": "the chip's and the lane's SPEF files read unchanged in the flat way, so that the timer drops "
                     "the coupling capacitors at the lanes' boundary nodes",
            "command": ["python3", "tests/lane_views.py", "--chip", args.chip, "--lane", args.lane,
                        "--config", args.config, "--keep-boundary-coupling", "--modes", "func", "--corners", "slow",
                        "--threads", "2", "--out", folder / "check"],
            "words": ["FAIL func/slow: net capacitance at", "between the ways", "lane views: FAIL"]}


CLOCK_DELAY = """\
read_db {source}
set block [ord::get_db_block]
set net [[$block findBTerm {port}] getNet]
set register ""
for {{set step 0}} {{$step < 50 && $register eq ""}} {{incr step}} {{
    set next ""
    foreach iterm [$net getITerms] {{
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {{[string match sg13g2_IOPad* $master] && $pin eq "pad"}} {{
            set next [[$inst findITerm c2p] getNet]
        }} elseif {{[[$iterm getMTerm] getIoType] eq "OUTPUT"}} {{
            if {{[regexp {{^sg13g2_(buf|dlygate)}} $master]}} {{
                set next [[$inst findITerm A] getNet]
            }} elseif {{[regexp {{^sg13g2_s?df}} $master]}} {{
                set register $inst
            }}
        }}
    }}
    if {{$register eq ""}} {{
        if {{$next eq ""}} {{
            error "no register behind port {port}"
        }}
        set net $next
    }}
}}
if {{$register eq ""}} {{
    error "no register behind port {port}"
}}

# delay cells on the register's clock pin, placed on the register
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set master [[ord::get_db] findMaster {cell}]
set box [$register getBBox]
set driver $clock_net
for {{set index 0}} {{$index < {count}}} {{incr index}} {{
    set delay [odb::dbInst_create $block $master fault_clock_delay_$index]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $driver
    set driver [odb::dbNet_create $block fault_clock_net_$index]
    $driver setSigType CLOCK
    [$delay findITerm X] connect $driver
}}
$clock_pin disconnect
$clock_pin connect $driver
write_db {target}
puts "fault register: [$register getName]"
puts "fault clock net: [$clock_net getName]"
"""


def spef_moved_pin(source, target, register, net, cell):
    """Copy of a SPEF in which the register's clock pin on the net becomes the
    input of the first delay cell, which now ends that wire."""
    index = {}
    inside = False
    found = 0
    with open(source) as reader, open(target, "w") as writer:
        section = None
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*D_NET"):
                section = None
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and plain(fields[1]) in (plain(register), plain(net)):
                    index[plain(fields[1])] = fields[0]
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                inside = name in (index.get(plain(net)), net)
            elif inside:
                if line.startswith("*END"):
                    inside = False
                else:
                    pin = f"{index.get(plain(register), register)}:CLK"
                    fields = line.split()
                    if pin in fields:
                        found += 1
                        fields = ["fault_clock_delay_0:A" if field == pin else field for field in fields]
                        if fields[0] == "*I" and "*D" in fields:
                            fields[fields.index("*D") + 1] = cell
                        line = " ".join(fields) + "\n"
            writer.write(line)
    if not found:
        raise FaultError(f"{source}: no {register}/CLK on net {net}")


def port_skew(design, folder, args):
    build = args.chip if design == "vtx_chip" else args.lane
    port, count = ("frame_ready", 2) if design == "vtx_chip" else ("out_valid", 1)
    cell = "sg13g2_dlygate4sd3_1"
    database = folder / "final.odb"
    script = folder / "clock_delay.tcl"
    script.write_text(CLOCK_DELAY.format(source=build / "final.odb", port=port, cell=cell, count=count,
                                         target=database))
    text = run_tool(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                    folder / "clock_delay.log")
    register = re.search(r"^fault register: (.+)$", text, re.M)
    net = re.search(r"^fault clock net: (.+)$", text, re.M)
    if not (register and net and database.exists()):
        raise FaultError(f"no database written, see {folder / 'clock_delay.log'}")
    register, net = register.group(1).strip(), net.group(1).strip()
    spef = folder / "final.spef"
    spef_moved_pin(build / "final.spef", spef, register, net, cell)
    cells = "one delay cell" if count == 1 else f"{count} delay cells"
    return {"input": f"{cells} ({cell}) on the clock pin of the {port} register {register} "
                     f"(copies of the database and SPEF)",
            "command": ["python3", "tests/port_skew.py", "--design", design,
                        *(["--config", args.config] if design == "vtx_chip" else []), "--db", database,
                        "--spef", spef, "--threads", "1", "--out", folder / "check"],
            "words": [f"FAIL func/slow clk {port}: {plain(register)} at", "port skew: FAIL"]}


def sram_path_levels(folder, args):
    netlist = Netlist(args.chip / "final.v")
    macro = "\\u_core.u_bank0.u_mem"
    if macro not in netlist.instances:
        raise FaultError(f"{netlist.path}: no instance {macro}")
    address = netlist.net(macro, "A_ADDR")
    bits = [bit.strip() for bit in address.strip("{}").split(",")]
    if len(bits) != 9:
        raise FaultError(f"{netlist.path}: {macro} A_ADDR has {len(bits)} bits, expected 9")
    select = netlist.net(macro, "A_MEN")
    netlist.declarations.append(" wire fault_gated_address;\n")
    netlist.additions.append(f" sg13g2_and2_1 fault_address_gate (.A({reference(bits[-1])}),\n"
                             f"    .B({reference(select)}),\n    .X(fault_gated_address));\n")
    bits[-1] = "fault_gated_address"
    netlist.connect(macro, "A_ADDR", "{" + ",\n    ".join(reference(bit) for bit in bits) + "}")
    target = folder / "vtx_chip.v"
    netlist.write(target)
    return {"input": "A_ADDR[0] of u_bank0 gated with its A_MEN by an and2 cell (copy of the chip netlist)",
            "command": ["python3", "tests/sram_path_levels.py", "--design", args.design, "--after", target,
                        "--middle", args.chip / "synth.v", "--out", folder / "check"],
            "words": ["FAIL u_core.u_bank0.u_mem/A_ADDR[0]: 0 levels before insertion, 1 after",
                      "SRAM path levels: FAIL"]}


def pad_ring(folder, args):
    step = 10.0
    text = (args.chip / "final.def").read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name in ("u_pad_frame_ready", "IO_BOND_u_pad_frame_ready"):
        pattern = re.compile(rf"^(\s+- {name} \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) (\w+) ;)$", re.M)
        matches = pattern.findall(text)
        if len(matches) != 1:
            raise FaultError(f"final.def: expected one fixed {name}, found {len(matches)}")
        head, x, y, tail, orient = matches[0]
        x, y = int(x), int(y)
        if orient in ("W", "FW", "E", "FE"):
            y += round(step * units)
        else:
            x += round(step * units)
        text = pattern.sub(lambda match: f"{head}{x} {y}{tail}", text)
    target = folder / "final.def"
    target.write_text(text)
    table = PAD_TABLES.get(args.level, "doc/pads.rst")
    return {"input": f"u_pad_frame_ready and its bond pad moved {step:g} um along their edge (copy of the DEF), "
                     f"against the pad table {table}",
            "command": ["python3", "tests/check_floorplan.py", target, "--level", args.level, "--lane", args.lane],
            "words": [f"in the pad table ({table})", "FAIL pad positions: centres off the table: u_pad_frame_ready at",
                      "check_floorplan: FAIL"]}


def routing_script(level):
    """The chip routing script to fault: the route.tcl that the level's own
    rules run where it has rules, an ECO level's own routing script where
    those run none, and the chip's otherwise."""
    if not (ROOT / "flow" / level / "rules.mk").is_file():
        return "vtx_chip/route.tcl", "the chip's routing script"
    named = [f"{folder}/{name}" for folder, name in rules_scripts(ROOT / "flow", level) if name == "route.tcl"]
    if not named:
        # an ECO level routes in its own edit script
        own = sorted(f"{level}/{path.name}" for path in (ROOT / "flow" / level).glob("*.tcl")
                     if "set_routing_layers -signal Metal2-Metal5 " in path.read_text())
        if len(own) == 1:
            return own[0], f"the routing script of the ECO {level}"
    if len(named) != 1:
        raise FaultError(f"flow/{level}/rules.mk runs {len(named)} route.tcl scripts, expected one")
    return named[0], f"the routing script that the rules of {level} run"


def layer_settings(folder, args):
    flow = folder / "flow"
    shutil.copytree(ROOT / "flow", flow)
    name, which = routing_script(args.level)
    script = flow / name
    script.write_text(replace_once(script.read_text(), "set_routing_layers -signal Metal2-Metal5 ",
                                   "set_routing_layers -signal Metal2-TopMetal1 ", f"flow/{name}"))
    return {"input": f"a copy of the flow in which {which}, {name}, lets signals reach TopMetal1",
            "command": ["python3", "tests/check_floorplan.py", args.chip / "final.def", "--flow", flow,
                        "--level", args.level, "--lane", args.lane],
            "words": ["FAIL layer settings:", f"{name} -signal TopMetal1", "check_floorplan: FAIL"]
            + ([f"{args.level} is routed by "] if (ROOT / "flow" / args.level / "rules.mk").is_file() else [])}


SCE_TIE_LOW = """\
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set gate NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match *u_icg [$inst getName]]} {
        set gate $inst
        break
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_sce_tie]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block fault_sce_low]
[$tie findITerm L_LO] connect $low
set sce [$gate findITerm SCE]
$sce disconnect
$sce connect $low
puts "fault gate [$gate getName]"
write_db $::env(FAULT_OUT)
"""


def clock_tree(folder, args):
    script = folder / "sce_tie_low.tcl"
    script.write_text(SCE_TIE_LOW)
    target = folder / "final.odb"
    log = folder / "fault.log"
    environment = dict(os.environ, FAULT_DB=str(args.chip / "final.odb"), FAULT_OUT=str(target))
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
    gate = re.search(r"^fault gate (\S+)$", log.read_text(), re.M)
    if status != 0 or not target.exists() or not gate:
        raise FaultError(f"fault database not written, see {log}")
    return {"input": f"the test input of clock gate {gate.group(1)} tied low (copy of the chip database)",
            "command": ["python3", "tests/clock_tree.py", "--db", target, "--spef", args.chip / "final_slow.spef",
                        "--lane-build", args.lane, "--out", folder / "check"],
            "words": [f"FAIL clock gate {gate.group(1)} (sg13g2_slgcp_1) is not test-enabled", "clock tree: FAIL"]}


SLIVER = """\
import sys
import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
metal2 = layout.find_layer(10, 0)
if top is None or metal2 is None:
    sys.exit("no top cell or no Metal2")
side = round(0.3 / layout.dbu)
window = round(2.0 / layout.dbu)
step = round(37.0 / layout.dbu)
outline = top.bbox()
centre = outline.center()
for y in range(centre.y, outline.top - step, step):
    for x in range(centre.x, outline.right - step, step):
        probe = db.Box(x - window, y - window, x + window, y + window)
        if top.begin_shapes_rec_touching(metal2, probe).at_end():
            top.shapes(metal2).insert(db.Box(x, y, x + side, y + side))
            layout.write(target)
            print(f"sliver at {x * layout.dbu:.3f} {y * layout.dbu:.3f}")
            sys.exit(0)
sys.exit("no free place for the sliver")
"""


def min_area(folder, args):
    script = folder / "sliver.py"
    script.write_text(SLIVER)
    target = folder / "final.gds"
    text = run_tool([args.python, script, args.chip / "final.gds", target, "vtx_chip"], folder / "sliver.log")
    where = re.search(r"^sliver at (\S+) (\S+)$", text, re.M)
    if not where or not target.exists():
        raise FaultError(f"no sliver added, see {folder / 'sliver.log'}")
    return {"input": f"isolated 0.3 x 0.3 um Metal2 square at ({where.group(1)}, {where.group(2)}) "
                     f"in the top cell (copy of the GDS)",
            "command": [args.python, "tests/min_area.py", target, "--threads", "1", "--out", folder / "check"],
            "words": ["FAIL M2.d: 1 of", "min area: 1 of 5 rules failed"]}


def handoff_figure(folder, args):
    source = args.signoff / "report.json"
    report = json.loads(source.read_text())
    key = "setup_slack_func_slow_1p08V_125C_ns"
    before = report.get("figures", {}).get(key)
    if not isinstance(before, (int, float)):
        raise FaultError(f"{source}: no figure {key}")
    if not (args.views / "vtx_chip.v").is_file():
        raise FaultError(f"no chip views in {args.views}")
    after = round(before + 0.002, 6)
    return {"input": f"sign-off's func slow setup slack of {args.level} 2 ps better, {before:.6f} to {after:.6f} ns "
                     f"(copy of report.json, made by the check)",
            "command": ["python3", "tests/handoff_check.py", "--views", args.views, "--signoff", args.lane_signoff,
                        "--chip-level", args.level, "--chip-config", args.config, "--chip-signoff", args.signoff,
                        "--fault", "chip-figure", "--threads", "1", "--out", folder / "check"],
            "words": [f"FAIL {args.level}_func_slow: worst setup slack", f"sign-off's {after:.6f} ns",
                      "handoff check: FAIL"]}


BUILDERS = {
    "four-state-rtl": four_state_rtl,
    "four-state-gates": four_state_gates,
    "bist-sim": bist_sim,
    "scan-shift-lane": lambda folder, args: scan_shift("lane", folder, args),
    "scan-shift-flush": scan_shift_flush,
    "scan-shift-chip": lambda folder, args: scan_shift("chip", folder, args),
    "flat-timing": flat_timing,
    "flat-timing-signoff": flat_timing_signoff,
    "port-skew-lane": lambda folder, args: port_skew("vtx_lane", folder, args),
    "port-skew-chip": lambda folder, args: port_skew("vtx_chip", folder, args),
    "sram-path-levels": sram_path_levels,
    "pad-ring": pad_ring,
    "layer-settings": layer_settings,
    "min-area": min_area,
    "clock-tree": clock_tree,
    "lane-views": lane_views,
    "lane-views-coupling": lane_views_coupling,
    "handoff-figure": handoff_figure,
}


def judge(check, args):
    folder = args.out / check
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    started = time.time()
    row = {"check": check, "input": "", "words": [], "quoted": [], "seconds": 0.0}
    try:
        fault = BUILDERS[check](folder, args)
    except Exception as error:
        row.update(ok=False, result=f"fault not built: {type(error).__name__}: {error}", seconds=time.time() - started)
        return row
    row.update(input=fault["input"], words=fault["words"])

    log = folder / "check.log"
    command = [str(word) for word in fault["command"]]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT.get(check, 3600)).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            row.update(ok=False, result=f"check not started: {error}", seconds=time.time() - started)
            return row
    row["seconds"] = time.time() - started
    lines = log.read_text(errors="replace").splitlines()
    missing = [words for words in fault["words"] if not any(words in line for line in lines)]
    for words in fault["words"]:
        line = next((line.strip() for line in lines if words in line), None)
        if line and line not in row["quoted"]:
            row["quoted"].append(line)
    if status is None:
        row.update(ok=False, result=f"timed out, see {log}")
    elif any(line.startswith("Traceback") for line in lines):
        row.update(ok=False, result=f"crashed, see {log}")
    elif status == 0:
        row.update(ok=False, result=f"passed on the bad input, see {log}")
    elif missing:
        row.update(ok=False, result=f"exit {status} without '{missing[0]}', see {log}")
    else:
        row.update(ok=True, result=f"failed as expected (exit {status})")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="vtx_chip", help="chip level")
    parser.add_argument("--config", help="sign-off configuration of the chip level, signoff/LEVEL.toml by default")
    parser.add_argument("--design", help="design file of the chip level, the one its configuration names by default")
    parser.add_argument("--chip", help="chip build folder, build/LEVEL by default")
    parser.add_argument("--lane", default="build/vtx_lane", help="lane build folder")
    parser.add_argument("--signoff", help="sign-off output folder of the chip level, build/signoff/LEVEL by default")
    parser.add_argument("--views", help="hand-off folder whose chip views are the level's; the hand-off check "
                        "is faulted only when it is given")
    parser.add_argument("--lane-signoff", default="build/signoff",
                        help="folder of the lane's sign-off output folder vtx_lane, for the hand-off check")
    parser.add_argument("--out", default="build/own/faults", help="scratch folder, one subfolder a check")
    parser.add_argument("--only", nargs="+", choices=CHECKS, help="these checks alone")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2], help="checks run at once")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"),
                        help="a Python with the klayout module")
    args = parser.parse_args()

    args.config = Path(os.path.abspath(ROOT / (args.config or f"signoff/{args.level}.toml")))
    args.chip = Path(os.path.abspath(ROOT / (args.chip or f"build/{args.level}")))
    args.lane = Path(os.path.abspath(ROOT / args.lane))
    args.signoff = Path(os.path.abspath(ROOT / (args.signoff or f"build/signoff/{args.level}")))
    args.lane_signoff = Path(os.path.abspath(ROOT / args.lane_signoff))
    args.out = Path(os.path.abspath(ROOT / args.out))
    for folder in (args.chip, args.lane):
        if not folder.is_dir():
            print(f"own faults: FAIL: build folder {folder} is missing")
            return 1
    try:
        with open(args.config, "rb") as handle:
            args.design = Path(os.path.abspath(ROOT / (args.design or tomllib.load(handle)["design"])))
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"own faults: FAIL: no design file from {args.config} ({type(error).__name__}: {error})")
        return 1
    if not args.design.is_file():
        print(f"own faults: FAIL: design file {args.design} is missing")
        return 1
    if args.views:
        args.views = Path(os.path.abspath(ROOT / args.views))
    elif args.only and "handoff-figure" in args.only:
        print("own faults: FAIL: handoff-figure needs --views")
        return 1
    checks = [check for check in ORDER if (not args.only or check in args.only)
              and (args.views or check != "handoff-figure")]
    print(f"own faults of {args.level}: {args.chip}, {args.config}, {args.signoff}")

    lock = threading.Lock()
    rows = []
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(judge, check, args) for check in checks]
        for future in as_completed(futures):
            row = future.result()
            rows.append(row)
            words = " + ".join(f'"{words}"' for words in row["words"]) or "-"
            with lock:
                print(f"{row['check']:17} {'ok' if row['ok'] else 'FAIL':4} {row['seconds']:5.0f} s  "
                      f"bad input: {row['input'] or '-'}  expected: {words}  result: {row['result']}", flush=True)

    rows.sort(key=lambda row: CHECKS.index(row["check"]))
    with open(args.out / "faults.tsv", "w") as handle:
        handle.write("check\tas expected\tseconds\tbad input\tresult\toutput lines\n")
        for row in rows:
            handle.write(f"{row['check']}\t{'yes' if row['ok'] else 'no'}\t{row['seconds']:.0f}\t{row['input']}\t"
                         f"{row['result']}\t{' | '.join(row['quoted'])}\n")
    failed = [row["check"] for row in rows if not row["ok"]]
    print(f"own faults: {len(rows) - len(failed)} of {len(rows)} checks failed on their bad input as expected, "
          f"{time.time() - started:.0f} s: {'FAIL (' + ' '.join(failed) + ')' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
