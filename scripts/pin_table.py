#!/usr/bin/env python3
import argparse
import sys

DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
STATUSES = ("PLACED", "FIXED", "COVER")
SUPPLY = ("POWER", "GROUND")

# FW and FE are not handled: no pin of this block is turned that way, and a
# pin that is stops the table.
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}


class Unparsed(Exception):
    pass


# DEF
def integers(words, number, path):
    """The numbers of a header statement, without its keywords and brackets."""
    try:
        return [int(word) for word in words if word not in ("(", ")", ";")]
    except ValueError:
        raise Unparsed(f"{path}, line {number}: cannot parse '{' '.join(words)[:60]}'")


def section_tokens(path):
    """UNITS, DIEAREA and the tokens of the PINS section with their line numbers."""
    units = die = declared = None
    tokens = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    values = integers(words[3:], number, path)
                    if len(values) != 1:
                        raise Unparsed(f"{path}, line {number}: cannot parse the UNITS")
                    units = values[0]
                elif words[:1] == ["DIEAREA"]:
                    points = integers(words[1:], number, path)
                    if len(points) < 4 or len(points) % 2:
                        raise Unparsed(f"{path}, line {number}: cannot parse the DIEAREA")
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unparsed(f"{path}, line {number}: cannot parse '{line.strip()[:60]}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words == ["END", "PINS"]:
                return units, die, declared, tokens
            tokens += [(word, number) for word in words]
    if inside:
        raise Unparsed(f"{path}: the PINS section has no END PINS")
    raise Unparsed(f"{path}: no PINS section")


def point(tokens, at, path):
    """( x y ) from position at."""
    words = [word for word, _ in tokens[at:at + 4]]
    if len(words) != 4 or words[0] != "(" or words[3] != ")":
        line = tokens[min(at, len(tokens) - 1)][1]
        raise Unparsed(f"{path}, line {line}: expected a point, found '{' '.join(words)}'")
    try:
        return int(words[1]), int(words[2])
    except ValueError:
        raise Unparsed(f"{path}, line {tokens[at][1]}: cannot parse the point '{' '.join(words)}'")


def parse_pin(tokens, path):
    """One pin statement, without its closing semicolon."""
    line = tokens[0][1]
    if tokens[0][0] != "-" or len(tokens) < 2:
        raise Unparsed(f"{path}, line {line}: a pin statement must begin with '- NAME'")
    pin = {"name": tokens[1][0], "line": line, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    at = 2
    while at < len(tokens):
        word, line = tokens[at]
        keyword = tokens[at + 1][0] if at + 1 < len(tokens) else ""
        if word != "+":
            raise Unparsed(f"{path}, line {line}: cannot parse '{word}' in pin {pin['name']}")
        at += 2
        if keyword == "NET" and at < len(tokens):
            pin["net"] = tokens[at][0]
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION" and at < len(tokens) and tokens[at][0] in DIRECTIONS:
            pin["direction"] = tokens[at][0]
            at += 1
        elif keyword == "USE" and at < len(tokens):
            pin["use"] = tokens[at][0]
            at += 1
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "status": None})
        elif keyword == "LAYER" and at < len(tokens):
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "status": None})
            layer = tokens[at][0]
            at += 1
            if at + 1 < len(tokens) and tokens[at][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise Unparsed(f"{path}, line {line}: {tokens[at][0]} on a pin shape is not handled")
            low, high = point(tokens, at, path), point(tokens, at + 4, path)
            at += 8
            pin["ports"][-1]["shapes"].append((layer, low + high))
        elif keyword in STATUSES:
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "status": None})
            origin = point(tokens, at, path)
            orient = tokens[at + 4][0] if at + 4 < len(tokens) else ""
            if orient not in ORIENT:
                raise Unparsed(f"{path}, line {line}: orientation '{orient}' of pin {pin['name']} is not handled")
            pin["ports"][-1].update(status=keyword, origin=origin, orient=orient)
            at += 5
        else:
            raise Unparsed(f"{path}, line {line}: cannot parse '+ {keyword}' in pin {pin['name']}")
    return pin


def read_def_pins(path):
    """(DBU per micron, die box, signal pins in the DEF's order)"""
    units, die, declared, tokens = section_tokens(path)
    if units is None or die is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before the PINS section")
    statements, current = [], []
    for token in tokens:
        if token[0] == ";":
            if not current:
                raise Unparsed(f"{path}, line {token[1]}: an empty statement in the PINS section")
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"{path}, line {current[0][1]}: a pin statement without its semicolon")
    if not statements:
        raise Unparsed(f"{path}: the PINS section is empty")
    if declared != len(statements):
        raise Unparsed(f"{path}: PINS {declared} declared, {len(statements)} found")

    pins, seen = [], set()
    for statement in statements:
        pin = parse_pin(statement, path)
        name = pin["name"]
        if name in seen:
            raise Unparsed(f"{path}, line {pin['line']}: pin {name} appears twice")
        seen.add(name)
        if pin["use"] in SUPPLY:
            continue
        shapes = sum(len(port["shapes"]) for port in pin["ports"])
        if len(pin["ports"]) != 1 or shapes != 1:
            raise Unparsed(f"{path}, line {pin['line']}: pin {name} has {len(pin['ports'])} ports and "
                           f"{shapes} shapes, one of each is handled")
        port = pin["ports"][0]
        if port["status"] is None:
            raise Unparsed(f"{path}, line {pin['line']}: pin {name} is not placed")
        if pin["direction"] is None:
            raise Unparsed(f"{path}, line {pin['line']}: pin {name} has no DIRECTION")
        layer, (x1, y1, x2, y2) = port["shapes"][0]
        turn = ORIENT[port["orient"]]
        corners = [turn(x, y) for x, y in ((x1, y1), (x2, y2))]
        xs = [port["origin"][0] + x - die[0] for x, _ in corners]
        ys = [port["origin"][1] + y - die[1] for _, y in corners]
        pins.append({"name": name, "direction": pin["direction"], "layer": layer,
                     "rect": (min(xs), min(ys), max(xs), max(ys)), "status": port["status"]})
    if not pins:
        raise Unparsed(f"{path}: the PINS section has no signal pin")
    return units, die, pins


# TABLE
def table_lines(units, die, pins):
    lines = [f"units {units}", f"die {die[2] - die[0]} {die[3] - die[1]}"]
    lines += [f"pin {pin['name']} {pin['direction']} {pin['layer']} {' '.join(map(str, pin['rect']))} {pin['status']}"
              for pin in pins]
    return lines


def read_table(path):
    """(DBU per micron, die width and height, pins in the table's order)"""
    units = size = None
    pins, seen = [], set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "units" and len(words) == 2:
                    units = int(words[1])
                elif words[0] == "die" and len(words) == 3:
                    size = (int(words[1]), int(words[2]))
                elif words[0] == "pin" and len(words) == 9 and words[2] in DIRECTIONS and words[8] in STATUSES:
                    if words[1] in seen:
                        raise Unparsed(f"{path}, line {number}: pin {words[1]} appears twice")
                    seen.add(words[1])
                    pins.append({"name": words[1], "direction": words[2], "layer": words[3],
                                 "rect": tuple(int(value) for value in words[4:8]), "status": words[8]})
                else:
                    raise ValueError
            except ValueError:
                raise Unparsed(f"{path}, line {number}: cannot parse '{line.strip()[:60]}'")
    if units is None or size is None or not pins:
        raise Unparsed(f"{path}: no units, die or pin lines")
    return units, size, pins


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF as a table, in the DEF's order.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--generator", required=True, help="what the first line names as the generator")
    args = parser.parse_args()

    try:
        units, die, pins = read_def_pins(args.def_file)
    except OSError as error:
        print(f"FAIL pin-table: cannot read {error.filename}: {error.strerror}")
        return 2
    except Unparsed as error:
        print(f"FAIL pin-table: {error}")
        return 2
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by {args.generator}. Pins: name, direction, layer, "
                     f"shape in DBU from the die origin, placement status. Do not edit.\n")
        handle.write("\n".join(table_lines(units, die, pins)) + "\n")
    layers = sorted({pin["layer"] for pin in pins})
    print(f"pin-table: {len(pins)} signal pins on {', '.join(layers)}, {units} DBU per micron, "
          f"die {(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
