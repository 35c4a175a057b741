"""Hand-off views of the memc block: the steps that flow/handoff.mk runs between its OpenROAD sessions.

  modes CONFIG MODE                the SDC files of a sign-off mode, from the sign-off configuration
  lef DIR LAYERS SUPPLY_LAYERS     abstract LEF: OpenROAD's pins, obstructions drawn anew on LAYERS
  sdc DIR MODEL_MODE MODE..        SDC views for the chip, and the model SDC without driving cells
  netlists DIR                     checks the two netlists against the database's cells and ports
  spef DIR CORNER..                one SPEF a corner from the nominal extraction, as sign-off scales it
  liberty DIR PARASITICS CORNER..  finishes the timing models and compares the corners
  gds DIR SOURCE FOLDER..          copies the flow's GDS and checks its memories against the kit's GDS
  manifest DIR LINE..              lists every view with its source and checksum

DIR is the hand-off folder; its work/ folder holds what the OpenROAD sessions wrote. Every step stops with a
message and status 1 on anything it cannot read or that does not match.
"""

import datetime
import decimal
import hashlib
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path


class HandoffError(Exception):
    pass


def fail(message):
    raise HandoffError(message)


# Facts of the database, written by handoff_views.tcl


def read_facts(folder):
    path = Path(folder) / "work" / "facts.txt"
    if not path.is_file():
        fail(f"no facts file {path}: run handoff_views.tcl first")
    facts = {"layers": {}, "ports": {}, "masters": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "top" and len(words) == 2:
            facts["top"] = words[1]
        elif key == "dbu" and len(words) == 2:
            facts["dbu"] = int(words[1])
        elif key == "die" and len(words) == 5:
            facts["die"] = tuple(int(value) for value in words[1:])
        elif key == "layer" and len(words) == 3:
            facts["layers"][words[1]] = int(words[2])
        elif key == "port" and len(words) == 5:
            facts["ports"][words[1]] = {"direction": words[2], "use": words[3], "shapes": int(words[4])}
        elif key == "master" and len(words) == 5:
            facts["masters"][words[1]] = {"type": words[2], "kind": words[3], "count": int(words[4])}
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for key in ("top", "dbu", "die"):
        if key not in facts:
            fail(f"{path}: no {key} line")
    if not facts["ports"]:
        fail(f"{path}: no port")
    return facts


def supplies(facts):
    return {name: port for name, port in facts["ports"].items() if port["use"] in ("POWER", "GROUND")}


def signals(facts):
    return {name: port for name, port in facts["ports"].items() if port["use"] not in ("POWER", "GROUND")}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off modes


def modes(config, mode):
    data = tomllib.loads(Path(config).read_text())
    for entry in data.get("mode", []):
        if entry.get("name") == mode:
            files = entry.get("sdc") or []
            if not files:
                fail(f"{config}: mode {mode} names no SDC")
            print(" ".join(files))
            return
    fail(f"{config}: no [[mode]] named {mode}")


# Abstract LEF

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"}


def parse_abstract(path, top):
    """Pins of OpenROAD's abstract: {name: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2) in microns as text]}}."""
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    pins, macro, size, index = {}, None, None, 0
    while index < len(lines):
        line = lines[index]
        words = line.replace(";", " ").split()
        index += 1
        if not words or line.startswith("#"):
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                if words[1] != top:
                    fail(f"{path}: macro {words[1]}, the database's top is {top}")
                macro = words[1]
            elif words[0] not in LEF_HEADER:
                fail(f"{path}: unparsed line before the macro: {line}")
            continue
        if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
            continue
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (words[1], words[3])
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while True:
                if index >= len(lines):
                    fail(f"{path}: pin {name} does not end")
                line = lines[index]
                words = line.replace(";", " ").split()
                index += 1
                if not words:
                    continue
                if words == ["END", name]:
                    break
                if words[0] == "DIRECTION" and len(words) == 2:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) == 2:
                    pin["use"] = words[1]
                elif words == ["PORT"] or words == ["END"]:
                    layer = None if words == ["END"] else layer
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    pin["shapes"].append((layer, *words[1:]))
                else:
                    fail(f"{path}: pin {name}: unparsed line: {line}")
            if name in pins:
                fail(f"{path}: pin {name} twice")
            pins[name] = pin
            continue
        if words[0] == "OBS":
            # OpenROAD's obstructions are replaced
            while index < len(lines) and lines[index].replace(";", " ").split() != ["END"]:
                index += 1
            index += 1
            continue
        if words == ["END", macro]:
            macro = "done"
            break
        fail(f"{path}: unparsed line in the macro: {line}")
    if macro != "done" or size is None:
        fail(f"{path}: no complete macro {top} with its size")
    return pins, size


def to_dbu(text, dbu):
    value = decimal.Decimal(text) * dbu
    if value != value.to_integral_value():
        fail(f"coordinate {text} is off the database grid of 1/{dbu} um")
    return int(value)


def to_um(value, dbu):
    return format((decimal.Decimal(value) / dbu).normalize(), "f")


def lef(folder, obs_layers, supply_layers):
    import klayout.db as kdb

    folder = Path(folder)
    facts = read_facts(folder)
    dbu, top = facts["dbu"], facts["top"]
    x1, y1, x2, y2 = facts["die"]
    if (x1, y1) != (0, 0):
        fail(f"the die starts at ({x1}, {y1}); an abstract needs its origin at (0, 0)")
    pins, size = parse_abstract(folder / "work" / f"{top}_openroad.lef", top)
    if (to_dbu(size[0], dbu), to_dbu(size[1], dbu)) != (x2, y2):
        fail(f"the abstract's size {size[0]} x {size[1]} is not the die's")
    missing = sorted(set(facts["ports"]) - set(pins))
    extra = sorted(set(pins) - set(facts["ports"]))
    if missing or extra:
        fail(f"the abstract's pins differ from the database's ports: missing {missing[:10]}, extra {extra[:10]}")
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"pin {name} has no shape: the database's port has no placed pin")
        if name in supplies(facts):
            layers = {shape[0] for shape in pin["shapes"]}
            if not layers <= set(supply_layers):
                fail(f"supply pin {name} lies on {sorted(layers)}, not on {' '.join(supply_layers)} alone")
    for layer in obs_layers:
        if layer not in facts["layers"]:
            fail(f"obstruction layer {layer} is no routing layer of the technology")

    # Obstructions: each layer whole, less each pin on it and that layer's minimum spacing around the pin
    die = kdb.Region(kdb.Box(0, 0, x2, y2))
    obstructions = {}
    for layer in obs_layers:
        spacing = facts["layers"][layer]
        holes = kdb.Region()
        for pin in pins.values():
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    box = kdb.Box(*(to_dbu(value, dbu) for value in shape[1:]))
                    holes.insert(box.enlarged(spacing, spacing))
        region = (die - holes).merged()
        rectangles = []
        for polygon in region.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
            if not polygon.is_box():
                fail(f"obstruction on {layer}: a piece is not a rectangle: {polygon}")
            rectangles.append(polygon.bbox())
        covered = kdb.Region()
        for box in rectangles:
            covered.insert(box)
        if not (covered ^ region).is_empty():
            fail(f"obstruction on {layer}: the rectangles do not cover the region")
        obstructions[layer] = sorted(rectangles, key=lambda box: (box.bottom, box.left))

    text = [
        f"# Abstract of the block {top} for chip integration. Generated by flow/ihp/handoff.py (make handoff) from",
        "# OpenROAD's write_abstract_lef of the signed-off database: its pins as written, its obstructions replaced by",
        f"# the whole of {', '.join(obs_layers)} less each pin and its layer's minimum spacing,",
        "# so that the chip routes over the block on the layers above only.",
        f"# Supply pins: the {' and '.join(supply_layers)} straps.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"    DATABASE MICRONS {dbu} ;",
        "END UNITS",
        "",
        f"MACRO {top}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {top} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {to_um(x2, dbu)} BY {to_um(y2, dbu)} ;",
    ]
    for name in sorted(pins, key=lambda name: (name in supplies(facts), name)):
        pin = pins[name]
        text += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        layer = None
        for shape in sorted(pin["shapes"], key=lambda shape: (shape[0], *(float(value) for value in shape[1:]))):
            if shape[0] != layer:
                layer = shape[0]
                text.append(f"      LAYER {layer} ;")
            box = [to_um(to_dbu(value, dbu), dbu) for value in shape[1:]]
            text.append(f"        RECT {' '.join(box)} ;")
        text += ["    END", f"  END {name}"]
    text.append("  OBS")
    for layer in obs_layers:
        text.append(f"    LAYER {layer} ;")
        for box in obstructions[layer]:
            corners = (box.left, box.bottom, box.right, box.top)
            text.append(f"      RECT {' '.join(to_um(value, dbu) for value in corners)} ;")
    text += ["  END", f"END {top}", "", "END LIBRARY", ""]
    out = folder / "lef" / f"{top}.lef"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text))
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items())
    print(f"memc hand-off: {out}: {len(pins)} pins ({len(supplies(facts))} supply), obstruction rectangles {counts}")


# SDC views

SDC_VIEW = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_transition",
    "set_case_analysis", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
    "set_input_transition", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_clock_groups", "set_max_transition", "set_max_fanout", "set_max_capacitance",
}
SDC_ANALYSIS = {"set_timing_derate", "set_propagated_clock"}
INSIDE = re.compile(r"\[\s*get_(pins|cells|nets)\b")


def sdc_commands(path):
    """The commands of a write_sdc file, continuation lines joined."""
    commands, pending = [], ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(re.sub(r"\s+", " ", pending + line).strip())
        pending = ""
    if pending:
        fail(f"{path}: the last command does not end")
    return commands


def sdc(folder, model_mode, mode_names):
    folder = Path(folder)
    facts = read_facts(folder)
    out = folder / "sdc"
    out.mkdir(parents=True, exist_ok=True)
    for mode in mode_names:
        source = folder / "work" / f"{facts['top']}_{mode}_read.sdc"
        if not source.is_file():
            fail(f"no {source}: run handoff_sdc.tcl for mode {mode} first")
        commands = sdc_commands(source)
        kept, inside, analysis, drivers = [], [], [], 0
        for command in commands:
            name = command.split()[0]
            if name not in SDC_VIEW | SDC_ANALYSIS:
                fail(f"{source}: a command that the hand-off does not know: {command[:120]}")
            if "-reference_pin" in command:
                fail(f"{source}: a port budget against a pin inside the block: {command[:120]}")
            if name == "set_driving_cell":
                drivers += 1
            if name in SDC_ANALYSIS:
                analysis.append(command)
            elif INSIDE.search(command):
                inside.append(command)
            else:
                kept.append(command)
        ports = sum(1 for command in kept if command.startswith(("set_input_delay", "set_output_delay")))
        if not ports:
            fail(f"{source}: no port budget")
        header = [
            f"# Constraints of the block {facts['top']} in mode {mode}, as the chip applies them around it: clocks,",
            "# case analysis, port budgets, drivers and loads, and the exceptions on ports. Generated by",
            "# flow/ihp/handoff.py (make handoff) from the committed SDC of this mode as OpenSTA reads it on the block",
            "# (write_sdc, clocks ideal). Each port budget counts from the mean clock arrival at the block's registers",
            "# (constraints/memc_common.tcl); the Liberty views give the clock insertion delay from the clock port.",
            "# Constraints on paths inside the block, which its sign-off covers and the chip does not apply around it:",
        ]
        header += [f"#   {command}" for command in inside] or ["#   (none)"]
        header += ["# Analysis settings of the block's sign-off, which the chip's analysis sets for itself:"]
        header += [f"#   {command}" for command in analysis] or ["#   (none)"]
        view = out / f"{facts['top']}_{mode}.sdc"
        view.write_text("\n".join(header + kept) + "\n")
        print(f"memc hand-off: {view}: {len(kept)} commands, {ports} port budgets; "
              f"{len(inside)} inside the block and {len(analysis)} analysis settings left as comments")
        if mode == model_mode:
            model = folder / "work" / f"{facts['top']}_model.sdc"
            body = [command for command in commands if not command.startswith("set_driving_cell")]
            model.write_text("# Model SDC, generated by flow/ihp/handoff.py: the committed SDC of mode "
                             f"{mode} as read, without its {drivers} set_driving_cell commands\n" + "\n".join(body) + "\n")
            print(f"memc hand-off: {model}: the timing models' constraints; {drivers} set_driving_cell commands of "
                  "the committed SDC left out, since write_timing_model counts a port's driving cell into its arcs")
    if model_mode not in mode_names:
        fail(f"the model's mode {model_mode} is none of {mode_names}")


# Netlists

VERILOG_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def verilog_ports(path, top):
    """{bit name: direction} of the top module's ports in a write_verilog netlist."""
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"{path}: no module {top}")
    listed = [name.strip() for name in header[1].split(",") if name.strip()]
    body = text[header.end():]
    ends = re.search(r"^\s*(wire|reg|assign|[A-Za-z_]\w*\s+\S+\s*\()", body, re.M)
    declarations = body[: ends.start()] if ends else body
    bits, names = {}, []
    for direction, msb, lsb, name in VERILOG_PORT.findall(declarations):
        names.append(name)
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    if sorted(names) != sorted(listed):
        fail(f"{path}: the declarations of module {top} do not match its port list")
    return bits


def instances(path, masters):
    counts = dict.fromkeys(masters, 0)
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
    for master in pattern.findall(Path(path).read_text()):
        if master in counts:
            counts[master] += 1
    return counts


def netlists(folder):
    folder = Path(folder)
    facts = read_facts(folder)
    top = facts["top"]
    plain, powered = folder / "netlist" / f"{top}.v", folder / "netlist" / f"{top}_pg.v"
    for path in (plain, powered):
        if not path.is_file():
            fail(f"no netlist {path}")
    masters = facts["masters"]
    physical = {name for name, master in masters.items() if master["kind"] == "physical"}
    in_plain, in_powered = instances(plain, masters), instances(powered, masters)
    for name, master in masters.items():
        if in_powered[name] != master["count"]:
            fail(f"{powered}: {in_powered[name]} instances of {name}, the database has {master['count']}")
        expected = 0 if name in physical else master["count"]
        if in_plain[name] != expected:
            fail(f"{plain}: {in_plain[name]} instances of {name}, expected {expected}")
    plain_ports, powered_ports = verilog_ports(plain, top), verilog_ports(powered, top)
    if set(plain_ports) != set(signals(facts)):
        fail(f"{plain}: its ports differ from the database's signal ports")
    if set(powered_ports) != set(facts["ports"]):
        fail(f"{powered}: its ports differ from the database's ports")
    left_out = sum(masters[name]["count"] for name in physical)
    total = sum(master["count"] for master in masters.values())
    print(f"memc hand-off: {plain}: {total - left_out} cells, {len(plain_ports)} ports; {powered}: {total} cells "
          f"({left_out} physical-only: {', '.join(sorted(physical)) or 'none'}), {len(powered_ports)} ports")


# SPEF

# Sign-off extracts once with the kit's nominal rules and scales the capacitance for the slow (max RC) and fast
# (min RC) corners by the spread of the kit's other rule sets ('signoff help timing': about 11% from nominal)
CAPACITANCE_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}


def spef(folder, corners):
    folder = Path(folder)
    top = read_facts(folder)["top"]
    raw = folder / "work" / f"{top}_extracted.spef"
    if not raw.is_file():
        fail(f"no extracted SPEF {raw}: run handoff_extract.tcl first")
    text = raw.read_text()
    if "*D_NET" not in text or text.count("*C_UNIT 1 PF") != 1:
        fail(f"{raw}: no routed net, or a unit other than '*C_UNIT 1 PF'")
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[: text.index("*D_NET")], re.M):
        # A flat block's names may hold a slash, which a reader would take for a hierarchy divider
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    out = folder / "spef"
    out.mkdir(parents=True, exist_ok=True)
    for corner in corners:
        role = corner.split("_")[0]
        if role not in CAPACITANCE_SCALE:
            fail(f"corner {corner} is none of slow_*, typ_*, fast_*")
        scale = CAPACITANCE_SCALE[role]
        path = out / f"{top}_{corner}.spef"
        path.write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
        print(f"memc hand-off: {path}: capacitance x{scale}")


# Liberty


def liberty_tree(path):
    """Groups of a Liberty file as write_timing_model writes it, one statement a line: {kind, args, attrs, children}."""
    root = {"kind": "", "args": "", "attrs": {}, "children": []}
    stack, comment = [root], False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if comment or line.startswith("/*"):
            comment = "*/" not in line
            line = "" if comment else line.split("*/", 1)[1].strip()
        if not line:
            continue
        group = re.fullmatch(r'(\w+)\s*\(([^)]*)\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;?', line)
        complex_ = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', line)
        if group:
            node = {"kind": group[1], "args": group[2].strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif line == "}":
            stack.pop()
            if not stack:
                fail(f"{path}:{number}: a brace closes no group")
        elif simple:
            stack[-1]["attrs"][simple[1]] = simple[2].strip('"')
        elif complex_:
            stack[-1]["attrs"][complex_[1]] = complex_[2].strip()
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups do not close")
    return root


def liberty_figures(path, top):
    """{(clock pin, min|max): insertion delay} and {output pin: latest clock-to-output at the table's first load}."""
    libraries = [node for node in liberty_tree(path)["children"] if node["kind"] == "library"]
    cells = [node for library in libraries for node in library["children"] if node["kind"] == "cell" and node["args"] == top]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {top} in its library")
    insertion, outputs = {}, {}

    def first(group):
        values = group["attrs"].get("values", "").strip('"').split(",")
        try:
            return float(values[0])
        except ValueError:
            fail(f"{path}: a table without numbers under {group['kind']}")

    def pins(node):
        for child in node["children"]:
            if child["kind"] == "pin":
                yield child
            elif child["kind"] == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        for timing in (child for child in pin["children"] if child["kind"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            tables = {child["kind"]: child for child in timing["children"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                pick = min if kind.startswith("min") else max
                edges = [first(tables[edge]) for edge in ("cell_rise", "cell_fall") if edge in tables]
                insertion[(pin["args"], kind[:3])] = pick(edges)
            elif kind == "rising_edge":
                outputs[pin["args"]] = max(first(tables[edge]) for edge in ("cell_rise", "cell_fall") if edge in tables)
    return insertion, outputs


def liberty(folder, corners, parasitics):
    folder = Path(folder)
    facts = read_facts(folder)
    figures = {}
    for corner in corners:
        path = folder / "liberty" / f"{facts['top']}_{corner}.lib"
        if not path.is_file():
            fail(f"no timing model {path}: run handoff_liberty.tcl for {corner} first")
        text = path.read_text()
        if text.startswith("/* Timing model"):
            fail(f"{path} is finished already")
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+);", text, re.M)
        if not voltage:
            fail(f"{path}: no nom_voltage")
        # The writer leaves the cell's area without its semicolon
        text, count = re.subn(r"^(\s*area : [\d.]+)\s*$", r"\1;", text, count=1, flags=re.M)
        # Supply ports as pg_pin, as the LEF has them
        maps = []
        for name, port in supplies(facts).items():
            pattern = rf'pin\("{re.escape(name)}"\) \{{\s*direction : \w+;\s*capacitance : [\d.]+;\s*\}}'
            kind = "primary_power" if port["use"] == "POWER" else "primary_ground"
            group = f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}'
            text, count = re.subn(pattern, group, text)
            if count != 1:
                fail(f"{path}: supply pin {name} is not written as the hand-off expects")
            maps.append(f"  voltage_map ({name}, {voltage[1] if port['use'] == 'POWER' else '0.0'});")
        text = text.replace(voltage[0], voltage[0] + "\n" + "\n".join(maps), 1)
        source = (f"extracted, spef/{facts['top']}_{corner}.spef" if parasitics == "spef"
                  else "estimated from placement, not a hand-off")
        header = (f"/* Timing model of the block {facts['top']} at the corner {corner}, mode func. Generated by\n"
                  f"   flow/ihp/handoff_liberty.tcl (write_timing_model, one corner a session) and flow/ihp/handoff.py\n"
                  f"   (supply pins as pg_pin) from the database that MANIFEST.txt names, parasitics: "
                  f"{source}.\n"
                  f"   Constraints: the committed functional SDC without set_driving_cell. The model leaves out the port\n"
                  f"   budgets, loads and derates, and gives one clock-to-output a pin, from its latest path. */\n")
        path.write_text(header + text)
        figures[corner] = liberty_figures(path, facts["top"])
        insertion, outputs = figures[corner]
        if not outputs or not insertion:
            fail(f"{path}: no clock-to-output arc or no clock insertion delay")
        print(f"memc hand-off: {path}: clock insertion delay "
              + ", ".join(f"{pin} {kind} {value:.3f}" for (pin, kind), value in sorted(insertion.items()))
              + f" ns; latest clock-to-output {max(outputs.values()):.3f} ns on {len(outputs)} outputs")
    # A view written with several corners loaded gets the slow corner's figures: the corners must differ in order
    roles = {corner.split("_")[0]: corner for corner in corners}
    if {"slow", "fast"} <= set(roles):
        slow, fast = figures[roles["slow"]], figures[roles["fast"]]
        if not max(fast[1].values()) < max(slow[1].values()):
            fail("the fast model's latest clock-to-output is not below the slow one's: the views mix corners")
        for key, value in slow[0].items():
            if key[1] == "max" and not fast[0].get(key, value) < value:
                fail(f"the fast model's insertion delay at {key[0]} is not below the slow one's: the views mix corners")


# GDS


def gds(folder, source, kit_folders):
    import klayout.db as kdb

    folder = Path(folder)
    facts = read_facts(folder)
    top = facts["top"]
    source = Path(source)
    if not source.is_file():
        fail(f"no GDS {source}")
    out = folder / "gds" / f"{top}.gds"
    out.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, out)
    if sha256(out) != sha256(source):
        fail(f"{out} differs from {source}")
    layout = kdb.Layout()
    layout.read(str(out))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{out}: top cells {tops}, expected {top} alone")
    cell = layout.cell(top)
    box = cell.dbbox()
    die = facts["die"]
    print(f"memc hand-off: {out}: top cell {top}, {box.width():.3f} x {box.height():.3f} um "
          f"(die {(die[2] - die[0]) / facts['dbu']:.3f} x {(die[3] - die[1]) / facts['dbu']:.3f}), "
          f"{layout.cells()} cells")
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    kits = {path.stem: path for kit in kit_folders for path in sorted(Path(kit).glob("*.gds"))}
    macros = {name: master for name, master in facts["masters"].items() if master["kind"] == "macro"}
    for name, master in sorted(macros.items()):
        if layout.cell(name) is None:
            fail(f"{out}: no cell {name}")
        renamed = [other.name for other in layout.each_cell()
                   if re.fullmatch(rf"{re.escape(name)}(\$\d+|_\d+)", other.name)]
        if renamed:
            fail(f"{out}: the memory {name} also stands under {renamed}")
        if children.get(name, 0) != master["count"]:
            fail(f"{out}: {children.get(name, 0)} instances of {name} under {top}, the database has {master['count']}")
        if name not in kits:
            fail(f"no kit GDS for {name} among {sorted(kits)}")
        kit = kdb.Layout()
        kit.read(str(kits[name]))
        theirs, ours = kit.cell(name), layout.cell(name)
        if theirs is None:
            fail(f"{kits[name]}: no cell {name}")
        # The merge reads every GDS into one layout, so cells of the same name in two memories' files share one
        # cell: the memory is compared with the kit's shape by shape, layer by layer
        store = kdb.DeepShapeStore()
        pairs = {(info.layer, info.datatype) for one in (layout, kit)
                 for info in (one.get_info(index) for index in one.layer_indexes())}
        differing = []
        for pair in sorted(pairs):
            regions = []
            for one, cell in ((layout, ours), (kit, theirs)):
                index = one.find_layer(*pair)
                regions.append(kdb.Region(cell.begin_shapes_rec(index), store) if index is not None else kdb.Region())
            if not (regions[0] ^ regions[1]).is_empty():
                differing.append(f"{pair[0]}/{pair[1]}")
        if differing:
            fail(f"{out}: cell {name} differs from the kit's {kits[name]} on layers {', '.join(differing)}")
        print(f"memc hand-off: {out}: {master['count']} x {name}, shape for shape the kit's cell on {len(pairs)} layers "
              f"({ours.dbbox().width():.2f} x {ours.dbbox().height():.2f} um)")
    if not macros:
        print(f"memc hand-off: {out}: the database holds no memory")


# Manifest


def manifest(folder, lines):
    folder = Path(folder)
    root = Path(__file__).resolve().parents[2]
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if commit.returncode:
        fail(f"git rev-parse failed: {commit.stderr.strip()}")
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    text = [f"Hand-off views of the memc block, written by make handoff (flow/handoff.mk) on {when}",
            f"repository commit {commit.stdout.strip()}"
            + (" with changes in the working tree" if changed.stdout.strip() else "")]
    text += lines
    text.append("views (sha256, bytes, file):")
    views = sorted(path for path in folder.rglob("*")
                   if path.is_file() and path.parts[len(folder.parts)] not in ("work", "logs") and path.name != "MANIFEST.txt")
    for path in views:
        text.append(f"  {sha256(path)}  {path.stat().st_size:>11}  {path.relative_to(folder)}")
    (folder / "MANIFEST.txt").write_text("\n".join(text) + "\n")
    print(f"memc hand-off: {folder / 'MANIFEST.txt'}: {len(views)} views")


def main(argv):
    if len(argv) < 2:
        fail(__doc__)
    step, args = argv[1], argv[2:]
    if step == "modes" and len(args) == 2:
        modes(*args)
    elif step == "lef" and len(args) >= 3:
        lef(args[0], args[1].split(), args[2].split())
    elif step == "sdc" and len(args) >= 3:
        sdc(args[0], args[1], args[2:])
    elif step == "netlists" and len(args) == 1:
        netlists(args[0])
    elif step == "spef" and len(args) >= 2:
        spef(args[0], args[1:])
    elif step == "liberty" and len(args) >= 3:
        liberty(args[0], args[2:], args[1])
    elif step == "gds" and len(args) >= 2:
        gds(args[0], args[1], args[2:])
    elif step == "manifest" and len(args) >= 1:
        manifest(args[0], args[1:])
    else:
        fail(f"unknown step or arguments: {' '.join(argv[1:])}\n{__doc__}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except HandoffError as error:
        print(f"memc hand-off: error: {error}", file=sys.stderr)
        sys.exit(1)
