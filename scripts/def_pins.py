"""Die area and pins of a DEF, read up to the end of its PINS section."""

import re

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+)(?:\s+\+ \w+ \S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


def read(path):
    """Return the design name, database units, die box and pins, each pin with its direction, use and
    absolute shapes as (layer, x0, y0, x1, y1) in database units."""
    design = {"name": None, "dbu": None, "die": None, "pins": {}}
    declared = None
    items = []
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if inside:
                if stripped == "END PINS":
                    break
                text.append(stripped)
                if stripped.endswith(";"):
                    items.append(" ".join(text))
                    text = []
            elif stripped.startswith("DESIGN "):
                design["name"] = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(numbers) != 4:
                    raise DefError(f"{path}: die area is not a rectangle: {stripped}")
                design["die"] = tuple(numbers)
            elif re.match(r"PINS \d+ ;$", stripped):
                declared = int(stripped.split()[1])
                inside = True
            elif stripped.startswith(("NETS ", "SPECIALNETS ")):
                break
    if not inside:
        raise DefError(f"{path}: no PINS section")
    if text:
        raise DefError(f"{path}: PINS section ends inside an item")
    for key in ("name", "dbu", "die"):
        if design[key] is None:
            raise DefError(f"{path}: no {key} before the PINS section")
    for item in items:
        parse_pin(path, item, design["pins"])
    if len(design["pins"]) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and holds {len(design['pins'])}")
    return design


def parse_pin(path, item, pins):
    words = item.split()
    if words[0] != "-":
        raise DefError(f"{path}: unparsed line in PINS: {item[:80]}")
    name = words[1]
    direction = re.search(r"\+ DIRECTION (\w+)", item)
    use = re.search(r"\+ USE (\w+)", item)
    shapes = []
    # every port holds its shapes relative to its own placement
    ports = item.split("+ PORT")
    if len(ports) == 1:
        ports = ["", item]
    for port in ports[1:]:
        placements = PLACEMENT.findall(port)
        relative = SHAPE.findall(port)
        if len(placements) != 1 or not relative:
            raise DefError(f"{path}: pin {name} has a port without one placement and its shapes")
        x, y, orientation = placements[0]
        if orientation != "N":
            raise DefError(f"{path}: pin {name} is placed {orientation}, only N is read")
        for layer, *box in relative:
            x0, y0, x1, y1 = (int(value) for value in box)
            shapes.append((layer, int(x) + min(x0, x1), int(y) + min(y0, y1), int(x) + max(x0, x1), int(y) + max(y0, y1)))
    if not direction or not use:
        raise DefError(f"{path}: pin {name} has no direction or use")
    if name in pins:
        raise DefError(f"{path}: pin {name} is listed twice")
    pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": sorted(shapes)}


def edge(shape, die):
    """The die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    if x0 <= die[0]:
        return "W"
    if x1 >= die[2]:
        return "E"
    if y0 <= die[1]:
        return "S"
    if y1 >= die[3]:
        return "N"
    return None
