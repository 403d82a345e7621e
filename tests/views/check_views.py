#!/usr/bin/env python3
"""Read-back of the hand-off views against the routed layout and flat timing."""

import argparse
import os
import re
import sys

SETUP_HOLD_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
KINDS = ("setup", "hold", "clock_to_output", "early_clock_to_output")
EARLY_KINDS = ("early_clock_to_output",)
MODEL_KINDS = {"late": ("setup", "hold", "clock_to_output"), "early": ("setup", "hold", "early_clock_to_output")}

# A model may be pessimistic by up to 2% or 5 ps, and optimistic by 0.5 ps at
# most, against the block's hold margin of 5.5 ps.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
OPTIMISM_PS = 0.5
SLACK_TOLERANCE_PS = 0.01

# pin shape corners under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

failures = []
notes = []
flat_cache = {}


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    notes.append(message)
    print(f"note: {message}")


def read_text(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what}: missing file {path}")
        return None
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# layout views

def parse_def(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_section):
        fail(f"def {path}: no UNITS, DIEAREA or PINS section")
        return None
    dbu = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", pins_section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                fail(f"def {path}: pin {name} has no placed shape")
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                fail(f"def {path}: pin {name} has orientation {orient}")
                continue
            for layer, *corners in layers:
                left, bottom, right, top = (int(value) for value in corners)
                turned = [ORIENTATIONS[orient](*point) for point in ((left, bottom), (right, top))]
                xs, ys = sorted(point[0] for point in turned), sorted(point[1] for point in turned)
                shapes.append((layer, (x + xs[0], y + ys[0], x + xs[1], y + ys[1])))
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    components_section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*- (\S+) (\S+)[^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                            components_section.group(1) if components_section else "", re.M)
    return {"dbu": dbu, "die": die_box, "pins": pins, "components": components}


def parse_lef(text, path, strict=True):
    macros = {}
    current = None
    section = None
    layer = None
    pin = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            current = {"size": None, "pins": {}, "obs": {}}
            macros[words[1]] = current
            section = "macro"
        elif current is None:
            continue
        elif keyword == "SIZE":
            current["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "direction": "", "shapes": []}
            current["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                current["obs"].setdefault(layer, []).append(box)
            else:
                fail(f"lef {path}:{number}: RECT outside a pin or OBS")
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "END":
            if section == "pin" and len(words) > 1:
                section = "macro"
            elif section == "obs" and len(words) == 1:
                section = "macro"
            elif section == "macro" and len(words) > 1:
                current = None
        elif keyword in ("PORT", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA",
                         "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA"):
            continue
        elif strict:
            fail(f"lef {path}:{number}: unparsed line: {line}")
    return macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "macro lef")
        if text is None:
            continue
        for name, macro in parse_lef(text, path, strict=False).items():
            sizes[name] = macro["size"]
    return sizes


def uncovered(box, rects):
    """Parts of box that no rectangle in rects covers."""
    pieces = [box]
    for left, bottom, right, top in rects:
        remaining = []
        for piece in pieces:
            x0, y0, x1, y1 = piece
            if right <= x0 or left >= x1 or top <= y0 or bottom >= y1:
                remaining.append(piece)
                continue
            if x0 < left:
                remaining.append((x0, y0, left, y1))
            if right < x1:
                remaining.append((right, y0, x1, y1))
            middle_left, middle_right = max(x0, left), min(x1, right)
            if y0 < bottom:
                remaining.append((middle_left, y0, middle_right, bottom))
            if top < y1:
                remaining.append((middle_left, top, middle_right, y1))
        pieces = remaining
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def check_lef(lef_path, def_path, top, supplies, obstructions, macro_lefs):
    lef_text = read_text(lef_path, "lef")
    def_text = read_text(def_path, "def")
    if lef_text is None or def_text is None:
        return
    layout = parse_def(def_text, def_path)
    macro = parse_lef(lef_text, lef_path).get(top)
    if layout is None:
        return
    if macro is None:
        fail(f"lef {lef_path}: no MACRO {top}")
        return
    dbu = layout["dbu"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    width, height = (die_right - die_left) / dbu, (die_top - die_bottom) / dbu
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.5 / dbu or abs(macro["size"][1] - height) > 0.5 / dbu:
        fail(f"lef outline {macro['size']} is not the die {width:.3f} x {height:.3f}")

    def to_lef(box):
        left, bottom, right, top_edge = box
        return ((left - die_left) / dbu, (bottom - die_bottom) / dbu, (right - die_left) / dbu,
                (top_edge - die_bottom) / dbu)

    def same(first, second):
        return all(abs(a - b) <= 0.5 / dbu for a, b in zip(first, second))

    signal_pins = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            fail(f"lef has no pin {name}")
            continue
        if lef_pin["direction"] != pin["direction"]:
            fail(f"lef pin {name} is {lef_pin['direction']}, the layout's {pin['direction']}")
        for layer, box in pin["shapes"]:
            expected = to_lef(box)
            if not any(lef_layer == layer and same(lef_box, expected) for lef_layer, lef_box in lef_pin["shapes"]):
                found = ", ".join(f"{lef_layer} {' '.join(f'{v:g}' for v in lef_box)}"
                                  for lef_layer, lef_box in lef_pin["shapes"]) or "no shape"
                fail(f"lef pin {name} at {found}; the layout has {layer} {' '.join(f'{v:g}' for v in expected)}")
            on_edge = (expected[0] <= 1e-6 or expected[1] <= 1e-6 or abs(expected[2] - width) <= 1e-6
                       or abs(expected[3] - height) <= 1e-6)
            if not on_edge:
                fail(f"layout pin {name} is not on the die edge")
    for name, lef_pin in macro["pins"].items():
        if lef_pin["use"] not in ("POWER", "GROUND") and name not in layout["pins"]:
            fail(f"lef pin {name} is not in the layout")

    for name in supplies:
        lef_pin = macro["pins"].get(name)
        if lef_pin is None or lef_pin["use"] not in ("POWER", "GROUND") or not lef_pin["shapes"]:
            fail(f"lef has no supply pin {name}")
            continue
        def_pin = layout["pins"].get(name)
        if def_pin is None:
            fail(f"layout has no supply pin {name}")
            continue
        missing = [box for layer, box in def_pin["shapes"]
                   if uncovered(to_lef(box), [lef_box for lef_layer, lef_box in lef_pin["shapes"] if lef_layer == layer])]
        if missing:
            fail(f"lef supply pin {name} leaves {len(missing)} of the layout's {len(def_pin['shapes'])} shapes uncovered")

    sizes = lef_sizes(macro_lefs) if obstructions else {}
    for master, layers in obstructions:
        placed = [component for component in layout["components"] if component[1] == master]
        if not placed:
            fail(f"layout has no instance of {master}")
            continue
        if master not in sizes:
            fail(f"no size for {master} in {' '.join(macro_lefs)}")
            continue
        macro_width, macro_height = sizes[master]
        for instance, _, x, y, orient in placed:
            turned = orient in ("E", "W", "FE", "FW")
            left, bottom = (int(x) - die_left) / dbu, (int(y) - die_bottom) / dbu
            right = left + (macro_height if turned else macro_width)
            top_edge = bottom + (macro_width if turned else macro_height)
            for layer in layers:
                if uncovered((left, bottom, right, top_edge), macro["obs"].get(layer, [])):
                    fail(f"lef leaves {instance} ({master}) open on {layer}")
    print(f"lef: {signal_pins} signal pins, outline {width:g} x {height:g}, supplies {' '.join(supplies) or 'none'}, "
          f"{len(obstructions)} obstructed macro kinds")


# timing views

def parse_liberty(text, path):
    """Groups as (kind, name, attributes, children); every line must parse."""
    root = ("root", "", {}, [])
    stack = [root]
    group_open = re.compile(r'^([A-Za-z_][\w]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
    simple = re.compile(r'^([A-Za-z_][\w]*)\s*:\s*("?)([^";]*)\2\s*;?$')
    complex_attribute = re.compile(r'^([A-Za-z_][\w]*)\s*\((.*)\)\s*;$')
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = group_open.match(line)
        if match:
            group = (match.group(1), match.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                fail(f"liberty {path}:{number}: unbalanced brace")
                return None
            stack.pop()
            continue
        match = simple.match(line)
        if match:
            stack[-1][2][match.group(1)] = match.group(3).strip()
            continue
        match = complex_attribute.match(line)
        if match:
            stack[-1][2][match.group(1)] = match.group(2).strip()
            continue
        fail(f"liberty {path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        fail(f"liberty {path}: {len(stack) - 1} groups left open")
        return None
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ValueError("index and values differ in length")
    slot = 0
    while slot < len(index) - 2 and point > index[slot + 1]:
        slot += 1
    x0, x1, y0, y1 = index[slot], index[slot + 1], values[slot], values[slot + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def liberty_figures(path, label, top, early=False):
    """Port figures and clock-to-output tables of a model; its tables are those of early_clock_to_output if early."""
    text = read_text(path, f"liberty {label}")
    if text is None:
        return None, None
    root = parse_liberty(text, path)
    if root is None:
        return None, None
    libraries = [group for group in root[3] if group[0] == "library"]
    cells = [group for library in libraries for group in library[3] if group[0] == "cell" and group[1] == top]
    if len(cells) != 1:
        fail(f"liberty {label} {path}: {len(cells)} cells named {top}")
        return None, None
    output_kind = "early_clock_to_output" if early else "clock_to_output"
    figures = {}
    output_tables = {}
    clock_pins = set()
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(member for member in group[3] if member[0] == "pin")
            if any(member[0] == "timing" for member in group[3]):
                fail(f"liberty {label}: bus {group[1]} has arcs of its own")
    for pin in pins:
        name = pin[1]
        if pin[2].get("clock") == "true":
            clock_pins.add(name)
        try:
            anchor = float(pin[2].get("capacitance", "0"))
        except ValueError:
            fail(f"liberty {label}: pin {name} capacitance {pin[2].get('capacitance')}")
            anchor = 0.0
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            clock = timing[2].get("related_pin", "")
            tables = {group[0]: group for group in timing[3]}
            if kind in SETUP_HOLD_TYPES:
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None:
                        fail(f"liberty {label}: {SETUP_HOLD_TYPES[kind]} {name} from {clock} has no {edge}_constraint")
                        continue
                    figures[(SETUP_HOLD_TYPES[kind], name, clock, edge)] = numbers(table[2].get("values", ""))[0]
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        fail(f"liberty {label}: {output_kind} {name} from {clock} has no cell_{edge}")
                        continue
                    values = numbers(table[2].get("values", ""))
                    index = numbers(table[2].get("index_1", "")) if "index_1" in table[2] else [0.0]
                    key = (output_kind, name, clock, edge)
                    try:
                        figures[key] = interpolate(index, values, anchor)
                    except ValueError as error:
                        fail(f"liberty {label}: {output_kind} {name}: {error}")
                        continue
                    output_tables[key] = (index, values, anchor)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and name in clock_pins:
                continue
            else:
                fail(f"liberty {label}: pin {name} has a {kind or 'untyped'} arc from {clock or 'nothing'}, "
                     "which flat timing does not give")
    return figures, output_tables


def session_header(label):
    """MODE_CORNER as the timing sessions write it."""
    mode, _, corner = label.rpartition("_")
    return f"# mode {mode}, corner {corner}"


def flat_figures(path, label):
    if (path, label) not in flat_cache:
        flat_cache[(path, label)] = read_flat_figures(path, label)
    return flat_cache[(path, label)]


def read_flat_figures(path, label):
    text = read_text(path, f"flat timing {label}")
    if text is None:
        return None
    figures = {}
    internal = []
    header = False
    complete = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if line == session_header(label):
            header = True
        elif line == "# complete":
            complete = True
        elif fields[0] in KINDS and len(fields) == 5:
            figures[tuple(fields[:4])] = float(fields[4])
        elif fields[0] == "internal" and len(fields) == 3:
            internal.append((fields[1], fields[2]))
        else:
            fail(f"flat timing {path}:{number}: unparsed line: {line}")
    if not header:
        fail(f"flat timing {path}: not written for {label}")
    if not complete:
        fail(f"flat timing {path}: ends early")
    if not figures:
        fail(f"flat timing {path}: no port figures")
    for port, clock in internal:
        note(f"{label}: {port} reaches registers on the internal clock {clock}, which the model cannot name")
    return figures


def optimism(kind, model_value, reference):
    """How far a figure lies on the optimistic side of its reference: earlier for a late figure, later for an early one."""
    return model_value - reference if kind in EARLY_KINDS else reference - model_value


def judge(what, kind, model_value, reference, reference_name="flat"):
    """One-sided tolerance: pessimism up to 2% or 5 ps, optimism up to 0.5 ps."""
    ahead = optimism(kind, model_value, reference)
    allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))
    figures = f"{model_value:.1f} ps, {reference_name} {reference:.1f} ps ({model_value - reference:+.1f})"
    if ahead > OPTIMISM_PS:
        fail(f"{what} is {figures}, optimistic by more than {OPTIMISM_PS} ps")
    elif -ahead > allowed:
        fail(f"{what} is {figures}, pessimistic by more than {allowed:.1f} ps")
    return ahead


class Extremes:
    """Most optimistic and most pessimistic figure of each kind."""

    def __init__(self):
        self.kinds = {}

    def add(self, kind, ahead, where):
        entry = self.kinds.setdefault(kind, {"count": 0, "optimistic": (ahead, where), "pessimistic": (ahead, where)})
        entry["count"] += 1
        if ahead > entry["optimistic"][0]:
            entry["optimistic"] = (ahead, where)
        if ahead < entry["pessimistic"][0]:
            entry["pessimistic"] = (ahead, where)

    def report(self, prefix, model="model", reference="flat"):
        for kind, entry in sorted(self.kinds.items()):
            (most, most_at), (least, least_at) = entry["optimistic"], entry["pessimistic"]
            difference = f"{model} minus {reference}" if kind in EARLY_KINDS else f"{reference} minus {model}"
            print(f"{prefix}: {kind:21s} {entry['count']:5d} figures, {difference} from {least:+.3f} ps "
                  f"({least_at}) to {most:+.3f} ps ({most_at})")


def check_liberty(label, liberty_path, flat_path, top, early=False):
    name = f"{label} early" if early else label
    model, _ = liberty_figures(liberty_path, name, top, early)
    flat = flat_figures(flat_path, label)
    if model is None or flat is None:
        return
    kinds = MODEL_KINDS["early" if early else "late"]
    flat = {key: value for key, value in flat.items() if key[0] in kinds}
    extremes = Extremes()
    for key, flat_value in sorted(flat.items()):
        kind, port, clock, edge = key
        if key not in model:
            fail(f"liberty {name}: no {kind} arc for {port} from {clock} ({edge}); flat gives {flat_value:.1f} ps")
            continue
        ahead = judge(f"liberty {name}: {kind} {port} from {clock} ({edge})", kind, model[key], flat_value)
        extremes.add(kind, ahead, f"{port} {edge}")
    for key in sorted(set(model) - set(flat)):
        kind, port, clock, edge = key
        fail(f"liberty {name}: {kind} arc for {port} from {clock} ({edge}) has no flat path")
    extremes.report(f"liberty {name}")
    print(f"liberty {name}: {len(flat)} flat figures, {len(model)} model figures")


def check_held(label, held_path, free_path, top, early=False):
    """A model with scan_en held at 1 against the hand-off model that leaves it free."""
    name = f"{label} early" if early else label
    held, _ = liberty_figures(held_path, f"{name} scan_en held", top, early)
    free, _ = liberty_figures(free_path, f"{name} scan_en free", top, early)
    if held is None or free is None:
        return
    extremes = Extremes()
    equal = 0
    for key, held_value in sorted(held.items()):
        kind, port, clock, edge = key
        if key not in free:
            fail(f"held {name}: {kind} arc for {port} from {clock} ({edge}) is missing with scan_en free")
            continue
        ahead = judge(f"held {name}: {kind} {port} from {clock} ({edge}) with scan_en free", kind,
                      free[key], held_value, "held")
        extremes.add(kind, ahead, f"{port} {edge}")
        equal += abs(free[key] - held_value) <= 0.001
    only_free = sorted(set(free) - set(held))
    for kind, port, clock, edge in only_free:
        if port != "scan_en":
            fail(f"held {name}: {kind} arc for {port} from {clock} ({edge}) is missing with scan_en held")
    extremes.report(f"held {name}", "free", "held")
    print(f"held {name}: {len(held)} figures with scan_en held, {equal} of them within 0.001 ps of the "
          f"scan_en free model's; {len(only_free)} figures with scan_en free alone "
          f"({len([key for key in only_free if key[1] == 'scan_en'])} at scan_en)")


# top-level run

def top_level_paths(path, label):
    text = read_text(path, f"top level {label}")
    if text is None:
        return None
    paths, missing = {}, []
    header = complete = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if line == session_header(label):
            header = True
        elif line == "# complete":
            complete = True
        elif fields[0] == "path" and len(fields) in (7, 8):
            try:
                paths[tuple(fields[1:5])] = tuple(float(field) for field in fields[5:])
            except ValueError:
                fail(f"top level {path}:{number}: unparsed slack: {line}")
        elif fields[0] == "missing" and len(fields) == 5:
            missing.append(tuple(fields[1:5]))
        else:
            fail(f"top level {path}:{number}: unparsed line: {line}")
    if not header:
        fail(f"top level {path}: not written for {label}")
    if not complete:
        fail(f"top level {path}: ends early")
    for kind, port, clock, edge in missing:
        fail(f"top level {label}: no {kind} path at {port} from {clock} ({edge}) through the model")
    if not paths and not missing:
        fail(f"top level {path}: no paths")
    return paths


def check_top_level(label, top_path, flat_path, late_path, early_path, top):
    """Each path's slack at the top against the slack that the flat figure gives."""
    paths = top_level_paths(top_path, label)
    flat = flat_figures(flat_path, label)
    _, late_tables = liberty_figures(late_path, label, top)
    _, early_tables = liberty_figures(early_path, f"{label} early", top, early=True)
    if paths is None or flat is None or late_tables is None or early_tables is None:
        return
    tables = {**late_tables, **early_tables}
    extremes = Extremes()
    steps = []
    for key, values in sorted(paths.items()):
        kind, port, clock, edge = key
        if key not in flat:
            fail(f"top level {label}: {kind} path at {port} from {clock} ({edge}) has no flat figure")
            continue
        slack, outside = values[:2]
        if kind in ("setup", "hold"):
            implied = outside - slack
        elif len(values) != 3 or key not in tables:
            fail(f"top level {label}: {kind} path at {port} from {clock} ({edge}) has no load or no model table")
            continue
        else:
            # The flat figure holds at the port's own capacitance. The top adds
            # its load, whose step is read from the table that the top should use.
            index, table, anchor = tables[key]
            step = interpolate(index, table, anchor + values[2]) - interpolate(index, table, anchor)
            steps.append(step)
            implied = (slack - outside if kind in EARLY_KINDS else outside - slack) - step
        ahead = optimism(kind, implied, flat[key])
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat[key]))
        if ahead > OPTIMISM_PS or -ahead > allowed:
            expected = slack + (ahead if kind in EARLY_KINDS else -ahead)
            side = "optimistic" if ahead > OPTIMISM_PS else "pessimistic"
            check = "hold" if kind in EARLY_KINDS or kind == "hold" else "setup"
            fail(f"top level {label}: {check} slack at {port} from {clock} ({edge}) is {slack:.1f} ps, "
                 f"{expected:.1f} ps with the flat figure ({kind}, {side} by {abs(ahead):.1f} ps)")
        extremes.add(kind, ahead, f"{port} {edge}")
    extremes.report(f"top level {label}")
    if steps:
        print(f"top level {label}: the top's load adds {min(steps):.3f} to {max(steps):.3f} ps at the outputs")
    print(f"top level {label}: {len(paths)} paths")


# constraints

def slack_table(path, what):
    text = read_text(path, what)
    if text is None:
        return None
    table = {}
    complete = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if line == "# complete":
            complete = True
        elif line.startswith("# mode "):
            continue
        elif len(fields) == 4 and fields[0] in ("worst", "port") and fields[1] in ("setup", "hold"):
            try:
                table[tuple(fields[:3])] = float(fields[3])
            except ValueError:
                fail(f"{what} {path}:{number}: unparsed slack: {line}")
        else:
            fail(f"{what} {path}:{number}: unparsed line: {line}")
    if not complete:
        fail(f"{what} {path}: ends early")
    for side in ("setup", "hold"):
        if ("worst", side, "all") not in table:
            fail(f"{what} {path}: no worst {side} slack")
    return table


def check_sdc(label, original_path, handoff_path):
    original = slack_table(original_path, f"sdc {label} constraints")
    handoff = slack_table(handoff_path, f"sdc {label} hand-off")
    if original is None or handoff is None:
        return
    worst_port = None
    for key in sorted(set(original) | set(handoff)):
        if key not in original or key not in handoff:
            fail(f"sdc {label}: {' '.join(key)} timed under only one of the two SDCs")
            continue
        difference = handoff[key] - original[key]
        if abs(difference) > SLACK_TOLERANCE_PS:
            where = f"worst {key[1]} slack" if key[0] == "worst" else f"{key[1]} slack at {key[2]}"
            fail(f"sdc {label}: {where} is {handoff[key]:.3f} ps with the hand-off SDC, "
                 f"{original[key]:.3f} ps with the mode's")
        if key[0] == "port" and (worst_port is None or abs(difference) > abs(worst_port[0])):
            worst_port = (difference, key)
    for side in ("setup", "hold"):
        key = ("worst", side, "all")
        if key in original and key in handoff:
            print(f"sdc {label}: worst {side} {original[key]:.3f} ps (constraints), {handoff[key]:.3f} ps (hand-off)")
    if worst_port:
        print(f"sdc {label}: largest port slack difference {worst_port[0]:+.4f} ps ({worst_port[1][1]} "
              f"{worst_port[1][2]}), {sum(1 for key in original if key[0] == 'port')} port slacks compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="vam")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--supply", action="append", default=[])
    parser.add_argument("--obstruct", action="append", default=[],
                        help="MASTER:LAYER,LAYER: every instance must be covered on those layers")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="MODE_CORNER=LIB, the late model")
    parser.add_argument("--early", action="append", default=[], help="MODE_CORNER=LIB, the early model")
    parser.add_argument("--held", action="append", default=[],
                        help="MODE_CORNER=HELD_LIB,FREE_LIB: a model with scan_en held at 1 against the hand-off's")
    parser.add_argument("--held-early", action="append", default=[], help="as --held, for the early models")
    parser.add_argument("--flat", action="append", default=[], help="MODE_CORNER=TSV from flat_ports.tcl")
    parser.add_argument("--top-level", action="append", default=[],
                        help="MODE_CORNER=TSV from top_paths.tcl, read with the same label's --flat, "
                        "--liberty and --early")
    parser.add_argument("--sdc", action="append", default=[],
                        help="LABEL=CONSTRAINTS_TSV,HANDOFF_TSV from sdc_slack.tcl")
    arguments = parser.parse_args()

    checked = []
    if arguments.lef or arguments.def_file:
        obstructions = []
        for entry in arguments.obstruct:
            master, _, layers = entry.partition(":")
            obstructions.append((master, layers.split(",")))
        check_lef(arguments.lef, arguments.def_file, arguments.top, arguments.supply, obstructions,
                  arguments.macro_lef)
        checked.append("lef")

    liberties = dict(entry.split("=", 1) for entry in arguments.liberty)
    earlies = dict(entry.split("=", 1) for entry in arguments.early)
    flats = dict(entry.split("=", 1) for entry in arguments.flat)
    top_levels = dict(entry.split("=", 1) for entry in arguments.top_level)
    for label in sorted(set(liberties) | set(earlies) | (set(flats) - set(top_levels))):
        check_liberty(label, liberties.get(label), flats.get(label), arguments.top)
        check_liberty(label, earlies.get(label), flats.get(label), arguments.top, early=True)
        checked.append(f"liberty {label} late and early")

    for label, path in top_levels.items():
        check_top_level(label, path, flats.get(label), liberties.get(label), earlies.get(label), arguments.top)
        checked.append(f"top level {label}")

    for entries, early in ((arguments.held, False), (arguments.held_early, True)):
        for entry in entries:
            label, _, paths = entry.partition("=")
            held, _, free = paths.partition(",")
            check_held(label, held, free, arguments.top, early)
            checked.append(f"held {label}{' early' if early else ''}")

    for entry in arguments.sdc:
        label, _, paths = entry.partition("=")
        original, _, handoff = paths.partition(",")
        check_sdc(label, original, handoff)
        checked.append(f"sdc {label}")

    if not checked:
        fail("nothing to check")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}: {len(failures)} failures, {len(notes)} notes; checked {', '.join(checked)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
