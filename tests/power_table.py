#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

TOLERANCE = 1e-3
REGISTER = re.compile(r"sg13g2_\w*df\w*$")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
ZERO_POWER = re.compile(r"sg13g2_(fill|decap|tie|antenna|Filler|Corner)|bondpad_")
PAD = re.compile(r"sg13g2_IOPad")
SRAM = re.compile(r"RM_IHPSG13_")
LANE = "vtx_lane"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
MUX_INPUTS = {"sg13g2_mux2": ["A0", "A1"], "sg13g2_mux4": ["A0", "A1", "A2", "A3"]}
CTS_NAME = re.compile(r"clkbuf_|clkload")
FIGURES = ["power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw"]

KINDS = ["Clock tree cells", "Clock gates", "Registers", "Enable multiplexers",
         "Other combinational logic", "SRAM macros, clock idle", "SRAM macros, accessed",
         "Pads", "Lanes"]
ZERO_KIND = "Zero-power cells"


def fail(text):
    raise SystemExit(f"power_table: error: {text}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) or value == reference


def mux_inputs(cell):
    return MUX_INPUTS.get(re.sub(r"_\d+$", "", cell))


def clock_inputs(cell):
    if CLOCK_BUFFER.match(cell):
        return ["A"]
    if CLOCK_GATE.match(cell):
        return ["CLK"]
    return mux_inputs(cell)


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top"


def enable_type(name):
    match = re.search(r"\$_([A-Z]+)_", name)
    if match is None:
        fail(f"register {name} has no synthesis type suffix")
    return "E" in match.group(1)


# sign-off outputs

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.loads(read_text(path))["figures"]
        return {key: float(figures[key]) for key in FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read figure {error}")


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:100]}'")
        if not close(internal + switching + leakage, total) and total > 1e-15:
            fail(f"{path}:{number}: total differs from the sum of its parts")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "total": total}
    return rows


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # the table ends where the loop that applies it to the design begins
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.fullmatch(line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line[:100]}'")
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"no activity for pin {pin}")
    return activity[pin]


def read_netlist(path):
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
    for statement in read_text(path).split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if match is None or not re.fullmatch(r"[\s,]*", connection.sub("", match.group(3))):
            fail(f"{path}: cannot parse '{statement[:100]}'")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net and not net.startswith("{"):
                pins[pin] = net.lstrip("\\").strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


# liberty

def read_directions(path):
    directions = {}
    cell = pin = None
    for match in re.finditer(r'\b(cell|pin)\s*\(\s*"?([\w\[\]:]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)', read_text(path)):
        if match.group(1) == "cell":
            cell = match.group(2)
            directions[cell] = {}
        elif match.group(1) == "pin":
            pin = match.group(2)
        elif cell is not None:
            directions[cell][pin] = match.group(3)
    return directions


def read_clock_power(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: internal energy is not in pJ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*)|values\s*\(([^)]*)\)')
    stack = []
    clocks = {}
    groups = {}
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if [name for name, _ in stack[-2:]] == ["pin", "internal_power"]:
                groups.setdefault(stack[-2][1], []).append({"when": None, "rise_power": None, "fall_power": None})
        elif match.group(3):
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(4):
            names = [name for name, _ in stack]
            if names[-1:] == ["pin"] and match.group(4) == "clock" and match.group(5).strip('" ') == "true":
                clocks[stack[-1][1]] = []
            elif names[-2:] == ["pin", "internal_power"] and match.group(4) == "when":
                groups[stack[-2][1]][-1]["when"] = match.group(5).strip().strip('"')
        elif [name for name, _ in stack[-3:-1]] == ["pin", "internal_power"] and stack[-1][0] in ("rise_power", "fall_power"):
            try:
                groups[stack[-3][1]][-1][stack[-1][0]] = float(match.group(6).strip().strip('"'))
            except ValueError:
                fail(f"{path}: internal power of pin {stack[-3][1]} is not a scalar")
    for pin in clocks:
        for group in groups.get(pin, []):
            if group["when"] is None or not re.fullmatch(r"\s*!?\s*\w+(\s*&\s*!?\s*\w+)*\s*", group["when"]):
                fail(f"{path}: cannot parse the condition '{group['when']}' of pin {pin}")
            if group["rise_power"] is None or group["fall_power"] is None:
                fail(f"{path}: pin {pin} has a condition without rise and fall power")
            literals = re.findall(r"(!?)\s*(\w+)", group["when"])
            port = pin[:-3]
            positive = {name for sign, name in literals if not sign}
            accessed = port + "MEN" in positive and bool({port + "WEN", port + "REN"} & positive)
            clocks[pin].append((group["when"], literals, group["rise_power"] + group["fall_power"], accessed))
    if not clocks:
        fail(f"{path}: no clock pin")
    return clocks


# one level

def analyse(level, folder, netlist_path, directions, sram_libraries, pdk_root, lane_power=None):
    report = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    instances = read_netlist(netlist_path)
    missing = sorted(set(rows) ^ set(instances))
    if missing:
        fail(f"{netlist_path} and the power table differ in {len(missing)} instances, e.g. {missing[0]}")
    for name, (cell, _) in instances.items():
        if rows[name]["cell"] != cell:
            fail(f"{name} is a {cell} in {netlist_path} and a {rows[name]['cell']} in the power table")

    # drivers and clock sinks
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                driver[net] = name
    registers = [name for name, (cell, _) in instances.items() if REGISTER.match(cell)]
    macros = [name for name, (cell, _) in instances.items() if SRAM.match(cell) or cell == LANE]
    sinks = [(name, "CLK") for name in registers]
    sinks += [(name, pin) for name in macros for pin in instances[name][1] if pin.lower().endswith("clk")]

    # clock network, from each sink up to its source
    sink_units = {}
    for sink, pin in sinks:
        stack = [instances[sink][1].get(pin)]
        seen = set()
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in seen or clock_inputs(instances[source][0]) is None:
                continue
            seen.add(source)
            sink_units.setdefault(source, set()).add(unit_of(sink))
            stack += [instances[source][1].get(pin) for pin in clock_inputs(instances[source][0])]

    def clock_unit(name):
        units = sink_units.get(name, set())
        return next(iter(units)) if len(units) == 1 else "shared clock tree"

    def through_buffers(net):
        while driver.get(net) and BUFFER.match(instances[driver[net]][0]):
            net = instances[driver[net]][1].get("A")
        return net

    # gate and enable multiplexer of each register
    gate_of = {}
    enable_muxes = set()
    for name in registers:
        pins = instances[name][1]
        net = pins.get("CLK")
        while driver.get(net) and CLOCK_BUFFER.match(instances[driver[net]][0]):
            net = instances[driver[net]][1].get("A")
        if driver.get(net) and CLOCK_GATE.match(instances[driver[net]][0]):
            gate_of[name] = driver[net]
        source = driver.get(pins.get("D"))
        inputs = mux_inputs(instances[source][0]) if source else None
        if inputs and pins.get("Q") and pins["Q"] in [through_buffers(instances[source][1].get(pin)) for pin in inputs]:
            enable_muxes.add(source)

    # sram split
    srams = []
    for name in macros:
        cell = instances[name][0]
        if cell == LANE:
            continue
        if cell not in sram_libraries:
            paths = glob.glob(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", f"{cell}_typ*.lib"))
            if len(paths) != 1:
                fail(f"expected one typical Liberty file for {cell}, found {len(paths)}")
            sram_libraries[cell] = (paths[0], read_clock_power(paths[0]))
        pins = []
        for pin, groups in sram_libraries[cell][1].items():
            edges = pin_activity(activity, f"{name}.{pin}")[0] / 2
            share = idle = idle_by_net = accessed = 0.0
            for _, literals, energy, access in groups:
                independent = by_net = 1.0
                sign_of = {}
                for sign, enable in literals:
                    duty = pin_activity(activity, f"{name}.{enable}")[1]
                    independent *= 1 - duty if sign else duty
                    net = instances[name][1].get(enable, enable)
                    if net in sign_of:
                        by_net *= sign_of[net] == sign
                    else:
                        sign_of[net] = sign
                        by_net *= 1 - duty if sign else duty
                if access:
                    share += independent
                    accessed += energy * 1e-12 * edges * independent
                else:
                    idle += energy * 1e-12 * edges * independent
                    idle_by_net += energy * 1e-12 * edges * by_net
            pins.append((pin, edges, share, idle, idle_by_net, accessed))
        idle = sum(entry[3] for entry in pins)
        if idle > rows[name]["internal"] * (1 + TOLERANCE):
            fail(f"{name}: idle clock power {idle * 1e3:.4f} mW exceeds the reported internal power")
        srams.append({"name": name, "cell": cell, "idle": idle, "idle_by_net": sum(entry[4] for entry in pins),
                      "pins": pins, "internal": rows[name]["internal"], "total": rows[name]["total"]})
    idle_of = {sram["name"]: sram["idle"] for sram in srams}

    # kinds and units
    kinds = {kind: [0, 0.0] for kind in KINDS + [ZERO_KIND]}
    units = {}
    lanes = 0
    for name, (cell, _) in instances.items():
        power = rows[name]["total"]
        parts = []
        if cell == LANE:
            if lane_power is None:
                fail(f"{name}: a lane inside a lane")
            lanes += 1
            power = lane_power / 1e3
            parts = [("Lanes", power, "macro")]
        elif SRAM.match(cell):
            parts = [("SRAM macros, clock idle", idle_of[name], "macro"),
                     ("SRAM macros, accessed", power - idle_of[name], "macro")]
        elif PAD.match(cell):
            parts = [("Pads", power, "pad")]
        elif ZERO_POWER.match(cell):
            kinds[ZERO_KIND][0] += 1
            kinds[ZERO_KIND][1] += power
            continue
        elif CLOCK_GATE.match(cell):
            parts = [("Clock gates", power, "clock")]
        elif REGISTER.match(cell):
            parts = [("Registers", power, "register")]
        elif LATCH.match(cell) or not cell.startswith("sg13g2_"):
            fail(f"cannot classify instance {name} of cell {cell}")
        elif name in sink_units or CTS_NAME.match(name):
            if clock_inputs(cell) is None:
                fail(f"clock tree instance {name} is a {cell}, not a buffer, inverter or multiplexer")
            parts = [("Clock tree cells", power, "clock")]
        elif name in enable_muxes:
            parts = [("Enable multiplexers", power, "logic")]
        else:
            parts = [("Other combinational logic", power, "logic")]
        unit = clock_unit(name) if parts[0][2] == "clock" else unit_of(name)
        entry = units.setdefault(unit, {"registers": 0, "register": 0.0, "clocks": 0, "clock": 0.0,
                                        "logic": 0.0, "macro": 0.0, "pad": 0.0})
        entry["registers"] += parts[0][2] == "register"
        entry["clocks"] += parts[0][2] == "clock"
        for kind, share, column in parts:
            kinds[kind][0] += 1
            kinds[kind][1] += share
            entry[column] += share

    # checks against the report
    total = sum(kinds[kind][1] for kind in KINDS) * 1e3
    if not close(total, report["power_mw"]):
        fail(f"{level}: kinds sum to {total:.4f} mW, the report gives power_mw {report['power_mw']:.4f} mW")
    macro = (kinds["Lanes"][1] + kinds["SRAM macros, clock idle"][1] + kinds["SRAM macros, accessed"][1]) * 1e3
    if not close(macro, report["macro_power_mw"]):
        fail(f"{level}: SRAM and lane power sum to {macro:.4f} mW, the report gives macro_power_mw {report['macro_power_mw']:.4f} mW")
    if not close(kinds["Pads"][1] * 1e3, report["pad_power_mw"]):
        fail(f"{level}: pads sum to {kinds['Pads'][1] * 1e3:.4f} mW, the report gives pad_power_mw {report['pad_power_mw']:.4f} mW")

    # load enables
    enables = {}
    for name in registers:
        entry = enables.setdefault(unit_of(name), [0, 0, 0.0, 0.0])
        index = 0 if enable_type(name) else 1
        entry[index] += 1
        entry[index + 2] += rows[name]["total"]
    gates = []
    for gate in sorted(name for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell)):
        driven = [name for name in registers if gate_of.get(name) == gate]
        gates.append((gate, clock_unit(gate), len(driven), pin_activity(activity, f"{gate}.GATE")[1],
                      pin_activity(activity, f"{gate}.CLK")[0], sum(rows[name]["total"] for name in driven)))

    return {"level": level, "report": report, "kinds": kinds, "units": units, "lanes": lanes,
            "total": total, "macro": macro, "enables": enables, "gates": gates, "srams": srams,
            "clock_muxes": sum(1 for name in sink_units if mux_inputs(instances[name][0]))}


# restructuredtext

def table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "    " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append("    " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("    " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def section(title):
    return [title, "=" * len(title), ""]


def literal(name):
    return f"``{name}``"


def milliwatt(watt):
    return f"{watt * 1e3:.3f}"


def unit_order(unit):
    return (unit in ("top", "shared clock tree"), unit == "shared clock tree", unit)


def kind_lines(result, run):
    kinds = result["kinds"]
    report = result["report"]
    rows = []
    for kind in KINDS:
        if kind == "Lanes" and result["lanes"] == 0:
            continue
        count, watt = kinds[kind]
        rows.append([kind, count, milliwatt(watt), f"{watt * 1e3 / result['total'] * 100:.1f}"])
    rows.append(["Total", sum(kinds[kind][0] for kind in KINDS), f"{result['total']:.3f}", "100.0"])
    rows.append([ZERO_KIND + " (not summed)", kinds[ZERO_KIND][0], milliwatt(kinds[ZERO_KIND][1]), ""])
    lines = table(f"{result['level']} power by kind ({run})", ["Kind", "Cells", "mW", "Share %"], rows)
    text = (f"The kinds sum to {result['total']:.3f} mW, and the sign-off report gives "
            f"{report['power_mw']:.3f} mW. The zero-power cells are fill, decap, tie and antenna cells, "
            "pad-ring fillers, corners and bond pads, and their tie-cell leakage is left out of the sum. ")
    if result["lanes"]:
        lane = kinds["Lanes"][1] * 1e3 / result["lanes"]
        text += (f"The {result['lanes']} lanes are counted at {lane:.3f} mW each from the lane's own report, "
                 f"so SRAM and lanes come to {result['macro']:.3f} mW, against a macro power of "
                 f"{report['macro_power_mw']:.3f} mW in the report. ")
    clock = (kinds["Clock tree cells"][1] + kinds["Clock gates"][1]) * 1e3
    text += (f"Clock tree cells and clock gates come to {clock:.3f} mW, and the report's clock power is "
             f"{report['clock_power_mw']:.3f} mW. ")
    if result["clock_muxes"]:
        text += f"The clock tree cells include {result['clock_muxes']} clock-select multiplexers. "
    if result["srams"]:
        text += "The accessed SRAM power also holds the pin, switching and leakage power of the macros."
    return lines + [text.strip(), ""]


def unit_lines(result, run):
    rows = []
    for unit in sorted(result["units"], key=unit_order):
        entry = result["units"][unit]
        total = entry["register"] + entry["clock"] + entry["logic"] + entry["macro"] + entry["pad"]
        rows.append([literal(unit), entry["registers"], milliwatt(entry["register"]), entry["clocks"],
                     milliwatt(entry["clock"]), milliwatt(entry["logic"]), milliwatt(entry["macro"]),
                     milliwatt(entry["pad"]), milliwatt(total)])
    header = ["Unit", "Registers", "Register mW", "Clock cells", "Clock mW", "Combinational mW", "Macro mW", "Pad mW", "Total mW"]
    lines = table(f"{result['level']} power by unit ({run})", header, rows)
    top = result["units"].get("top", {"logic": 0.0})["logic"]
    logic = sum(entry["logic"] for entry in result["units"].values())
    text = ("Clock cells hold the clock tree cells and clock gates, each under the unit of the registers and macros "
            "that it clocks. Combinational power holds the enable multiplexers and other combinational logic. "
            f"Synthesis gives combinational cells no hierarchical name, so {milliwatt(top)} of "
            f"{milliwatt(logic)} mW of it falls under {literal('top')}.")
    return lines + [text, ""]


def enable_lines(result, run):
    rows = []
    for unit in sorted(result["enables"], key=unit_order):
        with_enable, without, with_power, without_power = result["enables"][unit]
        rows.append([literal(unit), with_enable, without, milliwatt(with_power), milliwatt(without_power)])
    totals = [sum(entry[index] for entry in result["enables"].values()) for index in range(4)]
    rows.append(["Total", totals[0], totals[1], milliwatt(totals[2]), milliwatt(totals[3])])
    header = ["Unit", "With enable", "Without", "With enable mW", "Without mW"]
    lines = table(f"{result['level']} registers with a load enable ({run})", header, rows)
    if not result["gates"]:
        return lines + [f"The {result['level']} netlist contains no clock gates.", ""]
    units = {}
    for gate, unit, count, duty, toggles, power in result["gates"]:
        units.setdefault(unit, []).append((count, duty, power))
    rows = []
    for unit in sorted(units, key=unit_order):
        gates = units[unit]
        registers = sum(count for count, duty, power in gates)
        loaded = sum(count * duty for count, duty, power in gates) / registers if registers else 0.0
        duties = [duty for count, duty, power in gates]
        rows.append([literal(unit), len(gates), registers, f"{loaded:.3f}", f"{min(duties):.3f}",
                     f"{max(duties):.3f}", milliwatt(sum(power for count, duty, power in gates))])
    header = ["Register unit", "Clock gates", "Registers", "Enable duty", "Lowest", "Highest", "Register mW"]
    text = ("Enable duty is the share of the workload in which a gate's enable is high, weighted by the gate's "
            "registers; lowest and highest are single gates.")
    return lines + table(f"{result['level']} clock gates by unit ({run})", header, rows) + [text, ""]


def sram_lines(result, run, sram_libraries):
    if not result["srams"]:
        return [f"The {result['level']} netlist contains no SRAM macros.", ""]
    rows = []
    for sram in result["srams"]:
        for pin, edges, share, idle, idle_by_net, accessed in sram["pins"]:
            rows.append([literal(sram["name"]), pin, f"{edges / 1e6:.2f}", f"{share * 100:.1f}",
                         f"{idle * 1e3:.4f}", f"{idle_by_net * 1e3:.4f}", f"{accessed * 1e3:.4f}"])
    header = ["Instance", "Clock pin", "Edges (M/s)", "Accessed edges %", "Idle mW", "Idle mW by net", "Access mW"]
    lines = table(f"{result['level']} SRAM clock pins ({run})", header, rows)
    rows = [[literal(sram["name"]), sram["cell"], milliwatt(sram["internal"]), milliwatt(sram["idle"]),
             milliwatt(sram["internal"] - sram["idle"]), milliwatt(sram["total"])] for sram in result["srams"]]
    header = ["Instance", "Macro", "Internal mW", "Clock idle mW", "Accessed mW", "Total mW"]
    lines += table(f"{result['level']} SRAM internal power split ({run})", header, rows)
    lines.append("Each clock edge is charged the energy of the typical-corner Liberty condition that holds, "
                 "and the share of each condition is taken from the duty of the enables as if they were "
                 "independent, as the power analysis does. An edge is idle when it neither reads nor writes. "
                 "The accessed part is the rest of the internal power, so it also holds the power of the "
                 "address, data and enable pins. The idle power by net takes enable pins that share a net "
                 "as one signal, which the power analysis does not.")
    lines.append("")
    for cell in sorted({sram["cell"] for sram in result["srams"]}):
        path, clocks = sram_libraries[cell]
        shown = []
        for pin, groups in clocks.items():
            energies = [energy for _, _, energy, _ in groups]
            if energies in shown:
                continue
            shown.append(energies)
            rows = [[literal(" ".join(when.split())), "access" if access else "idle", f"{energy:.4f}"]
                    for when, _, energy, access in groups]
            lines += table(f"{cell} energy per {pin} edge", ["Condition", "Edge", "pJ"], rows)
        free = all(energy == 0 for _, literals, energy, access in clocks[next(iter(clocks))]
                   if not access and all(sign for sign, _ in literals))
        idle = [energy for groups in clocks.values() for _, _, energy, access in groups if not access]
        text = f"These energies come from {os.path.basename(path)}"
        text += ", and the other clock pins carry the same. " if len(shown) == 1 and len(clocks) > 1 else ". "
        if max(idle) == 0:
            text += "The Liberty charges nothing for an idle edge."
        elif free:
            text += (f"The Liberty charges nothing for an idle edge while every enable of the port is low, "
                     f"and up to {max(idle):.4f} pJ while a read or write enable is high without an access.")
        else:
            text += f"The Liberty charges up to {max(idle):.4f} pJ for an idle edge."
        lines += [text, ""]
    idle = sum(sram["idle"] for sram in result["srams"])
    idle_by_net = sum(sram["idle_by_net"] for sram in result["srams"])
    lines.append(f"Gating the SRAM clocks on idle edges would save at most {milliwatt(idle)} mW on this "
                 f"workload ({idle * 1e3 / result['total'] * 100:.2f} % of the {result['level']} power) as the "
                 f"power analysis counts it, or {milliwatt(idle_by_net)} mW by net, and nothing on edges "
                 "where every enable is low.")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="power tables by kind, unit, load enable and SRAM state from sign-off outputs")
    parser.add_argument("--chip-signoff", default="build/signoff/vtx_chip", metavar="DIR")
    parser.add_argument("--lane-signoff", default="build/signoff/vtx_lane", metavar="DIR")
    parser.add_argument("--chip-netlist", default="build/vtx_chip/final.v", metavar="FILE")
    parser.add_argument("--lane-netlist", default="build/vtx_lane/final.v", metavar="FILE")
    parser.add_argument("--run", required=True, metavar="NAME", help="run label for the table titles")
    parser.add_argument("--out", metavar="FILE", help="write here instead of stdout")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), metavar="DIR")
    args = parser.parse_args()
    if not args.pdk_root:
        fail("PDK_ROOT is not set")

    directions = read_directions(os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                                              "sg13g2_stdcell_typ_1p20V_25C.lib"))
    sram_libraries = {}
    lane = analyse("vtx_lane", args.lane_signoff, args.lane_netlist, directions, sram_libraries, args.pdk_root)
    chip = analyse("vtx_chip", args.chip_signoff, args.chip_netlist, directions, sram_libraries, args.pdk_root,
                   lane["report"]["power_mw"])

    lines = [f".. generated by tests/power_table.py from {args.chip_signoff} and {args.lane_signoff}", ""]
    for title, render in (("Power by kind", kind_lines), ("Power by unit", unit_lines),
                          ("Load enables", enable_lines)):
        lines += section(f"{title}, {args.run}")
        for result in (chip, lane):
            lines += render(result, args.run)
    lines += section(f"SRAM clock power, {args.run}")
    for result in (chip, lane):
        lines += sram_lines(result, args.run, sram_libraries)
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
