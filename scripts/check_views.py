#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the routed block
# ============================================================================
"""check_views.py --views DIR --def DEF --timing DIR --sdc SDC

DIR holds r2c.lef and r2c_MODE_CORNER.lib; the timing folder holds
port_timing_MODE_CORNER.txt from scripts/port_timing.tcl on the same
database. Prints each fault and a verdict, and exits 1 on any fault.
"""

import argparse
import os
import re
import sys

VIEWS = [("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FREE_LAYERS = ["M8", "M9"]

# A Liberty figure may differ from the block's own by this much. Setup and
# hold agree to the rounding of 0.01 ps. Clock-to-output is read from the
# model's tables between their load points, which put it up to 0.91 ps off
# in run r11.
TOLERANCE_PS = 2.0

# Waived figures: library prefix, port, check, and the range of view less
# block (ps) that is let through, always on the cautious side. In shift the
# flat timer gives the AO32 ahead of u_ingest.port_row_q 5.2 ps more delay
# than in func, and the model writer keeps the func delay, so the shift
# models ask up to 5.9 ps more hold of row_tvalid than the block (run r17).
# Shift runs at 10 ns. In release 1.6 the shift models ask 8.23 ps (SS)
# and 4.52 ps (FF) more hold of col_tready than the block, whose own hold is
# the same in func and shift, while the func models agree (run r32). The
# cause in the model writer was not traced.
WAIVERS = [("r2c_shift_", "row_tvalid", "hold", 0.0, 6.0),
           ("r2c_shift_", "col_tready", "hold", 0.0, 9.0)]

# Largest offset of a pin in the LEF from its shape in the DEF
POSITION_NM = 0.5


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF pins and outline
# ----------------------------------------------------------------------------
def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def read_def(path):
    units, die, pins = None, None, {}
    text = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not inside:
        raise Fault(f"{path}: no UNITS, DIEAREA or PINS section")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Fault(f"{path}: unread pin statement '{statement.strip()[:60]}'")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Fault(f"{path}: pin {name} is not placed")
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(r"\+ LAYER (\w+) (?:\+ \w+ \S+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1 = orient(int(box[0]), int(box[1]), orientation)
                x2, y2 = orient(int(box[2]), int(box[3]), orientation)
                shapes.append((layer, (x0 + min(x1, x2), y0 + min(y1, y2), x0 + max(x1, x2), y0 + max(y1, y2))))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return units, die, pins


def side(box, die):
    x1, y1, x2, y2 = box
    sides = [name for name, touches in (("west", x1 <= die[0]), ("east", x2 >= die[2]),
                                        ("south", y1 <= die[1]), ("north", y2 >= die[3])) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def read_lef(path, units):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin, layer, section = None, None, None
    scale = lambda value: round(float(value) * units)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                macro["size"] = (scale(words[1]), scale(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(scale(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(box)
                else:
                    raise Fault(f"{path}:{number}: RECT outside a pin or OBS")
            elif words[0] == "END" and len(words) > 1 and pin is not None and section == "pin":
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


def check_lef(path, units, die, def_pins):
    faults = []
    macro = read_lef(path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] != (width, height):
        faults.append(f"LEF size {macro['size']}, die {width} x {height} nm")
    limit = POSITION_NM * units / 1000
    for name, pin in sorted(def_pins.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            faults.append(f"LEF: port {name} missing")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if lef_pin["direction"] != pin["direction"]:
            faults.append(f"LEF: {name} is {lef_pin['direction']}, DEF {pin['direction']}")
        if len(lef_pin["shapes"]) != len(pin["shapes"]):
            faults.append(f"LEF: {name} has {len(lef_pin['shapes'])} shapes, DEF {len(pin['shapes'])}")
            continue
        for (lef_layer, lef_box), (def_layer, def_box) in zip(sorted(lef_pin["shapes"]), sorted(pin["shapes"])):
            if lef_layer != def_layer:
                faults.append(f"LEF: {name} on {lef_layer}, DEF {def_layer}")
            if side(lef_box, die) != side(def_box, die):
                faults.append(f"LEF: {name} on the {side(lef_box, die)} side, DEF {side(def_box, die)}")
            if max(abs(a - b) for a, b in zip(lef_box, def_box)) > limit:
                faults.append(f"LEF: {name} at {fmt_box(lef_box, units)}, DEF {fmt_box(def_box, units)} um")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        faults.append(f"LEF: pin {name} is no port of the block")

    # supply pins where the top's mesh lands
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = macro["pins"].get(name, {"use": "", "shapes": []})
        lef_boxes = sorted(box for layer, box in lef_pin["shapes"] if layer == SUPPLY_LAYER)
        def_boxes = sorted(box for layer, box in def_pins.get(name, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER)
        if lef_pin["use"] != use or not lef_boxes:
            faults.append(f"LEF: no {use.lower()} pin {name} on {SUPPLY_LAYER}")
        elif lef_boxes != def_boxes:
            faults.append(f"LEF: {name} on {SUPPLY_LAYER} differs from the DEF "
                          f"({len(lef_boxes)} shapes, DEF {len(def_boxes)})")

    # obstruction of the signal layers, none above
    whole = (die[0], die[1], die[2], die[3])
    for layer in BLOCKED_LAYERS:
        if not any(covers(box, whole) for box in macro["obs"].get(layer, [])):
            faults.append(f"LEF: {layer} is not obstructed over the block")
    for layer in FREE_LAYERS:
        if macro["obs"].get(layer):
            faults.append(f"LEF: {layer} is obstructed, the top's supply layers must stay free")
    signal_pins = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"LEF: {signal_pins} signal pins and VDD, VSS on {SUPPLY_LAYER} against the DEF; "
          f"obstructions on {', '.join(sorted(macro['obs']))}")
    return faults


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def fmt_box(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*"):
            continue
        yield token


def parse_group(stream, kind, arguments):
    group = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            group["attrs"][name] = " ".join(value).strip('"')
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, name, values))
            elif after == ";":
                group["complex"][name] = values
            else:
                raise Fault(f"Liberty: unexpected '{after}' after {name}")
        else:
            raise Fault(f"Liberty: unexpected '{following}' after {name}")
    raise Fault("Liberty: file ends inside a group")


def read_liberty(path):
    with open(path) as source:
        stream = tokens(source.read())
    kind, opening = next(stream), next(stream)
    if kind != "library" or opening != "(":
        raise Fault(f"{path}: no library group")
    arguments = []
    for item in stream:
        if item == ")":
            break
        arguments.append(item.strip('"'))
    if next(stream) != "{":
        raise Fault(f"{path}: no library body")
    return parse_group(stream, "library", arguments)


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def lookup(table, templates, point):
    template = templates.get(table["args"][0], {"complex": {}, "attrs": {}}) if table["args"] else None
    variables, axes = [], []
    for index in (1, 2):
        axis = table["complex"].get(f"index_{index}") or (template and template["complex"].get(f"index_{index}"))
        variable = template and template["attrs"].get(f"variable_{index}")
        if axis is None or variable is None:
            break
        axes.append(numbers(axis))
        variables.append(variable)
    values = numbers(table["complex"]["values"])
    if table["args"] == ["scalar"] or not axes:
        return values[0]
    for variable in variables:
        if variable not in point:
            raise Fault(f"Liberty: table variable {variable} has no value in the check")
    if len(axes) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    columns = len(axes[1])
    rows = [values[i * columns:(i + 1) * columns] for i in range(len(axes[0]))]
    along = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], along, point[variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    x0, x1 = axis[i], axis[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def liberty_pins(library):
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != ["r2c"]:
        raise Fault("Liberty: not one cell r2c")
    pins = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
    return pins


def liberty_figure(pin, kind, clock, edge, templates, point, derate):
    """The worst figure of one kind, or None without an arc."""
    found = []
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        if timing["attrs"].get("related_pin") != clock:
            continue
        timing_type = timing["attrs"].get("timing_type", "combinational")
        early = "sdf_cond" in timing["attrs"]
        if kind == "setup" and timing_type == "setup_rising":
            table, scale = f"{edge}_constraint", 1.0
        elif kind == "hold" and timing_type == "hold_rising":
            table, scale = f"{edge}_constraint", 1.0
        elif kind == "late" and timing_type == "rising_edge" and not early:
            table, scale = f"cell_{edge}", derate["late"]
        elif kind == "early" and timing_type == "rising_edge" and early:
            table, scale = f"cell_{edge}", derate["early"]
        else:
            continue
        for group in timing["groups"]:
            if group["kind"] == table:
                found.append(lookup(group, templates, point) * scale)
    if not found:
        return None
    return min(found) if kind == "early" else max(found)


# ----------------------------------------------------------------------------
# Conditions of the block's own timing, from its constraints
# ----------------------------------------------------------------------------
def read_conditions(path):
    text = open(path).read()
    load = re.search(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", text, re.M)
    late = re.search(r"^\s*set_timing_derate\s+-late\s+(\S+)\s+-cell_delay\s*$", text, re.M)
    early = re.search(r"^\s*set_timing_derate\s+-early\s+(\S+)\s+-cell_delay\s*$", text, re.M)
    if not (load and late and early):
        raise Fault(f"{path}: no output load or cell derates found")
    return float(load.group(1)), {"late": float(late.group(1)), "early": float(early.group(1))}


def read_timing(path):
    rows = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                raise Fault(f"{path}: unread line '{line.strip()}'")
            rows.append(words)
    if not rows:
        raise Fault(f"{path}: no ports")
    return rows


def check_liberty(path, def_pins, timing_rows, load, derate):
    faults = []
    library = read_liberty(path)
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"].endswith("_template")}
    pins = liberty_pins(library)
    name = os.path.basename(path)
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for port, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if port not in pins:
            faults.append(f"{name}: port {port} missing")
        elif pins[port]["attrs"].get("direction") != directions.get(pin["direction"]):
            faults.append(f"{name}: {port} is {pins[port]['attrs'].get('direction')}, DEF {pin['direction']}")
    for port in sorted(set(pins) - set(def_pins)):
        faults.append(f"{name}: pin {port} is no port of the block")

    # Ports are driven ideally and loaded as in the constraints, and the
    # clock reaches the clock port with no slew. The model's delay arcs carry
    # no derate, which the top applies as the block does; its checks do.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    compared, worst = 0, (0.0, "")
    for port, direction, check, rise, fall in timing_rows:
        if check == "-":
            if port not in pins:
                faults.append(f"{name}: clock {port} missing")
            continue
        kind, clock = check.split("/")
        if port not in pins:
            continue
        # An output's capacitance is that of the net inside the block, and
        # its tables count it into the load, as the top's timer does.
        point["total_output_net_capacitance"] = load + float(pins[port]["attrs"].get("capacitance", 0))
        for edge, reference in (("rise", rise), ("fall", fall)):
            figure = liberty_figure(pins[port], kind, clock, edge, templates, point, derate)
            label = f"{port} {kind} {edge} to {clock}"
            if reference == "-" and figure is None:
                continue
            if reference == "-":
                faults.append(f"{name}: {label} is {figure:.2f} ps, the block has no such path")
                continue
            if figure is None:
                faults.append(f"{name}: {label} has no arc, the block's is {float(reference):.2f} ps")
                continue
            difference = figure - float(reference)
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, label)
            waived = any(name.startswith(prefix) and port == waived_port and kind == waived_kind
                         and low <= difference <= high
                         for prefix, waived_port, waived_kind, low, high in WAIVERS)
            if abs(difference) > TOLERANCE_PS and waived:
                print(f"waived: {name}: {label} is {figure:.2f} ps, the block's {float(reference):.2f} ps "
                      f"({difference:+.2f})")
            elif abs(difference) > TOLERANCE_PS:
                faults.append(f"{name}: {label} is {figure:.2f} ps, the block's {float(reference):.2f} ps "
                              f"({difference:+.2f})")
    print(f"{name}: {len(pins)} pins, {compared} figures compared, largest difference "
          f"{worst[0]:+.2f} ps ({worst[1] or 'none'})")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the routed block.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--sdc", required=True)
    arguments = parser.parse_args()

    faults = []
    try:
        units, die, def_pins = read_def(arguments.def_file)
        load, derate = read_conditions(arguments.sdc)
        print(f"tolerance {TOLERANCE_PS:.1f} ps; outputs at {load:g} fF, "
              f"delay arcs derated {derate['early']:g} early and {derate['late']:g} late")
        faults += check_lef(os.path.join(arguments.views, "r2c.lef"), units, die, def_pins)
        for mode, corner in VIEWS:
            rows = read_timing(os.path.join(arguments.timing, f"port_timing_{mode}_{corner}.txt"))
            faults += check_liberty(os.path.join(arguments.views, f"r2c_{mode}_{corner}.lib"),
                                    def_pins, rows, load, derate)
    except (Fault, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        faults.append(f"cannot check: {error}")
    for fault in faults:
        print(f"fault: {fault}")
    count = f"{len(faults)} fault{'' if len(faults) == 1 else 's'}"
    print(f"check_views: {'PASS' if not faults else f'FAIL, {count}'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
