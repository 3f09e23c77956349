"""Drop-in check of the hand-off views."""

import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "londrina_nsr"
EDGES = ("north", "south")
TOLERANCE_UM = 0.0005
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SLACK_TOLERANCE_PS = 1.0
SLACKS = ("setup_in", "setup_out", "hold_in", "hold_out")


class ViewError(Exception):
    pass


def progress(message):
    print(f"check_dropin: {message}", flush=True)


def read_text(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    text = path.read_text()
    if not text.strip():
        raise ViewError(f"empty {path}")
    return text


def check_gds(path):
    """The stream must open with a HEADER record and define the design's cell."""
    if not path.is_file():
        raise ViewError(f"missing {path}")
    data = path.read_bytes()
    if data[:4] != bytes([0, 6, 0, 2]):
        raise ViewError(f"{path}: no GDSII HEADER record")
    name = DESIGN.encode() + b"\0" * (len(DESIGN) % 2)
    if struct.pack(">HBB", 4 + len(name), 6, 6) + name not in data:
        raise ViewError(f"{path}: no STRNAME record of the cell {DESIGN}")
    return len(data)


# Outline

def read_outline(path):
    text = read_text(path)
    match = re.search(r"^export DIE_AREA = 0 0 ([\d.]+) ([\d.]+)\s*$", text, re.M)
    if not match:
        raise ViewError(f"{path}: no DIE_AREA with its origin at 0 0")
    return float(match.group(1)), float(match.group(2))


def read_site(path, name):
    text = read_text(path)
    match = re.search(rf"^SITE {re.escape(name)}\s.*?SIZE ([\d.]+) BY ([\d.]+) ;.*?^END {re.escape(name)}",
                      text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no SITE {name} with a SIZE")
    return float(match.group(1)), float(match.group(2))


# Interface document: the Ports table

def read_interface(path):
    lines = read_text(path).splitlines()
    try:
        start = lines.index("Ports")
    except ValueError:
        raise ViewError(f"{path}: no Ports section") from None
    try:
        table = next(index for index in range(start, len(lines)) if lines[index].startswith(".. list-table::"))
    except StopIteration:
        raise ViewError(f"{path}: the Ports section has no table") from None
    rows = []
    for line in lines[table + 1:]:
        if re.match(r"^\S", line):
            break
        cell = re.match(r"^   (\*| ) - (.*)$", line)
        if cell and cell.group(1) == "*":
            rows.append([cell.group(2).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(2).strip())
    if len(rows) < 2 or rows[0][:4] != ["Port", "Direction", "Width", "Edge"]:
        raise ViewError(f"{path}: the Ports table has no Port, Direction, Width and Edge columns")
    ports = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise ViewError(f"{path}: Ports row {row[0]} has {len(row)} cells, not {len(rows[0])}")
        name = re.fullmatch(r"``(\w+)``", row[0])
        direction = {"in": "input", "out": "output"}.get(row[1])
        edge = row[3].split(",")[0].strip()
        if not name or direction is None or not row[2].isdigit() or edge not in EDGES:
            raise ViewError(f"{path}: cannot read Ports row {row}")
        ports[name.group(1)] = (direction, int(row[2]), edge)
    return ports


# Pin-order file

def read_pin_order(path):
    order = {edge: [] for edge in EDGES}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in EDGES:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        try:
            order[fields[1]].append((fields[0], float(fields[2])))
        except ValueError:
            raise ViewError(f"{path}:{number}: cannot read '{line}'") from None
    return order


# Port sets: bit names to bus names with direction and width

def bus_ports(bits, source):
    """{bus: (direction, width)} from {bit name: direction}; indices must run from 0."""
    buses = {}
    for bit, direction in bits.items():
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", bit)
        if not match:
            raise ViewError(f"{source}: cannot read port name {bit}")
        buses.setdefault(match.group(1), []).append((match.group(2), direction))
    ports = {}
    for name, members in buses.items():
        directions = {direction for _, direction in members}
        if len(directions) != 1:
            raise ViewError(f"{source}: bits of {name} have directions {sorted(directions)}")
        indices = sorted(int(index) for index, _ in members if index is not None)
        if indices and (len(indices) != len(members) or indices != list(range(len(indices)))):
            raise ViewError(f"{source}: {name} has bits {indices[:3]}... that do not run from 0 to {len(members) - 1}")
        ports[name] = (directions.pop(), len(members))
    return ports


# LEF

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO {DESIGN}\s*$(.*?)^\s*END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {DESIGN}")
    body = macro.group(1)
    result = {"pins": {}, "obstructions": {}}
    block = None
    pin = None
    layer = None
    for raw in body.splitlines():
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if block is None and keyword == "CLASS":
            result["class"] = words[1]
        elif block is None and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            result["size"] = (float(words[1]), float(words[3]))
        elif block is None and keyword == "SITE":
            result["site"] = words[1]
        elif block is None and keyword in ("ORIGIN", "FOREIGN", "SYMMETRY"):
            result[keyword.lower()] = words[1:]
        elif block is None and keyword == "PIN":
            block = "pin"
            pin = {"name": words[1], "shapes": [], "ports": 0}
            layer = None
        elif block is None and keyword == "OBS":
            block = "obs"
            layer = None
        elif block == "pin" and keyword == "DIRECTION":
            pin["direction"] = LEF_DIRECTIONS.get(words[1])
        elif block == "pin" and keyword == "USE":
            pin["use"] = words[1]
        elif block == "pin" and keyword == "PORT":
            pin["ports"] += 1
            layer = None
        elif block == "pin" and keyword == "SHAPE":
            pin["shape"] = words[1]
        elif block == "pin" and keyword == "END" and len(words) == 2:
            if words[1] != pin["name"]:
                raise ViewError(f"{path}: PIN {pin['name']} ends as {words[1]}")
            result["pins"][pin["name"]] = pin
            block = None
        elif block in ("pin", "obs") and keyword == "END":
            if block == "obs":
                block = None
        elif block in ("pin", "obs") and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif block in ("pin", "obs") and keyword == "RECT" and len(words) == 5:
            box = tuple(float(value) for value in words[1:])
            if block == "pin":
                pin["shapes"].append((layer, box))
            else:
                result["obstructions"].setdefault(layer, []).append(box)
        else:
            raise ViewError(f"{path}: cannot read '{line}' in MACRO {DESIGN}")
    for key in ("class", "size", "site"):
        if key not in result:
            raise ViewError(f"{path}: MACRO {DESIGN} has no {key.upper()}")
    return result


# Liberty: a generic reader of groups and attributes

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:\\.|[^"\\])*")|([{}();:,])|([^\s{}();:,"]+)|(\\\n))', re.S)


def liberty_tokens(text, source):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ViewError(f"{source}: cannot read at character {position}")
            break
        position = match.end()
        if match.group(1) or match.group(5):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(4))
    return tokens


def liberty_groups(tokens, source):
    """[(kind, arguments, attributes, subgroups)] for the whole file."""
    stack = [("file", [], {}, [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{source}: unbalanced braces")
            group = stack.pop()
            stack[-1][3].append(group)
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in "{}":
                    raise ViewError(f"{source}: attribute {name} has no ';'")
                end += 1
            stack[-1][2][name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                stack.append((name, arguments, {}, []))
                index = end + 2
            elif after == ";":
                stack[-1][2].setdefault(name, arguments)
                index = end + 2
            else:
                stack[-1][2].setdefault(name, arguments)
                index = end + 1
        else:
            raise ViewError(f"{source}: cannot read token '{name}'")
    if len(stack) != 1:
        raise ViewError(f"{source}: {len(stack) - 1} groups are not closed")
    return stack[0][3]


def read_liberty(path):
    groups = liberty_groups(liberty_tokens(read_text(path), path), path)
    if len(groups) != 1 or groups[0][0] != "library":
        raise ViewError(f"{path}: no single library group")
    library = groups[0]
    widths = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "type":
            widths[arguments[0]] = int(attributes.get("bit_width", 0))
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [[DESIGN]]:
        raise ViewError(f"{path}: cells {[cell[1] for cell in cells]}, not exactly {DESIGN}")
    ports = {}
    arcs = 0
    for kind, arguments, attributes, subgroups in cells[0][3]:
        if kind not in ("pin", "bus", "pg_pin"):
            continue
        if kind == "pg_pin":
            continue
        direction = attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}: {kind} {arguments[0]} has no direction")
        if kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in widths or widths[bus_type] < 1:
                raise ViewError(f"{path}: bus {arguments[0]} has no known bus_type")
            ports[arguments[0]] = (direction, widths[bus_type])
        else:
            ports[arguments[0]] = (direction, 1)
        arcs += sum(1 for group in subgroups if group[0] == "timing")
        arcs += sum(1 for pin in subgroups if pin[0] == "pin" for group in pin[3] if group[0] == "timing")
    return ports, arcs


# Verilog module header

def read_verilog(path):
    text = read_text(path)
    match = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no module {DESIGN}")
    listed = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(2), re.M):
        direction, high, low, name = declaration.groups()
        if high is not None and int(low) != 0:
            raise ViewError(f"{path}: {name} does not start at bit 0")
        ports[name] = (direction, int(high) + 1 if high is not None else 1)
    if sorted(listed) != sorted(ports):
        raise ViewError(f"{path}: the port list and the declarations differ: "
                        f"{sorted(set(listed) ^ set(ports))}")
    return ports


# Checks

class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            progress(f"FAIL {message}")
        return condition


def compare_ports(check, reference, label, ports):
    names = set(reference) | set(ports)
    differences = 0
    for name in sorted(names):
        if name not in ports:
            check.expect(False, f"{label}: port {name} is missing")
        elif name not in reference:
            check.expect(False, f"{label}: port {name} is not in the interface")
        elif not check.expect(ports[name] == reference[name],
                              f"{label}: {name} is {ports[name][0]} of width {ports[name][1]}, "
                              f"the interface gives {reference[name][0]} of width {reference[name][1]}"):
            pass
        else:
            continue
        differences += 1
    if not differences:
        progress(f"{label}: {len(ports)} ports as in the interface")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_lef(check, lef, outline, site, site_size, interface, order):
    width, height = outline
    check.expect(lef["class"] == "BLOCK", f"LEF class {lef['class']}, not BLOCK")
    if check.expect(all(abs(a - b) < TOLERANCE_UM for a, b in zip(lef["size"], outline)),
                    f"LEF size {lef['size'][0]} x {lef['size'][1]} um, the outline is {width} x {height} um"):
        progress(f"LEF size {lef['size'][0]} x {lef['size'][1]} um equals the outline")
    check.expect(lef["site"] == site, f"LEF site {lef['site']}, not {site}")
    for value, step, axis in ((width, site_size[0], "width"), (height, site_size[1], "height")):
        check.expect(abs(value / step - round(value / step)) < 1e-6,
                     f"outline {axis} {value} um is no multiple of the site's {step} um")
    if "symmetry" in lef:
        check.expect(False, f"LEF allows SYMMETRY {' '.join(lef['symmetry'])}: a flipped macro reverses the pin order")

    # Signal pins on their edges, on M7 or below
    placed = {edge: [] for edge in EDGES}
    for name, pin in lef["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if not check.expect(pin["shapes"], f"LEF pin {name} has no shape"):
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        edge = interface.get(port, (None, None, None))[2]
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            number = layer_number(layer)
            check.expect(number is not None and 1 <= number <= 7, f"LEF pin {name} on {layer}, above M7")
            check.expect(x0 > TOLERANCE_UM and x1 < width - TOLERANCE_UM,
                         f"LEF pin {name} at x {x0} to {x1} um reaches a short edge")
            on_edge = {"north": abs(y1 - height) < TOLERANCE_UM and y0 > height / 2,
                       "south": abs(y0) < TOLERANCE_UM and y1 < height / 2}
            touched = [side for side, flag in on_edge.items() if flag]
            check.expect(touched == [edge], f"LEF pin {name} at y {y0} to {y1} um lies on "
                         f"{touched[0] if touched else 'no long edge'}, the interface gives {edge}")
            if touched:
                placed[touched[0]].append(((x0 + x1) / 2, name))
    for edge in EDGES:
        lef_order = [name for _, name in sorted(placed[edge])]
        file_order = [name for name, _ in order[edge]]
        if check.expect(lef_order == file_order, f"LEF pins along the {edge} edge differ from the pin-order file "
                        f"from position {next((i for i, (a, b) in enumerate(zip(lef_order, file_order)) if a != b), min(len(lef_order), len(file_order)))}"
                        f" ({len(lef_order)} against {len(file_order)} pins)"):
            progress(f"LEF {edge} edge: {len(lef_order)} pins in the order of the pin-order file")
        positions = dict((name, x) for x, name in placed[edge])
        moved = [name for name, x in order[edge] if name in positions and abs(positions[name] - x) > TOLERANCE_UM]
        check.expect(not moved, f"LEF {edge} pins off their pin-order position: {moved[:4]}")
        sides = [name for name, _ in order[edge] if re.sub(r"\[\d+\]$", "", name) in interface
                 and interface[re.sub(r"\[\d+\]$", "", name)][2] != edge]
        check.expect(not sides, f"pin-order file puts {sides[:4]} on the {edge} edge against the interface")

    # Supply straps on M9 from edge to edge
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not check.expect(pin is not None and pin.get("use") == use, f"LEF has no {use} pin {name}"):
            continue
        straps = [box for layer, box in pin["shapes"] if layer == "M9"
                  and abs(box[1]) < TOLERANCE_UM and abs(box[3] - height) < TOLERANCE_UM]
        others = [(layer, box) for layer, box in pin["shapes"] if layer != "M9"]
        check.expect(not others, f"LEF pin {name} has shapes off M9: {others[:2]}")
        if check.expect(straps, f"LEF pin {name} has no M9 strap from the south edge to the north edge"):
            progress(f"LEF {name}: {len(straps)} M9 straps from edge to edge")

    # Obstructions over the outline on the signal layers
    bare = []
    for number in range(1, 8):
        boxes = lef["obstructions"].get(f"M{number}", [])
        if not any(box[0] <= TOLERANCE_UM and box[1] <= TOLERANCE_UM and box[2] >= width - TOLERANCE_UM
                   and box[3] >= height - TOLERANCE_UM for box in boxes):
            bare.append(f"M{number}")
    if check.expect(not bare, f"LEF has no obstruction over the outline on {', '.join(bare)}"):
        progress("LEF obstructs M1 to M7 over the outline")
    return {name: pin["direction"] for name, pin in lef["pins"].items()
            if pin.get("use") not in ("POWER", "GROUND")}


# Reference release: the same outline, pins and pin order

def box_text(layer, box):
    return f"{layer} {' '.join(f'{value:g}' for value in box)}"


def shapes_text(shapes):
    if not shapes:
        return "nothing"
    listed = ", ".join(box_text(layer, box) for layer, box in shapes[:2])
    return listed + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def unmatched_shapes(shapes, reference):
    """The view's shapes that the reference lacks, and the reference's shapes left over."""
    left = list(reference)
    extra = []
    for layer, box in shapes:
        match = next((index for index, (other_layer, other_box) in enumerate(left) if other_layer == layer
                      and all(abs(a - b) < TOLERANCE_UM for a, b in zip(box, other_box))), None)
        if match is None:
            extra.append((layer, box))
        else:
            left.pop(match)
    return extra, left


def macro_statement(lef, key):
    value = lef.get(key)

    # Take a missing ORIGIN as 0 0, the LEF default
    if key == "origin":
        try:
            return tuple(float(word) for word in value or ("0", "0"))
        except ValueError:
            raise ViewError(f"cannot read ORIGIN {' '.join(value)} in a LEF") from None
    return value


def statement_text(key, value):
    if value is None:
        return f"no {key.upper()}"
    if isinstance(value, str):
        return f"{key.upper()} {value}"
    return f"{key.upper()} " + " ".join(f"{word:g}" if isinstance(word, float) else word for word in value)


def check_reference_lef(check, lef, reference, release):
    label = f"release {release}'s LEF"

    # Compare the macro statements
    width, height = reference["size"]
    if check.expect(all(abs(a - b) < TOLERANCE_UM for a, b in zip(lef["size"], reference["size"])),
                    f"reference: LEF size {lef['size'][0]} x {lef['size'][1]} um, {label} has {width} x {height} um"):
        progress(f"reference: size {width} x {height} um equal to {label}")
    equal = []
    for key in ("class", "origin", "foreign", "symmetry", "site"):
        ours, theirs = macro_statement(lef, key), macro_statement(reference, key)
        if check.expect(ours == theirs, f"reference: LEF has {statement_text(key, ours)}, {label} has "
                        f"{statement_text(key, theirs)}"):
            equal.append(statement_text(key, theirs))
    if equal:
        progress(f"reference: {', '.join(equal[:-1])} and {equal[-1]}, as in {label}")

    # Compare every pin, supply pins included
    differences = []
    for name in sorted(set(lef["pins"]) | set(reference["pins"])):
        pin, old = lef["pins"].get(name), reference["pins"].get(name)
        if old is None:
            differences.append(f"pin {name} is not in {label}")
            continue
        if pin is None:
            differences.append(f"pin {name} of {label} is missing")
            continue
        for key in ("direction", "use", "shape"):
            if pin.get(key) != old.get(key):
                differences.append(f"pin {name} has {key.upper()} {pin.get(key) or 'absent'}, "
                                   f"{label} {old.get(key) or 'absent'}")
        if pin["ports"] != old["ports"]:
            differences.append(f"pin {name} has {pin['ports']} PORT groups, {label} {old['ports']}")
        extra, lost = unmatched_shapes(pin["shapes"], old["shapes"])
        if extra or lost:
            differences.append(f"pin {name} has {shapes_text(extra)} where {label} has {shapes_text(lost)}")
    for difference in differences[:10]:
        check.expect(False, f"reference: LEF {difference}")
    if len(differences) > 10:
        check.expect(False, f"reference: LEF {len(differences) - 10} more differences from {label}")
    if not differences:
        supplies = sorted(name for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND"))
        shapes = sum(len(lef["pins"][name]["shapes"]) for name in supplies)
        progress(f"reference: {len(lef['pins']) - len(supplies)} signal pins equal to {label} "
                 f"in name, direction, use and every port shape")
        progress(f"reference: supply pins {' and '.join(supplies)} equal to {label}, {shapes} shapes")
    progress(f"reference: OBS not compared, since it may differ from {label} when the routing changes")


def check_reference_order(check, order, reference, release):
    """Compare parsed entries, so the generator's comment lines may differ."""
    label = f"release {release}'s pin order"
    for edge in EDGES:
        ours, theirs = order[edge], reference[edge]
        first = next((index for index, ((name, x), (old_name, old_x)) in enumerate(zip(ours, theirs))
                      if name != old_name or abs(x - old_x) >= TOLERANCE_UM), None)
        if first is None and len(ours) != len(theirs):
            first = min(len(ours), len(theirs))
        if first is None:
            progress(f"reference: {len(ours)} {edge} pins in the order and at the positions of {label}")
            continue
        entry = f"{ours[first][0]} at x {ours[first][1]:g} um" if first < len(ours) else "no pin"
        old_entry = f"{theirs[first][0]} at x {theirs[first][1]:g} um" if first < len(theirs) else "no pin"
        check.expect(False, f"reference: hand-off pin order along the {edge} edge differs from {label} "
                     f"at position {first}, {entry} against {old_entry} ({len(ours)} against {len(theirs)} pins)")


# SDC views: stand alone, and timed as the project's constraints time them

HELPER_WORDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)\b")


def check_sdc_text(check, path):
    """A view may source no file and call none of the sign-off command's helpers."""
    text = read_text(path)
    commands = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    sourced = [line.strip() for line in text.splitlines()
               if re.match(r"^\s*(source|package\s+require|load)\b", line)]
    check.expect(not sourced, f"{path.name} sources an outside file: {sourced[:2]}")
    helpers = sorted(set(HELPER_WORDS.findall(commands)))
    check.expect(not helpers, f"{path.name} calls helpers that standard SDC lacks: {helpers}")
    references = len(re.findall(r"-reference_pin\b", commands))
    check.expect(references > 0, f"{path.name} gives no port budget a reference pin")
    return references


def time_sdc(script, netlist, spef, corner, sdc, project, log):
    """The four port-path slacks in ps from one fresh OpenROAD session, or an error text."""
    environment = dict(os.environ, NSR_ROOT=str(Path(__file__).resolve().parents[1]), DROPIN_CORNER=corner, DROPIN_NETLIST=str(netlist), DROPIN_SPEF=str(spef),
                       DROPIN_SDC=str(sdc), DROPIN_PROJECT="1" if project else "0")
    command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"openroad did not run: {error}"
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"^\s*(\[ERROR|Error|ERROR)", line) or "dropin_sdc: FAIL" in line]
    lines = [line for line in result.stdout.splitlines() if line.startswith("dropin_sdc: RESULT ")]
    if result.returncode != 0 or errors or len(lines) != 1:
        return f"exit {result.returncode}, {errors[:2] or 'no RESULT line'} (log {log})"
    words = lines[0].split()[4:]
    figures = {}
    for index in range(0, len(words), 4):
        name, slack, start, end = words[index:index + 4]
        figures[name] = (float(slack), start, end)
    if sorted(figures) != sorted(SLACKS):
        return f"cannot read '{lines[0]}' (log {log})"
    return figures


def check_sdc_views(check, views, arguments):
    for mode in MODES:
        references = check_sdc_text(check, views / f"{DESIGN}_{mode}.sdc")
        progress(f"SDC {mode}: {references} budgets with a reference pin, no file sourced, no helper called")
    if shutil.which("openroad") is None:
        raise ViewError("openroad is not on PATH, so the SDC views cannot be timed")
    if not os.environ.get("FLOW_HOME"):
        raise ViewError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    netlist = views / f"{DESIGN}.v"
    read_text(netlist)
    logs = arguments.work
    logs.mkdir(parents=True, exist_ok=True)
    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            spef = views / f"{DESIGN}_{corner.lower()}.spef"
            for label, sdc, project in (("view", views / f"{DESIGN}_{mode}.sdc", False),
                                        ("project", arguments.constraints / f"{DESIGN}_{mode}.sdc", True)):
                log = logs / f"sdc_{mode}_{corner.lower()}_{label}.log"
                jobs.append(((mode, corner, label),
                             (arguments.sdc_script.resolve(), netlist.resolve(), spef.resolve(), corner,
                              sdc.resolve(), project, log)))
    progress(f"timing {len(jobs)} sessions, {arguments.jobs} at a time: each mode at SS and FF, "
             f"the view and the project's constraints, on {netlist.name} and its SPEF")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip([key for key, _ in jobs], pool.map(lambda job: time_sdc(*job[1]), jobs)))
    for mode in MODES:
        for corner in CORNERS:
            view = results[(mode, corner, "view")]
            project = results[(mode, corner, "project")]
            if not check.expect(isinstance(view, dict), f"SDC {mode} {corner}: the view: {view}"):
                continue
            if not check.expect(isinstance(project, dict), f"SDC {mode} {corner}: the project's constraints: {project}"):
                continue
            worst = 0.0
            for name in SLACKS:
                difference = view[name][0] - project[name][0]
                worst = max(worst, abs(difference))
                check.expect(abs(difference) <= SLACK_TOLERANCE_PS,
                             f"SDC {mode} {corner} {name}: the view gives {view[name][0]:.3f} ps "
                             f"({view[name][1]} to {view[name][2]}), the project's constraints "
                             f"{project[name][0]:.3f} ps, {difference:+.3f} ps apart")
            progress(f"SDC {mode} {corner}: " + ", ".join(f"{name} {view[name][0]:.1f} ps" for name in SLACKS)
                     + f"; at most {worst:.3f} ps from the project's constraints")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="hand-off folder")
    parser.add_argument("--outline", type=Path, default=Path("flow/outline.mk"))
    parser.add_argument("--interface", type=Path, default=Path("doc/interface.rst"))
    parser.add_argument("--pin-order", type=Path, default=Path("flow/pin_order.cfg"))
    parser.add_argument("--site-lef", type=Path, required=True, help="the kit's cell LEF with the row site")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"),
                        help="folder of the project's constraints of both modes")
    parser.add_argument("--reference-lef", type=Path, default=Path("tests/cases/release_1_0/londrina_nsr.lef"),
                        help="LEF of the release whose outline and pins the views must keep")
    parser.add_argument("--reference-pin-order", type=Path, default=Path("tests/cases/release_1_0/pin_order.cfg"),
                        help="pin-order file of that release")
    parser.add_argument("--reference-release", default="1.0", help="name of that release in the report")
    parser.add_argument("--sdc-script", type=Path, default=Path("scripts/check_dropin_sdc.tcl"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/dropin"), help="folder for session logs")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions at a time")
    arguments = parser.parse_args()

    check = Check()
    views = arguments.views
    try:
        outline = read_outline(arguments.outline)
        progress(f"outline {outline[0]} x {outline[1]} um from {arguments.outline}")
        site_size = read_site(arguments.site_lef, arguments.site)
        interface = read_interface(arguments.interface)
        reference = {name: entry[:2] for name, entry in interface.items()}
        progress(f"interface: {len(interface)} ports from {arguments.interface}")
        order = read_pin_order(arguments.pin_order)
        progress(f"pin order: {len(order['north'])} north and {len(order['south'])} south pins")
        reference_lef = read_lef(arguments.reference_lef)
        reference_order = read_pin_order(arguments.reference_pin_order)
        if not reference_lef["pins"] or not all(reference_order.values()):
            raise ViewError(f"the reference {arguments.reference_lef} or {arguments.reference_pin_order} lists no pins")
        progress(f"reference: release {arguments.reference_release}, {len(reference_lef['pins'])} LEF pins from "
                 f"{arguments.reference_lef}, {len(reference_order['north'])} north and "
                 f"{len(reference_order['south'])} south pins from {arguments.reference_pin_order}")

        size = check_gds(views / f"{DESIGN}.gds")
        progress(f"GDS: {size / 1e6:.1f} MB with the cell {DESIGN}")
        for name in ("pin_order.cfg", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"):
            read_text(views / name)
        check.expect(read_text(views / "pin_order.cfg") == read_text(arguments.pin_order),
                     "the hand-off pin-order file differs from the project's")
        for corner in ("ss", "ff"):
            spef = views / f"{DESIGN}_{corner}.spef"
            with open(spef) as handle:
                head = handle.read(4096)
            check.expect(re.search(rf'^\*DESIGN "{DESIGN}"', head, re.M), f"{spef} names no design {DESIGN}")
        progress("GDS, SDC of both modes, SPEF of both corners and the pin order are present")

        lef = read_lef(views / f"{DESIGN}.lef")
        progress(f"LEF: {len(lef['pins'])} pins")
        lef_bits = check_lef(check, lef, outline, arguments.site, site_size, interface, order)
        compare_ports(check, reference, "LEF", bus_ports(lef_bits, "LEF"))
        check_reference_lef(check, lef, reference_lef, arguments.reference_release)
        check_reference_order(check, read_pin_order(views / "pin_order.cfg"), reference_order,
                              arguments.reference_release)

        for corner in ("ss", "ff"):
            ports, arcs = read_liberty(views / f"{DESIGN}_{corner}.lib")
            progress(f"Liberty {corner.upper()}: {len(ports)} ports, {arcs} timing arcs")
            check.expect(arcs > 0, f"Liberty {corner.upper()} has no timing arc")
            compare_ports(check, reference, f"Liberty {corner.upper()}", ports)

        compare_ports(check, reference, "netlist", read_verilog(views / f"{DESIGN}.v"))
        supplied = read_verilog(views / f"{DESIGN}_pg.v")
        for name in ("VDD", "VSS"):
            check.expect(supplied.pop(name, None) == ("inout", 1), f"supply netlist has no inout port {name}")
        compare_ports(check, reference, "supply netlist", supplied)

        check_sdc_views(check, views, arguments)
    except (ViewError, OSError, UnicodeDecodeError) as error:
        progress(f"FAIL {error}")
        return 1

    if check.failures:
        progress(f"FAIL {check.failures} findings")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
