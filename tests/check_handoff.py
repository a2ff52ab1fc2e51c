#!/usr/bin/env python3
"""Check the hand-off set against itself and against the routed levels' own port timing."""

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

LEVELS = ("bp_tile", "bp_cluster")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SUPPLIES = {"VDD", "VSS"}
# Layers that each abstract must obstruct: the tile routes to M6, the cluster uses every metal.
OBSTRUCTED = {"bp_tile": [f"M{number}" for number in range(1, 7)], "bp_cluster": [f"M{number}" for number in range(1, 10)]}
# The die-area marker covers the whole bounding box, notch included.
DIE_AREA_LAYER = (235, 0)
# The kit's layer table: only its layers are judged in the notch. The flow's stream-out also
# writes its placement blockages (the channels and the notch itself) on a layer of its own
# (31/0), which the table does not define and no mask uses.
KIT_LAYERS = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/KLayout/asap7.lyp"
# The resets are bounded by set_max_delay -ignore_clock_latency, which the model does not
# express as a clock check, so their arcs are not compared.
UNCOMPARED = {"rst_n", "reg_rst_n"}
# Notch of the cluster as a fraction of its bounding box: from 0.60 W and 0.55 H to the corner
NOTCH = (0.60, 0.55)
# Liberty port timing against the routed level, in ps, and for outputs also the delay of the
# port's own net (derived in the integration notes)
TOLERANCE_PS = 3.0

failures = []


def fail(category, message):
    failures.append(f"FAIL {category}: {message}")


# Liberty

TOKEN = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(?=\{)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;'
                   r'|([A-Za-z_][\w.]*)\s*:\s*([^;]*);)', re.S)


def parse_liberty(path):
    """Nested groups as dicts: {'type', 'args', 'attributes', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"\\\n", "", text)
    root = {"type": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    pending = None
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: unparsed text at {text[position:position + 60]!r}")
        position = match.end()
        opening, closing, group, group_args, complex_name, complex_args, name, value = match.groups()
        if group:
            pending = {"type": group, "args": group_args.strip().strip('"'), "attributes": {}, "groups": []}
        elif opening:
            if pending is None:
                raise ValueError(f"{path}: brace without a group")
            stack[-1]["groups"].append(pending)
            stack.append(pending)
            pending = None
        elif closing:
            stack.pop()
        elif complex_name:
            stack[-1]["attributes"][complex_name] = complex_args
        else:
            stack[-1]["attributes"][name] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def table_at(group, load):
    """A scalar table's value, or a one-axis table's value at load, linear between or beyond its points."""
    values = numbers(group["attributes"]["values"])
    if group["args"] == "scalar":
        if len(values) != 1:
            raise ValueError("scalar table with several values")
        return values[0]
    index = numbers(group["attributes"].get("index_1", ""))
    if "index_2" in group["attributes"] or len(index) != len(values) or len(index) < 2:
        raise ValueError(f"table {group['args']} is not one load axis")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_pins(library, level):
    cells = [group for group in library["groups"][0]["groups"] if group["type"] == "cell" and group["args"] == level]
    if library["groups"][0]["type"] != "library" or len(cells) != 1:
        raise ValueError(f"no single cell {level}")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["args"]] = child
            elif child["type"] == "bus":
                collect(child)
    collect(cells[0])
    return pins


def liberty_timing(pins, load):
    """{(kind, port, clock): ps} with kind setup, hold or output."""
    timing = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
    for name, pin in pins.items():
        for arc in pin["groups"]:
            if arc["type"] != "timing":
                continue
            kind = kinds.get(arc["attributes"].get("timing_type"))
            if kind is None:
                continue
            tables = {table["type"]: table for table in arc["groups"]}
            wanted = ("rise_constraint", "fall_constraint") if kind != "output" else ("cell_rise", "cell_fall")
            # An output's own pin capacitance adds to the load that the level above puts on it.
            at = load + float(pin["attributes"].get("capacitance", 0)) if kind == "output" else load
            values = [table_at(tables[table], at) for table in wanted if table in tables]
            if not values:
                raise ValueError(f"{name}: {kind} arc without {wanted}")
            key = (kind, name, arc["attributes"].get("related_pin", ""))
            timing[key] = max(values + ([timing[key]] if key in timing else []))
    return timing


# LEF

def parse_lef(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = []
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


# Verilog

def netlist_ports(path, level):
    text = re.sub(r"//.*", "", path.read_text())
    module = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {level}")
    listed = [name.strip() for name in module.group(1).split(",")]
    bits = {}
    declared = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            declared.add(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    bits[f"{name}[{bit}]"] = direction
            else:
                bits[name] = direction
    if set(listed) != declared:
        raise ValueError(f"ports listed and declared differ: {sorted(set(listed) ^ declared)}")
    return bits


def overlaps(box, area):
    return min(box[2], area[2]) - max(box[0], area[0]) > 1e-6 and min(box[3], area[3]) - max(box[1], area[1]) > 1e-6


def on_edge(box, width, height, notch=None):
    edges = []
    inner = notch is not None and abs(box[2] - notch[0]) < 1e-6 and box[1] >= notch[1] - 1e-6
    for edge, touches in (("left", box[0] <= 1e-6), ("bottom", box[1] <= 1e-6),
                          ("right", box[2] >= width - 1e-6), ("top", box[3] >= height - 1e-6),
                          ("notch", inner)):
        if touches:
            edges.append(edge)
    return edges


def check_level(handoff, level, timing_dir, manifest):
    folder = handoff / level
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    names += [f"{level}_{corner}_port_clock.txt" for corner in CORNERS]
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        fail("files", f"{level}: missing {missing}")
        return

    # manifest
    listed = manifest.get("levels", {}).get(level, {}).get("files", {})
    for name in names:
        if name not in listed:
            fail("manifest", f"{level}: {name} is not in the manifest")
            continue
        digest = hashlib.sha256((folder / name).read_bytes()).hexdigest()
        if digest != listed[name]["sha256"]:
            fail("manifest", f"{level}: {name} does not match its checksum")
    for name in sorted(set(listed) - set(names)):
        fail("manifest", f"{level}: the manifest lists {name}, which is not in the set")

    # constraints, which must have matched the routed database in full
    for mode in MODES:
        log = timing_dir / f"{level}_{mode}.log"
        if not log.is_file():
            fail("sdc", f"{level} {mode}: {log} is missing")
            continue
        text = log.read_text()
        problems = sorted(set(re.findall(r"^\[(?:WARNING|ERROR) STA-\d+\].*$", text, re.M)))
        if problems or "Error" in text:
            fail("sdc", f"{level} {mode}: {len(problems)} warnings reading the SDC, first {problems[:1]}")

    # ports: LEF, netlists, Liberty
    lef = parse_lef(folder / f"{level}.lef", level)
    netlist = netlist_ports(folder / f"{level}.v", level)
    powered = netlist_ports(folder / f"{level}.pg.v", level)
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not netlist:
        fail("ports", f"{level}: the netlist has no ports")
    if set(lef_signals) != set(netlist):
        fail("ports", f"{level}: LEF and netlist differ in {sorted(set(lef_signals) ^ set(netlist))[:8]}")
    for name in set(lef_signals) & set(netlist):
        if lef_signals[name]["direction"] != netlist[name].upper():
            fail("ports", f"{level}: {name} is {lef_signals[name]['direction']} in the LEF, {netlist[name]} in the netlist")
    if lef_supplies != SUPPLIES:
        fail("supplies", f"{level}: LEF supply pins {sorted(lef_supplies)}, expected {sorted(SUPPLIES)}")
    if {name: direction for name, direction in powered.items() if name not in SUPPLIES} != netlist:
        fail("ports", f"{level}: the power-aware netlist's signal ports differ from the netlist's")
    if set(powered) - set(netlist) != SUPPLIES:
        fail("supplies", f"{level}: power-aware netlist supplies {sorted(set(powered) - set(netlist))}")

    width, height = lef["size"]
    notch = (NOTCH[0] * width, NOTCH[1] * height, width, height) if level == "bp_cluster" else None
    edges = {}
    for name, pin in lef["pins"].items():
        if not pin["shapes"] or any(layer is None for layer, _ in pin["shapes"]):
            fail("pins", f"{level}: {name} has no shape on a layer")
            continue
        if name in lef_signals:
            touching = sorted({edge for _, box in pin["shapes"] for edge in on_edge(box, width, height, notch)})
            if not touching:
                fail("pins", f"{level}: {name} reaches no edge of the abstract")
            for edge in touching:
                edges.setdefault(edge, set()).add(pin["shapes"][0][0])
    obstructed = {layer for layer, _ in lef["obstructions"]}
    if not set(OBSTRUCTED[level]) <= obstructed:
        fail("obstructions", f"{level}: no obstruction on {sorted(set(OBSTRUCTED[level]) - obstructed)}")

    timings = {}
    for corner in CORNERS:
        try:
            pins = liberty_pins(parse_liberty(folder / f"{level}_{corner}.lib"), level)
            timings[corner] = pins
        except (ValueError, KeyError, IndexError) as error:
            fail("liberty", f"{level} {corner}: {error}")
            continue
        if not set(pins) - set(netlist) <= SUPPLIES or set(netlist) - set(pins):
            fail("ports", f"{level} {corner}: Liberty and netlist differ in {sorted(set(pins) ^ set(netlist))[:8]}")
        for name in set(pins) & set(netlist):
            if pins[name]["attributes"].get("direction", "").upper() != netlist[name].upper():
                fail("ports", f"{level} {corner}: {name} has direction {pins[name]['attributes'].get('direction')} in Liberty")

    # notch of the cluster, in the LEF and the GDS
    if notch:
        inside = [(layer, box) for layer, box in lef["obstructions"] if overlaps(box, notch)]
        inside += [(layer, box) for pin in lef["pins"].values() for layer, box in pin["shapes"] if overlaps(box, notch)]
        if inside:
            fail("notch", f"{level}: {len(inside)} LEF shapes in the notch, first {inside[0]}")
        check_gds(folder / f"{level}.gds", level, notch)
    else:
        check_gds(folder / f"{level}.gds", level, None)

    # port timing of the model against the routed level
    worst = {"input": 0.0, "output": 0.0, "net": 0.0}
    compared = 0
    for corner, pins in timings.items():
        routed = read_port_timing(timing_dir / f"{level}_port_timing_{corner}.txt", level, corner)
        if routed is None:
            continue
        loads = {key[1]: load for key, (_, load, _) in routed.items() if key[0] == "output"}
        try:
            model = {}
            for load in sorted(set(loads.values())) or [0.0]:
                for key, value in liberty_timing(pins, load).items():
                    if key[0] != "output" or loads.get(key[1]) == load:
                        model[key] = value
        except (ValueError, KeyError) as error:
            fail("liberty", f"{level} {corner}: {error}")
            continue
        for key in sorted(set(model) | set(routed)):
            if key[1] in UNCOMPARED:
                continue
            if key not in routed:
                fail("timing", f"{level} {corner}: the model has {key}, the routed level has no such path")
            elif key not in model:
                fail("timing", f"{level} {corner}: the routed level has {key} at {routed[key][0]:.1f} ps, the model no arc")
            else:
                difference = model[key] - routed[key][0]
                allowed = TOLERANCE_PS + (routed[key][2] if key[0] == "output" else 0.0)
                compared += 1
                side = "output" if key[0] == "output" else "input"
                worst[side] = max(worst[side], abs(difference))
                worst["net"] = max(worst["net"], routed[key][2])
                if abs(difference) > allowed:
                    fail("timing", f"{level} {corner}: {key} is {model[key]:.1f} ps in the model, "
                         f"{routed[key][0]:.1f} ps routed")
    edge_text = ", ".join(f"{edge} on {'/'.join(sorted(layers))}" for edge, layers in sorted(edges.items()))
    print(f"{level}: {len(netlist)} signal ports, supplies {sorted(lef_supplies)}, pins {edge_text}; "
          f"{compared} port timings compared, largest difference {worst['input']:.2f} ps on inputs, "
          f"{worst['output']:.2f} ps on outputs with nets of up to {worst['net']:.2f} ps")


def read_port_timing(path, level, corner):
    if not path.is_file():
        fail("timing", f"{level} {corner}: {path} is missing")
        return None
    routed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] in ("setup", "hold") and len(words) == 4:
                routed[(words[0], words[1], words[2])] = (float(words[3]), None, 0.0)
            elif words[0] == "output" and len(words) == 6:
                routed[(words[0], words[1], words[2])] = (float(words[3]), float(words[4]), abs(float(words[5])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail("timing", f"{path}:{number}: unparsed line {line!r}")
    if not routed:
        fail("timing", f"{path} holds no port timing")
    return routed


def check_gds(path, level, notch):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail("gds", f"{level}: top cells {tops}, expected [{level}]")
        return
    if notch is None:
        return
    kit_layers = {tuple(int(number) for number in pair)
                  for pair in re.findall(r"<source>(\d+)/(\d+)@", KIT_LAYERS.read_text())}
    if not kit_layers:
        fail("notch", f"{level}: no layers in the kit's layer table {KIT_LAYERS}")
        return
    top = layout.top_cell()
    box = db.Box(*(round(value / layout.dbu) for value in notch))
    shrunk = box.enlarged(-1, -1)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_AREA_LAYER:
            continue
        if (info.layer, info.datatype) not in kit_layers:
            print(f"note: {level}: GDS layer {info.layer}/{info.datatype} is not a layer of the kit, "
                  "and is not judged in the notch")
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, shrunk)) & db.Region(shrunk)
        if not region.is_empty():
            fail("notch", f"{level}: GDS layer {info.layer}/{info.datatype} has {region.count()} shapes in the notch")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--timing", type=Path, required=True,
                        help="folder of the hand-off logs and the routed levels' port timing")
    args = parser.parse_args()

    manifest_path = args.handoff / "manifest.json"
    try:
        manifest = json.loads(manifest_path.read_text())
    except (OSError, ValueError) as error:
        fail("manifest", f"{manifest_path}: {error}")
        manifest = {}
    for level in LEVELS:
        try:
            check_level(args.handoff, level, args.timing, manifest)
        except (OSError, ValueError) as error:
            fail("files", f"{level}: {error}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(f"check_handoff: {len(failures)} failures")
    print(f"check_handoff: pass, manifest of commit {manifest.get('commit', '?')[:12]}")


if __name__ == "__main__":
    main()
