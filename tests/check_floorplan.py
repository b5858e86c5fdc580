#!/usr/bin/env python3
"""Holds a placed vtx_chip to its floorplan, pad table and scan targets.

Usage: tests/check_floorplan.py [build/vtx_chip/place.def | build/vtx_chip/place.odb] [--flow FOLDER] [--level NAME]
       [--lane FOLDER]

--flow names the folder of flow scripts whose routing-layer settings are read
(the repository's flow/ when not given). --level names a chip level built by
scripts of its own in FOLDER/NAME, whose settings are read as well, together
with those of the scripts that its rules in FOLDER/NAME/rules.mk run from
other folders. A level listed in PAD_TABLES is held to its own pad table.
--lane names the lane's build folder (build/vtx_lane when not given).
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# targets
UTILIZATION_START = 52.0
UTILIZATION_MAX = 56.0
ASPECT = (2.2, 2.8)
PIN_KEEPOUT = 10.0
# the specification's routing rule (Physical design, layers): signals on Metal1 to
# Metal5, ring and core grid on TopMetal1 and TopMetal2; this is its one statement here
SIGNAL_TOP_LAYER = "Metal5"
# flow scripts that route or repair signal nets, each of which must set its layers
ROUTING_SCRIPTS = {"vtx_chip": ["place.tcl", "cts.tcl", "route.tcl", "eco.tcl"], "vtx_lane": ["place.tcl", "route.tcl"]}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_CHAINS = 4
SCAN_SPREAD = 0.05
# the hybrid's bond fingers are matched to this pitch
BOTTOM_PITCH = 120.0
# chip levels whose pad ring differs from the pad table document's
PAD_TABLES = {"vtx_chip3": os.path.join("doc", "pad_table_chip3.inc")}

failures = []


def result(item, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    if not ok:
        failures.append(item)


def pads_section(text):
    """Start and end of the Pads section in the pad table document."""
    start = text.index("\nPads\n----")
    following = re.search(r"^\S.*\n[-=~]{3,}$", text[start + 10:], re.M)
    return start, start + 10 + following.start() if following else len(text)


def read_pad_table(path):
    """Rows of the pad list in the pad table document: edge, order, instance, cell, centre."""
    text = open(path).read()
    start, end = pads_section(text)
    text = text[start:end]
    rows = []
    for entry in re.split(r"^\s+\* - ", text, flags=re.M)[1:]:
        fields = [entry.split("\n")[0]] + re.findall(r"^\s+- (.*)$", entry, re.M)
        if fields[0] == "Edge":
            continue
        rows.append((fields[0].lower(), int(fields[1]), fields[2].strip("`"), fields[3].strip("`"), float(fields[5])))
    return rows


def read_written_table(path):
    """The same rows from a pad table written by tests/pad_table.py, whose
    columns are pad, signal, direction, cell, edge, position, x and y."""
    text = open(path).read()
    tables = [table for table in re.split(r"^\.\. list-table::", text, flags=re.M)[1:]
              if re.search(r"^\s+\* - Pad$", table, re.M)]
    if len(tables) != 1:
        raise ValueError(f"{path}: {len(tables)} pad lists, expected one")
    rows = []
    for entry in re.split(r"^\s+\* - ", tables[0], flags=re.M)[1:]:
        fields = [entry.split("\n")[0]] + re.findall(r"^\s+- (.*)$", entry, re.M)
        if fields[0] == "Pad":
            continue
        if len(fields) != 8:
            raise ValueError(f"{path}: unparsed row of {fields[0]}")
        name, _, _, cell, edge, position, x, y = fields
        along = x if edge in ("bottom", "top") else y
        rows.append((edge, int(position), name.strip("`"), cell.strip("`"), float(along)))
    return rows


def pad_table_of(level):
    """Path and rows of the pad table that holds a chip level's pad ring."""
    path = os.path.join(ROOT, PAD_TABLES.get(level) or os.path.join("doc", "pads.rst"))
    return path, read_written_table(path) if level in PAD_TABLES else read_pad_table(path)


def read_lef(path, masters):
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            pins[pin] = direction.group(1) if direction else ""
        masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "", pins)


def def_from_odb(odb):
    handle, path = tempfile.mkstemp(suffix=".def")
    os.close(handle)
    script = f"read_db {{{odb}}}\nwrite_def {{{path}}}\nexit\n"
    subprocess.run(["openroad", "-no_init", "-exit"], input=script, text=True, check=True,
                   stdout=subprocess.DEVNULL)
    return path


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient, status)
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "PARTIAL" not in entry and "SOFT" not in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append([float(v) / units for v in box])
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    layers = set()
    if section:
        for entry in section.group(1).split(";\n"):
            pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                    if not re.match(r"-?\d+$", inst)]
            nets.append(pins)
            layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return die, rows, components, blockages, nets, layers


def scan_graph(components, masters, nets):
    """Maps each scan source (a flop's Q or a pin) to the scan inputs that it reaches through buffers."""
    net_of = {}
    for index, pins in enumerate(nets):
        for inst, pin in pins:
            net_of[(inst, pin)] = index
    reached = {}
    for source in list(net_of):
        inst, pin = source
        is_flop_q = inst in components and components[inst][0].startswith("sg13g2_sdf") and pin == "Q"
        is_lane_out = inst in components and components[inst][0] == "vtx_lane" and pin.startswith("scan_out")
        is_port = inst == "PIN" and pin.startswith("scan_in")
        if not (is_flop_q or is_lane_out or is_port):
            continue
        pending, seen, sinks = [net_of[source]], set(), []
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_pin in nets[net]:
                master = components[load][0] if load in components else ""
                if master.startswith("sg13g2_sdf") and load_pin == "SCD":
                    sinks.append((load, load_pin))
                elif master == "vtx_lane" and load_pin.startswith("scan_in"):
                    sinks.append((load, load_pin))
                elif load == "PIN" and load_pin.startswith("scan_out"):
                    sinks.append((load, load_pin))
                elif re.match(r"sg13g2_(buf|dlygate)", master) and load_pin == "A":
                    pending.append(net_of.get((load, "X")))
        reached[source] = sinks
    return reached


def lane_scan_segments(components, masters, nets):
    """Flops from each scan_in[i] of the lane to its scan_out[i]."""
    reached = scan_graph(components, masters, nets)
    segments = {}
    for (inst, pin), sinks in reached.items():
        if inst != "PIN":
            continue
        length = 0
        while sinks and sinks[0][0] != "PIN" and length < len(components):
            length += 1
            sinks = reached.get((sinks[0][0], "Q"), [])
        segments[pin.replace("scan_in", "")] = length
    return segments


def trace_chains(components, masters, nets, lane_segments):
    """Lengths of the chains that start at a scan flop fed by no other scan
    source, and the lane scan inputs that each chain passes."""
    reached = scan_graph(components, masters, nets)
    fed = {sink for sinks in reached.values() for sink in sinks}
    heads = [name for name, c in components.items() if c[0].startswith("sg13g2_sdf") and (name, "SCD") not in fed]
    lengths, passed = [], []
    for head in heads:
        length, node, steps, through = 0, (head, "SCD"), 0, []
        while node and steps <= len(components):
            inst, pin = node
            steps += 1
            if inst in components and components[inst][0] == "vtx_lane":
                index = pin.replace("scan_in", "")
                length += lane_segments.get(index, 0)
                through.append((inst, pin))
                sinks = reached.get((inst, "scan_out" + index), [])
            else:
                length += 1
                sinks = reached.get((inst, "Q"), [])
            node = sinks[0] if sinks and sinks[0][0] != "PIN" else None
        lengths.append(length)
        passed.append(through)
    return lengths, heads, passed


def box_of(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def rules_scripts(flow, level):
    """Tcl scripts that the recipes in a level's own rules run, as (folder, script)."""
    rules = os.path.join(flow, level, "rules.mk")
    if not os.path.isfile(rules):
        return []
    lines = open(rules).read().replace("\\\n", " ").splitlines()
    return sorted({found for line in lines if line.startswith("\t")
                   for found in re.findall(r"\bflow/([\w.-]+)/([\w.-]+\.tcl)\b", line)})


def routes(text):
    return re.search(r"^\s*(global_route|detailed_route)\b", text, re.M) is not None


def layer_settings(flow, extra_level=None):
    """Top signal and clock layer of every set_routing_layers in the flow's Tcl
    scripts, the routing scripts that set none, and the routing scripts of
    other folders that the level's rules run."""
    settings, unset, borrowed = [], [], []
    routing = {level: list(names) for level, names in ROUTING_SCRIPTS.items()}
    if extra_level and extra_level not in routing:
        folder = os.path.join(flow, extra_level)
        if not os.path.isdir(folder):
            return settings, [f"{extra_level}/ (no such folder)"], borrowed
        # An ECO level's scripts are not listed, so every one that routes must
        # set its own layers, except one that the others source for its procs.
        texts = {name: open(os.path.join(folder, name)).read()
                 for name in sorted(os.listdir(folder)) if name.endswith(".tcl")}
        sourced = {name for name in texts if any(re.search(rf"^\s*source\b.*[/\s]{re.escape(name)}\s*$", text, re.M)
                                                 for text in texts.values())}
        routing[extra_level] = [name for name, text in texts.items() if name not in sourced and routes(text)]

        # A derivative whose rules run another level's scripts for the later
        # stages is routed by those, so each of them that routes is held to
        # the same rule.
        for level, name in rules_scripts(flow, extra_level):
            if level == extra_level:
                continue
            path = os.path.join(flow, level, name)
            if not os.path.isfile(path):
                unset.append(f"{level}/{name} (run by the rules of {extra_level}, missing)")
            elif name in routing.get(level, []) or routes(open(path).read()):
                routing.setdefault(level, [])
                if name not in routing[level]:
                    routing[level].append(name)
                borrowed.append(f"{level}/{name}")
        if not routing[extra_level] and not borrowed:
            unset.append(f"{extra_level}/ (no routing script)")
    for level in sorted(routing):
        folder = os.path.join(flow, level)
        scripts = sorted(name for name in os.listdir(folder) if name.endswith(".tcl")) if os.path.isdir(folder) else []
        for script in scripts:
            text = open(os.path.join(folder, script)).read()
            found = []
            for line in re.findall(r"^\s*set_routing_layers\b.*$", text, re.M):
                ranges = re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line)
                if not ranges:
                    found.append((f"{level}/{script}", "unparsed", line.strip()))
                for kind, low, top in ranges:
                    found.append((f"{level}/{script}", kind, top))
            settings += found
            if script in routing[level] and not any(kind == "signal" for _, kind, _ in found):
                unset.append(f"{level}/{script}")
        unset += [f"{level}/{name}" for name in routing[level] if name not in scripts]
    return settings, unset, borrowed


def main():
    args = sys.argv[1:]
    flow = os.path.join(ROOT, "flow")
    if "--flow" in args:
        index = args.index("--flow")
        if index + 1 >= len(args):
            print("FAIL input: --flow needs a folder")
            return 1
        flow = args[index + 1]
        del args[index:index + 2]
    level = None
    if "--level" in args:
        index = args.index("--level")
        if index + 1 >= len(args):
            print("FAIL input: --level needs a name")
            return 1
        level = args[index + 1]
        del args[index:index + 2]
    lane_build = os.path.join(ROOT, "build", "vtx_lane")
    if "--lane" in args:
        index = args.index("--lane")
        if index + 1 >= len(args):
            print("FAIL input: --lane needs a folder")
            return 1
        lane_build = args[index + 1]
        del args[index:index + 2]
    path = args[0] if args else os.path.join(ROOT, "build", "vtx_chip", "place.def")
    if not os.path.exists(path):
        print(f"FAIL input: {path} does not exist")
        return 1
    if path.endswith(".odb"):
        path = def_from_odb(path)

    masters = {}
    for lef in ("sg13g2_stdcell.lef", "sg13g2_io.lef"):
        read_lef(os.path.join(PLATFORM, "lef", lef), masters)
    read_lef(os.path.join(ROOT, "flow", "lib", "bondpad_70x70.lef"), masters)
    for sram in SRAMS:
        read_lef(os.path.join(SRAM_LEF, sram + ".lef"), masters)
    lane_lef = os.path.join(lane_build, "vtx_lane.lef")
    if os.path.exists(lane_lef):
        read_lef(lane_lef, masters)

    die, rows, components, blockages, nets, layers = read_def(path)
    unknown = sorted({c[0] for c in components.values() if c[0] not in masters})
    if unknown:
        print(f"FAIL input: masters without a view: {' '.join(unknown)}")
        return 1

    # outline and utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(masters[c[0]][0] * masters[c[0]][1] for c in components.values()
                if masters[c[0]][2] == "CORE" and not re.match(r"sg13g2_(fill|decap)", c[0]))
    blocks = [name for name, c in components.items() if masters[c[0]][2] == "BLOCK"]
    macro_area = sum(masters[components[name][0]][0] * masters[components[name][0]][1] for name in blocks)
    utilization = 100.0 * (cells + macro_area) / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    result("utilization", UTILIZATION_START - 4.0 <= utilization <= UTILIZATION_MAX,
           f"{utilization:.1f}% of the core (cells {cells:.0f} um2, macros {macro_area:.0f} um2), "
           f"allowed {UTILIZATION_START - 4.0:.0f} to {UTILIZATION_MAX:.0f}%")
    result("outline", ASPECT[0] <= aspect <= ASPECT[1],
           f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {aspect:.2f}:1, long side horizontal")

    # placement legality of the macros
    for name in blocks:
        box = box_of(components[name], masters)
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        result(f"macro {name}", inside and components[name][4] in ("FIXED", "FIRM"),
               f"{components[name][4].lower()} at ({box[0]:.2f}, {box[1]:.2f}) {components[name][3]}, inside the core: {inside}")

    # SRAM strips, orientation and keep-outs
    srams = {name: components[name] for name in blocks if components[name][0] in SRAMS}
    lanes = [name for name in blocks if components[name][0] == "vtx_lane"]
    result("sram count", len(srams) == 7, f"{len(srams)} SRAMs, lanes {len(lanes)}")
    core_cells = [box_of(c, masters) for c in components.values() if masters[c[0]][2] == "CORE"]

    def find(pattern):
        found = [name for name in srams if re.search(pattern, name)]
        return found[0] if len(found) == 1 else None

    for pattern in ("u_win0", "u_win1", "u_trk"):
        name = find(pattern + r"\.")
        if name is None:
            result(f"strip A {pattern}", False, "not found")
            continue
        box = box_of(srams[name], masters)
        result(f"strip A {pattern}", abs(box[3] - core[3]) < 0.01, f"top edge {box[3]:.2f} against the core top {core[3]:.2f}")
    bank_boxes = []
    for bank in range(4):
        name = find(rf"u_bank{bank}\.")
        if name is None:
            result(f"strip B u_bank{bank}", False, "not found")
            continue
        bank_boxes.append(box_of(srams[name], masters))
    if len(bank_boxes) == 4:
        in_row = max(b[1] for b in bank_boxes) - min(b[1] for b in bank_boxes) < 0.01
        ordered = all(bank_boxes[i][2] <= bank_boxes[i + 1][0] for i in range(3))
        free = core[2] - bank_boxes[3][2]
        result("strip B", in_row and ordered and abs(bank_boxes[0][0] - core[0]) < 0.5 and free >= 300.0,
               f"banks in one row: {in_row}, left to right: {ordered}, from the left edge, free column {free:.0f} um")
    for name, component in sorted(srams.items()):
        box = box_of(component, masters)
        # R0 puts the pin row on the bottom edge, so logic must lie below the macro
        result(f"orientation {name}", component[3] == "N" and box[1] - core[1] > 100.0,
               f"{component[3]}, pin row {box[1] - core[1]:.1f} um above the core bottom")
        keepout = (box[0], box[1] - PIN_KEEPOUT, box[2], box[1])
        intruders = sum(1 for cell in core_cells if overlaps(cell, keepout))
        covered = any(b[0] <= keepout[0] + 1e-6 and b[2] >= keepout[2] - 1e-6 and b[1] <= keepout[1] + 1e-6
                      and b[3] >= keepout[3] - 1e-6 for b in blockages)
        result(f"keep-out {name}", intruders == 0 and covered,
               f"blockage over the {PIN_KEEPOUT:.0f} um pin strip: {covered}, cells in it: {intruders}")
    for name in lanes:
        box = box_of(components[name], masters)
        keepout = (box[0], box[3], box[2], box[3] + PIN_KEEPOUT)
        intruders = sum(1 for cell in core_cells if overlaps(cell, keepout))
        result(f"keep-out {name}", intruders == 0 and components[name][3] == "N",
               f"{components[name][3]}, cells in the {PIN_KEEPOUT:.0f} um strip over its pins: {intruders}")

    # pads: sides, order, cells and positions against the pad table
    try:
        table_path, table = pad_table_of(level)
    except (OSError, ValueError) as error:
        print(f"FAIL input: no pad table of {level or 'vtx_chip'}: {error}")
        return 1
    pads = {name: c for name, c in components.items() if c[0].startswith("sg13g2_IOPad")}
    result("pad count", len(pads) == len(table) == 53,
           f"{len(pads)} pads placed, {len(table)} in the pad table ({os.path.relpath(table_path, ROOT)})")
    sides = {"bottom": [], "left": [], "top": [], "right": []}
    centres = {}
    for name, component in pads.items():
        box = box_of(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"bottom": centre[1] - die[1], "top": die[3] - centre[1], "left": centre[0] - die[0], "right": die[2] - centre[0]}
        side = min(distances, key=distances.get)
        centres[name] = centre[0] if side in ("bottom", "top") else centre[1]
        sides[side].append((centres[name], name))
    for side in ("bottom", "left", "top", "right"):
        expected = [row[2] for row in sorted(r for r in table if r[0] == side)]
        found = [name for _, name in sorted(sides[side])]
        if found == expected:
            result(f"pads {side}", True, f"{len(found)} pads in the table's order")
        else:
            wrong = [f"{position + 1}: {name} (table {expected[position] if position < len(expected) else '-'})"
                     for position, name in enumerate(found) if position >= len(expected) or expected[position] != name]
            result(f"pads {side}", False, f"{len(found)} pads, out of order at " + ", ".join(wrong[:6]))
    moved = [f"{name} at {centres[name]:.1f} (table {centre:g})" for _, _, name, _, centre in table
             if name in centres and abs(centres[name] - centre) > 0.5]
    recast = [f"{name} is {pads[name][0]} (table {cell})" for _, _, name, cell, _ in table
              if name in pads and pads[name][0] != cell]
    result("pad positions", not moved and not recast,
           f"centres off the table: {', '.join(moved[:4]) or 'none'}; cells off the table: {', '.join(recast[:4]) or 'none'}")
    positions = sorted(x for x, _ in sides["bottom"])
    pitches = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
    result("bottom pitch", pitches == {BOTTOM_PITCH},
           f"pitch {' '.join(f'{p:g}' for p in sorted(pitches))} um, required {BOTTOM_PITCH:g} um")
    if positions:
        row_centre, die_centre = (positions[0] + positions[-1]) / 2, (die[0] + die[2]) / 2
        result("bottom centre", abs(row_centre - die_centre) <= 0.5,
               f"row centred at {row_centre:g} um, die centre {die_centre:g} um")
    supplies = [name for _, name in sides["bottom"] if pads[name][0] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
    result("bottom supplies", not supplies, f"core supply pads on the bottom edge: {' '.join(supplies) or 'none'}")
    bonds = sum(1 for c in components.values() if c[0] == "bondpad_70x70")
    result("bond pads", bonds == len(pads), f"{bonds} bond pads for {len(pads)} pads")

    # routing layers of the placed or routed nets and of the flow settings
    high = sorted(layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP_LAYER))
    result("signal layers", not high, f"signal wires above {SIGNAL_TOP_LAYER}: {' '.join(high) or 'none'}")
    settings, unset, borrowed = layer_settings(flow, level)
    above = [f"{script} -{kind} {top}" for script, kind, top in settings
             if top not in LAYERS or LAYERS.index(top) > LAYERS.index(SIGNAL_TOP_LAYER)]
    tops = sorted({top for _, _, top in settings})
    result("layer settings", bool(settings) and not above and not unset,
           f"{len(settings)} routing-layer settings in {flow}, top layers {' '.join(tops) or 'none'} "
           f"against {SIGNAL_TOP_LAYER}; above it or unparsed: {', '.join(above[:4]) or 'none'}; "
           f"routing scripts without a signal setting: {' '.join(unset) or 'none'}"
           + (f"; {level} is routed by {' '.join(borrowed)}" if borrowed else ""))

    # scan chains through the scan flops and the lanes' own segments
    lane_segments = None
    for lane_db in ("place.def", "place.odb"):
        lane_path = os.path.join(lane_build, lane_db)
        if lanes and os.path.exists(lane_path):
            lane_components, lane_nets = read_def(def_from_odb(lane_path) if lane_db.endswith(".odb") else lane_path)[2::2]
            lane_segments = lane_scan_segments(lane_components, masters, lane_nets)
            break
    lengths, heads, passed = trace_chains(components, masters, nets, lane_segments or {})
    if not any(c[0].startswith("sg13g2_sdf") for c in components.values()):
        result("scan chains", False, "no scan flops in the design")
    elif lanes and lane_segments is None:
        result("scan chains", False, "the lanes' placed database is missing, so their segments are unknown")
    else:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        result("scan chains", len(lengths) == SCAN_CHAINS and spread <= SCAN_SPREAD,
               f"{len(lengths)} chains of {' '.join(str(n) for n in sorted(lengths))} flops (lanes' segments included), "
               f"spread {100 * spread:.1f}% against {100 * SCAN_SPREAD:.0f}%")

    # one segment of every lane on each chain
    if lanes and lane_segments is not None:
        inputs = {f"scan_in{index}" for index in lane_segments}
        used = sorted(segment for through in passed for segment in through)
        unknown = sorted({pin for _, pin in used if pin not in inputs})
        twice = sorted({segment for segment in used if used.count(segment) > 1})
        unused = sorted({(lane, pin) for lane in lanes for pin in inputs} - set(used))
        mixed = [index for index, through in enumerate(passed)
                 if sorted(lane for lane, _ in through) != sorted(lanes) or len({pin for _, pin in through}) != 1]
        problems = ([f"unknown segment {pin}" for pin in unknown] + [f"{lane}/{pin} twice" for lane, pin in twice]
                    + [f"{lane}/{pin} on no chain" for lane, pin in unused]
                    + [f"a chain of {lengths[index]} flops passes "
                       f"{' '.join(f'{lane}/{pin}' for lane, pin in passed[index]) or 'no lane'}" for index in mixed])
        result("lane segments", len(lane_segments) == SCAN_CHAINS and not problems,
               f"{len(lanes)} lanes of {len(lane_segments)} segments "
               f"({' '.join(str(lane_segments[index]) for index in sorted(lane_segments))} flops), "
               f"segments on each chain {' '.join(str(len(through)) for through in passed)}; "
               f"{', '.join(problems[:4]) or 'each chain passes one segment of every lane'}")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
