#!/usr/bin/env python3
"""The hand-off LEF held against the routed DEF: size, pins, their layers and shapes, and obstructions."""

import argparse
import sys

import def_pins

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lef(path, dbu):
    """Macro name, size, pins and obstructions; a line that is not understood stops the check."""
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        code = line.split("#")[0].strip()
        words = code.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
            section = "macro"
        elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                                              "CLASS", "ORIGIN", "SYMMETRY", "SITE") or words[0].startswith("ANTENNA"):
            if words[0] == "DATABASE" and round(float(words[2])) != dbu:
                raise ValueError(f"{path}:{number}: database units {words[2]}, the DEF has {dbu}")
            if words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"{path}:{number}: origin is not 0 0")
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in macro["pins"]:
                raise ValueError(f"{path}:{number}: pin {pin} is listed twice")
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obs"].setdefault(layer, [])
        elif words[0] == "RECT":
            box = tuple(round(float(value) * dbu) for value in words[1:5])
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer,) + box)
            elif section == "obs":
                macro["obs"][layer].append(box)
            else:
                raise ValueError(f"{path}:{number}: rectangle outside a pin or the obstructions")
        elif words[0] in ("PORT", "END"):
            if words[0] == "END" and section == "pin" and words[1:] == [pin]:
                section = "macro"
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = "macro"
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {code}")
    for key in ("name", "size"):
        if macro[key] is None:
            raise ValueError(f"{path}: no macro {key}")
    if not macro["obs"]:
        raise ValueError(f"{path}: no obstructions")
    return macro


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    try:
        design = def_pins.read(args.def_path)
        macro = read_lef(args.lef, design["dbu"])
    except (OSError, ValueError, def_pins.DefError) as error:
        fail(str(error))
        return report()
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]

    # outline
    if macro["name"] != design["name"]:
        fail(f"macro {macro['name']}, the DEF's design is {design['name']}")
    if macro["size"] != (x1 - x0, y1 - y0):
        fail(f"size {macro['size'][0] / dbu} by {macro['size'][1] / dbu} um, the die is {(x1 - x0) / dbu} by {(y1 - y0) / dbu} um")

    # pins, their direction, use, layers and shapes, in die coordinates
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        fail(f"pin {name} of the DEF is missing")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        fail(f"pin {name} is not in the DEF")
    for name in sorted(set(macro["pins"]) & set(design["pins"])):
        pin, placed = macro["pins"][name], design["pins"][name]
        if pin["direction"] != placed["direction"]:
            fail(f"pin {name} is {pin['direction']}, the DEF has {placed['direction']}")
        if pin["use"] != placed["use"]:
            fail(f"pin {name} has use {pin['use']}, the DEF has {placed['use']}")
        shapes = sorted((layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in placed["shapes"])
        if sorted(pin["shapes"]) != shapes:
            missing = sorted(set(shapes) - set(pin["shapes"]))
            extra = sorted(set(pin["shapes"]) - set(shapes))
            fail(f"pin {name} shapes differ: {len(missing)} of the DEF missing (first {missing[:1]}), {len(extra)} extra (first {extra[:1]})")
        layers = {shape[0] for shape in pin["shapes"]}
        wanted = {STRAP_LAYER} if pin["use"] in ("POWER", "GROUND") else set(SIGNAL_LAYERS)
        if not layers or not layers <= wanted:
            fail(f"pin {name} is on {sorted(layers)}, not on {sorted(wanted)}")

    supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    straps = [shape[1:] for name in supplies for shape in macro["pins"][name]["shapes"] if shape[0] == STRAP_LAYER]
    if {macro["pins"][name]["use"] for name in supplies} != {"POWER", "GROUND"}:
        fail(f"supply pins {supplies} do not give both a power and a ground pin")

    # obstructions: signal layers closed over the die, met5 closed beside every strap and never over one
    die = (0, 0, x1 - x0, y1 - y0)
    for layer in SIGNAL_LAYERS:
        if die not in macro["obs"].get(layer, []):
            fail(f"no obstruction over the whole die on {layer}")
    blocked = macro["obs"].get(STRAP_LAYER, [])
    if not blocked:
        fail(f"no obstructions on {STRAP_LAYER}")
    for box in blocked:
        if any(overlaps(box, strap) for strap in straps):
            fail(f"{STRAP_LAYER} obstruction {[value / dbu for value in box]} covers a supply strap")
            break
    open_sides = 0
    for a, b, c, d in straps:
        middle_x, middle_y = (a + c) // 2, (b + d) // 2
        for point in ((middle_x, b - 1), (middle_x, d + 1), (a - 1, middle_y), (c + 1, middle_y)):
            if die[0] < point[0] < die[2] and die[1] < point[1] < die[3] and not any(inside(point, box) for box in blocked):
                open_sides += 1
    if open_sides:
        fail(f"{open_sides} sides of {STRAP_LAYER} straps have no obstruction beside them")

    print(f"LEF {macro['name']}: {macro['size'][0] / dbu:g} by {macro['size'][1] / dbu:g} um, {len(macro['pins'])} pins "
          f"({len(supplies)} supply pins with {len(straps)} {STRAP_LAYER} straps), obstructions on {', '.join(macro['obs'])}")
    return report()


def report():
    if failures:
        print(f"LEF check: {len(failures)} failures")
        return 1
    print("LEF check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
