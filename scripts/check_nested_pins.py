#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_nested_pins.py: top DRC markers on pins of partition memories
# ---------------------------------------------------------------------------
# The top's DRC draws its own memories as their LEF pins but not the memories
# inside the partition, so the partition's via pads and grid vias on their
# pins read as width and spacing markers. Every marker of every failing rule
# must lie on a pin, of the rule's layer, of a memory inside a partition.
import argparse
import json
import os
import re
import sys

# Coordinates are held as integers in tenths of a nanometre, which keeps the
# half-nanometre marker coordinates exact. The tolerance is 1 nm.
SCALE = 10000
TOLERANCE = 10

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/signoff/cdeq_top/report.json")
parser.add_argument("--markers", default="build/signoff/cdeq_top/drc/violations.txt")
parser.add_argument("--top-def", default="build/top/final.def")
parser.add_argument("--part-def", default="build/part/final.def")
parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms/asap7/lef"))
args = parser.parse_args()


class CheckError(Exception):
    pass


def fail(text):
    print(f"nested_pins: FAIL {text}")
    sys.exit(1)


def to_units(text, where):
    try:
        return round(float(text) * SCALE)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def um(value):
    text = f"{value / SCALE:.4f}"
    return text[:-1] if text.endswith("0") else text


def box_text(box):
    return " ".join(um(value) for value in box)


# ---------------------------------------------------------------------------
# Orientation
# ---------------------------------------------------------------------------
ORIENTATIONS = {"N": "N", "R0": "N", "S": "S", "R180": "S", "FN": "FN", "MY": "FN", "FS": "FS", "MX": "FS"}


def place(box, orientation, width, height, x, y):
    """Box in a macro's own frame, lower left at the origin, to its parent's frame."""
    x1, y1, x2, y2 = box
    if orientation in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orientation in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


# ---------------------------------------------------------------------------
# DEF components
# ---------------------------------------------------------------------------
def read_def(path):
    """DEF units per um, design name, die bounding box and placed components."""
    units = None
    design = None
    die = None
    components = []
    statement = ""
    inside = False
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error.strerror})")
    with source:
        for line in source:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            components.append(statement.split())
            statement = ""
        else:
            raise CheckError(f"{path} has no complete COMPONENTS section")
    if units is None or design is None or die is None:
        raise CheckError(f"{path} lacks its UNITS, DESIGN or DIEAREA line")
    if SCALE % units:
        raise CheckError(f"{path} has {units} units per um, which {SCALE} is not a multiple of")
    factor = SCALE // units

    placed = []
    for words in components:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: cannot read component '{' '.join(words)[:80]}'")
        name, cell = words[1].replace("\\", ""), words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = words[index + 2:index + 6]
        placed.append((name, cell, location))
    return {"factor": factor, "design": design, "die": tuple(value * factor for value in die), "components": placed}


def placement(path, factor, name, location):
    if location is None or location[2] != ")":
        raise CheckError(f"{path}: {name} is not placed")
    orientation = ORIENTATIONS.get(location[3])
    if orientation is None:
        raise CheckError(f"{path}: {name} has orientation {location[3]}, which this check does not handle")
    return int(location[0]) * factor, int(location[1]) * factor, orientation


# ---------------------------------------------------------------------------
# Memory LEF pins
# ---------------------------------------------------------------------------
def read_lef(path, macro):
    """Size and pin rectangles by layer, in the macro's own frame."""
    size = None
    origin = (0, 0)
    pins = {}
    in_macro = in_pin = in_port = False
    layer = None
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error.strerror})")
    with source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[:2] == ["MACRO", macro]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE" and not in_pin:
                size = (to_units(words[1], where), to_units(words[3], where))
            elif words[0] == "ORIGIN" and not in_pin:
                origin = (to_units(words[1], where), to_units(words[2], where))
            elif words[0] == "PIN":
                in_pin = True
            elif in_pin and words[0] == "PORT":
                in_port = True
                layer = None
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers[0] == "MASK":
                    numbers = numbers[2:]
                if layer is None or len(numbers) != 4:
                    raise CheckError(f"{where}: cannot read the pin rectangle")
                x1, y1, x2, y2 = (to_units(word, where) for word in numbers)
                box = (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                       max(x1, x2) + origin[0], max(y1, y2) + origin[1])
                pins.setdefault(layer, []).append(box)
            elif in_port and words == ["END"]:
                in_port = False
            elif in_pin and words[0] == "END":
                in_pin = False
    if size is None:
        raise CheckError(f"{path} has no macro {macro} with a SIZE")
    if not pins:
        raise CheckError(f"{path}: macro {macro} has no pin rectangle")
    return size, pins


# ---------------------------------------------------------------------------
# Failing rules and their markers
# ---------------------------------------------------------------------------
def failing_rules(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise CheckError(f"no readable report {path} ({error.__class__.__name__})")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise CheckError(f"report {path} has no drc check")
    rules = {}
    for item in drc.get("items", []):
        name = item.get("name", "")
        if name.startswith("rule/") and item.get("status") == "fail":
            count = re.match(r"(\d+) of ", item.get("text", ""))
            rules[name[len("rule/"):]] = int(count.group(1)) if count else None
    return rules


def read_markers(path, rules):
    markers = {rule: [] for rule in rules}
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read markers {path} ({error.strerror})")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            where = f"{path}:{number}"
            if len(words) != 5:
                raise CheckError(f"{where}: not 'RULE x1 y1 x2 y2': '{line.strip()[:80]}'")
            x1, y1, x2, y2 = (to_units(word, where) for word in words[1:])
            if words[0] in markers:
                markers[words[0]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return markers


# ---------------------------------------------------------------------------
# Memory pins in top coordinates
# ---------------------------------------------------------------------------
def memory_pins(top_def, part_def, lef_dir):
    """Each memory inside a partition instance: name, macro, box and pins by layer."""
    top = read_def(top_def)
    part = read_def(part_def)
    part_x0, part_y0, part_x1, part_y1 = part["die"]
    part_size = (part_x1 - part_x0, part_y1 - part_y0)

    partitions = [(name, location) for name, cell, location in top["components"] if cell == part["design"]]
    if not partitions:
        raise CheckError(f"{top_def} places no instance of {part['design']}")

    macros = {}
    memories = []
    for name, cell, location in part["components"]:
        if cell not in macros:
            path = os.path.join(lef_dir, f"{cell}.lef")
            macros[cell] = read_lef(path, cell) if os.path.isfile(path) else None
        if macros[cell] is None:
            continue
        x, y, orientation = placement(part_def, part["factor"], name, location)
        memories.append((name, cell, x - part_x0, y - part_y0, orientation))
    if not memories:
        raise CheckError(f"{part_def} places no macro with a LEF in {lef_dir}")

    placed = []
    for part_name, location in partitions:
        part_x, part_y, part_orientation = placement(top_def, top["factor"], part_name, location)
        for name, cell, x, y, orientation in memories:
            size, pins = macros[cell]

            def to_top(box):
                in_partition = place(box, orientation, size[0], size[1], x, y)
                return place(in_partition, part_orientation, part_size[0], part_size[1], part_x, part_y)

            layers = {layer: [to_top(box) for box in boxes] for layer, boxes in pins.items()}
            placed.append((f"{part_name}/{name}", cell, to_top((0, 0, size[0], size[1])), layers))
    return len(partitions), placed


def lies_on(marker, pin):
    """Overlap with positive area, or containment within the tolerance."""
    overlap = min(marker[2], pin[2]) > max(marker[0], pin[0]) and min(marker[3], pin[3]) > max(marker[1], pin[1])
    inside = (marker[0] >= pin[0] - TOLERANCE and marker[1] >= pin[1] - TOLERANCE
              and marker[2] <= pin[2] + TOLERANCE and marker[3] <= pin[3] + TOLERANCE)
    return overlap or inside


def touching(marker, box):
    return (marker[0] <= box[2] + TOLERANCE and marker[2] >= box[0] - TOLERANCE
            and marker[1] <= box[3] + TOLERANCE and marker[3] >= box[1] - TOLERANCE)


def main():
    try:
        rules = failing_rules(args.report)
        if not rules:
            print(f"nested_pins: PASS no DRC rule fails in {args.report}")
            return 0
        markers = read_markers(args.markers, rules)
        partition_count, memories = memory_pins(args.top_def, args.part_def, args.lef_dir)
    except CheckError as error:
        fail(str(error))

    for rule, boxes in markers.items():
        if not boxes:
            fail(f"rule {rule} fails in {args.report} but has no marker in {args.markers}")
        if rules[rule] is not None and rules[rule] != len(boxes):
            fail(f"rule {rule} has {rules[rule]} markers in {args.report} but {len(boxes)} in {args.markers}")

    by_macro = {}
    uncovered = []
    for rule, boxes in markers.items():
        layer = rule.split(".")[0]
        for marker in boxes:
            home = None
            for name, cell, outline, layers in memories:
                if not touching(marker, outline):
                    continue
                if any(lies_on(marker, pin) for pin in layers.get(layer, [])):
                    home = cell
                    break
            if home is None:
                uncovered.append((rule, marker))
            else:
                by_macro[home] = by_macro.get(home, 0) + 1

    total = sum(len(boxes) for boxes in markers.values())
    print(f"{len(memories)} memories in {partition_count} partitions")
    print("markers by memory")
    for cell in sorted(by_macro):
        print(f"  {cell:<20} {by_macro[cell]:>6}")
    print("markers by rule")
    for rule, boxes in markers.items():
        print(f"  {rule:<20} {len(boxes):>6}")
    if uncovered:
        rule, marker = uncovered[0]
        layer = rule.split(".")[0]
        fail(f"{len(uncovered)} of {total} markers on no {layer} pin of a memory inside a partition, "
             f"first {rule} {box_text(marker)}")
    print(f"nested_pins: PASS {total} markers of rules {', '.join(markers)}, "
          f"each on a pin of a memory inside a partition")
    return 0


sys.exit(main())
