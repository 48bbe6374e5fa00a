#!/usr/bin/env python3
import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import Unparsed, read_def_pins, read_table  # noqa: E402

SHOWN = 10


# LEF
def numbers(words, count, path, number):
    values = words[1:1 + count]
    try:
        return tuple(Decimal(value) for value in values) if len(values) == count else None
    except InvalidOperation:
        raise Unparsed(f"{path}, line {number}: cannot parse '{' '.join(words)[:60]}'")


def read_lef_pins(path, top):
    """(SIZE, ORIGIN, pins in the file's order) of one macro, in microns."""
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": []}
    state = "outside"
    pin = layer = None
    found = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            unparsed = Unparsed(f"{path}, line {number}: cannot parse '{line.strip()[:60]}'")
            if state == "outside":
                if words[0] == "MACRO" and len(words) == 2:
                    if words[1] != top or found:
                        raise Unparsed(f"{path}, line {number}: MACRO {words[1]}, only one MACRO {top} is handled")
                    state, found = "macro", True
                elif words[0] == "UNITS":
                    state = "units"
                elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words == ["END", "LIBRARY"]:
                    continue
                else:
                    raise unparsed
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "outside"
            elif state == "macro":
                if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = numbers([words[0], words[1], words[3]], 2, path, number)
                elif words[0] == "ORIGIN" and len(words) == 4:
                    macro["origin"] = numbers(words, 2, path, number)
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    macro["pins"].append(pin)
                    state = "pin"
                elif words[0] == "OBS":
                    state = "obs"
                elif words == ["END", top]:
                    state = "outside"
                elif words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                    continue
                else:
                    raise unparsed
            elif state == "pin":
                if words[0] in ("DIRECTION", "USE") and len(words) == 3:
                    pin[words[0].lower()] = words[1]
                elif words == ["PORT", ";"] or words == ["PORT"]:
                    state, layer = "port", None
                elif words == ["END", pin["name"]]:
                    state = "macro"
                else:
                    raise unparsed
            elif state == "port":
                if words[0] == "LAYER" and words[-1] == ";" and len(words) == 3:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and layer:
                    pin["shapes"].append((layer, numbers(words, 4, path, number)))
                elif words == ["END"]:
                    state = "pin"
                else:
                    raise unparsed
            elif state == "obs" and words == ["END"]:
                state = "macro"
    if not found or state != "outside":
        raise Unparsed(f"{path}: no complete MACRO {top}")
    if macro["size"] is None or not macro["pins"]:
        raise Unparsed(f"{path}: MACRO {top} has no SIZE or no pins")
    names = [pin["name"] for pin in macro["pins"]]
    if len(set(names)) != len(names):
        raise Unparsed(f"{path}: a pin appears twice")
    return macro


def shapes_text(shapes):
    return ", ".join(f"{layer} {' '.join(f'{value.normalize():f}' for value in box)}" for layer, box in shapes)


# COMPARISON
def compare_pins(new, old, fields, new_label, old_label):
    """Differences of two pin lists: membership, each field, then the order of the common pins."""
    differences = []
    new_pins = {pin["name"]: pin for pin in new}
    old_pins = {pin["name"]: pin for pin in old}
    for pin in old:
        if pin["name"] not in new_pins:
            differences.append(f"pin {pin['name']} is missing from {new_label}")
    for pin in new:
        if pin["name"] not in old_pins:
            differences.append(f"pin {pin['name']} is not in {old_label}")
    for pin in new:
        other = old_pins.get(pin["name"])
        for field in fields if other else ():
            if pin[field] != other[field]:
                show = shapes_text if field == "shapes" else str
                differences.append(f"pin {pin['name']}: {field} {show(pin[field])} against {show(other[field])}")
    common_new = [pin["name"] for pin in new if pin["name"] in old_pins]
    common_old = [pin["name"] for pin in old if pin["name"] in new_pins]
    for index, (first, second) in enumerate(zip(common_new, common_old)):
        if first != second:
            differences.append(f"pin order differs at pin {index + 1} of the common pins: {first} against {second}")
            break
    return differences


def compare_lef(args):
    new = read_lef_pins(args.new, args.top)
    old = read_lef_pins(args.reference, args.top)
    differences = []
    for key in ("size", "origin"):
        if new[key] != old[key]:
            differences.append(f"{key.upper()} {' '.join(map(str, new[key]))} against {' '.join(map(str, old[key]))}")
    for pins in (new["pins"], old["pins"]):
        for pin in pins:
            pin["shapes"] = sorted(pin["shapes"])
    differences += compare_pins(new["pins"], old["pins"], ("direction", "use", "shapes"), args.new, args.reference)
    return differences, len(new["pins"])


def compare_def(args):
    units, die, pins = read_def_pins(args.def_file)
    table_units, size, table = read_table(args.table)
    differences = []
    if units != table_units:
        differences.append(f"{units} DBU per micron against {table_units} in the table")
    if (die[2] - die[0], die[3] - die[1]) != size:
        differences.append(f"die {die[2] - die[0]} x {die[3] - die[1]} against {size[0]} x {size[1]} in the table")
    differences += compare_pins(pins, table, ("direction", "layer", "rect"), args.def_file, args.table)
    if args.status:
        loose = [pin["name"] for pin in pins if pin["status"] != args.status]
        if loose:
            differences.append(f"{len(loose)} pins are not {args.status}: {', '.join(loose[:5])}")
    return differences, len(pins)


def main():
    parser = argparse.ArgumentParser(description="Compare the block's pins with those of a release.")
    modes = parser.add_subparsers(dest="mode", required=True)
    lef = modes.add_parser("lef", help="compare the pins of two LEF abstracts")
    lef.add_argument("new")
    lef.add_argument("reference")
    lef.add_argument("--top", default="aod")
    layout = modes.add_parser("def", help="compare the pins of a DEF with a pin table")
    layout.add_argument("def_file")
    layout.add_argument("table")
    layout.add_argument("--status", choices=("PLACED", "FIXED"), help="the placement status every pin must have")
    args = parser.parse_args()

    try:
        differences, count = compare_lef(args) if args.mode == "lef" else compare_def(args)
    except OSError as error:
        print(f"FAIL pin-compare: cannot read {error.filename}: {error.strerror}")
        return 2
    except Unparsed as error:
        print(f"FAIL pin-compare: {error}")
        return 2
    if differences:
        print(f"FAIL pin-compare: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        for difference in differences[:SHOWN]:
            print(f"  {difference}")
        if len(differences) > SHOWN:
            print(f"  and {len(differences) - SHOWN} more")
        return 1
    print(f"PASS pin-compare: {count} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
