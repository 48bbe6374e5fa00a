#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start.start(), end


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def widths():
    sizes = {}
    for lef in glob.glob(os.path.join(PLATFORM, "lef/asap7sc7p5t_28_*_1x_*.lef")):
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s+SIZE ([\d.]+) BY", open(lef).read(), re.M | re.S):
            sizes[match.group(1)] = float(match.group(2))
    return sizes


def net_statements(text):
    start, end = section(text, "NETS")
    for match in re.finditer(r"^\s+- (\S+) .*?;\s*$", text[start:end], re.M | re.S):
        yield match.group(1), start + match.start(), start + match.end()


def no_wires(text, args):
    # Routing taken off every net, which keeps its pins and use
    start, end = section(text, "NETS")
    nets = re.sub(r"\+ ROUTED .*?(?=\+ USE|;)", "", text[start:end], flags=re.S)
    return text[:start] + nets + text[end:]


def reserved_track(text, args):
    # A new M7 segment of a signal net on the tenth reserved track of the die
    scale = units(text)
    die_x = int(re.search(r"DIEAREA \( (-?\d+) ", text).group(1))
    x = die_x + round((0.016 + 3 * 0.064 + 9 * 4 * 0.064) * scale)
    for name, first, last in net_statements(text):
        statement = text[first:last]
        if "+ USE SIGNAL" in statement and "+ ROUTED" in statement:
            y = int(re.search(r"\+ ROUTED \S+ (?:TAPER )?\( -?\d+ (-?\d+) \)", statement).group(1))
            patch = f"\n      NEW M7 ( {x} {y} ) ( * {y + 2 * scale} )"
            cut = statement.index("+ ROUTED")
            cut = statement.index("\n", cut)
            return text[:first] + statement[:cut] + patch + statement[cut:] + text[last:]
    sys.exit("no routed signal net")


def wide_strap(text, args):
    # One M6 strap of VDD widened to 0.16 um and centred on the middle track of
    # its group, the shape that the earlier grid had
    scale = units(text)
    die_y = int(re.search(r"DIEAREA \( -?\d+ (-?\d+) ", text).group(1))
    start, end = section(text, "SPECIALNETS")
    match = re.search(r"^(\s+)NEW M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) \d+ \)$",
                      text[start:end], re.M)
    if not match:
        sys.exit("no M6 strap")
    group = round(4 * 0.064 * scale)
    middle = die_y + round(0.080 * scale)
    y = middle + group * round((int(match.group(4)) - middle) / group)
    strap = f"{match.group(1)}NEW M6 {round(0.16 * scale)} + SHAPE STRIPE ( {match.group(3)} {y} ) ( {match.group(5)} {y} )"
    at = start + match.start()
    return text[:at] + strap + text[start + match.end():]


def padding(text, args):
    # A padded cell moved left until it abuts its neighbour
    sizes = widths()
    scale = units(text)
    cells = [m for m in COMPONENT.finditer(text) if not m.group(2).startswith(("FILLER", "DECAP"))]
    rows = {}
    for match in cells:
        rows.setdefault(match.group(4), []).append(match)
    for row in rows.values():
        row.sort(key=lambda m: int(m.group(3)))
        for left, cell in zip(row, row[1:]):
            if re.match(args.master, cell.group(2)):
                end = int(left.group(3)) + round(sizes[left.group(2)] * scale)
                if end < int(cell.group(3)):
                    return text[:cell.start(3)] + str(end) + text[cell.end(3):]
    sys.exit(f"no cell of {args.master} with a gap to its left")


def trunk_layer(text, args):
    # The trunk net's M6 and M7 segments moved down to M4
    for name, first, last in net_statements(text):
        if name == args.net:
            statement = re.sub(r"((?:ROUTED|NEW) )M[67]( (?:TAPER )?\( -?\d+ -?\d+ \) \()", r"\1M4\2", text[first:last])
            return text[:first] + statement + text[last:]
    sys.exit(f"no net {args.net}")


def core_grown(text, args):
    # One more row far above the others, which doubles the core's height
    rows = list(re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (.*)$", text, re.M))
    top = max(rows, key=lambda m: int(m.group(4)))
    height = int(top.group(4)) - min(int(m.group(4)) for m in rows)
    extra = f"\nROW ROW_grown {top.group(2)} {top.group(3)} {int(top.group(4)) + height} {top.group(5)}"
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    grown = text[:die.start(4)] + str(int(die.group(4)) + height + 1000) + text[die.end(4):]
    shift = len(grown) - len(text)
    return grown[:top.end() + shift] + extra + grown[top.end() + shift:]


def late_register(text, args):
    # Four buffers put between a register's clock pin and its leaf net
    placed = next(m for m in COMPONENT.finditer(text) if m.group(1) == args.register)
    x, y = placed.group(3), placed.group(4)
    buffers = [f"late_buffer_{n}" for n in range(4)]
    start, end = section(text, "COMPONENTS")
    added = "".join(f"\n    - {name} BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;" for name in buffers)
    text = text[:end] + added + text[end:]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 4} ;", text, flags=re.M)
    pin = f"( {args.register} CLK )"
    if text.count(pin) != 1:
        sys.exit(f"no single clock pin {pin}")
    text = text.replace(pin, f"( {buffers[0]} A )")
    chain = [(f"( {buffers[n]} Y )", f"( {buffers[n + 1]} A )" if n < 3 else pin) for n in range(4)]
    nets = "".join(f"\n    - late_clock_{n} {a} {b} + USE CLOCK ;" for n, (a, b) in enumerate(chain))
    start, end = section(text, "NETS")
    text = text[:end] + nets + text[end:]
    return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 4} ;", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one fault planted.")
    parser.add_argument("fault", choices=["no-wires", "reserved-track", "padding", "trunk-layer",
                                          "core-grown", "late-register", "wide-strap"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--master", default=r"AO22x1_", help="padded master, for padding")
    parser.add_argument("--net", default="clk", help="trunk net, for trunk-layer")
    parser.add_argument("--register", default="core_reg_317", help="register, for late-register")
    args = parser.parse_args()
    text = open(args.source).read()
    change = globals()[args.fault.replace("-", "_")]
    faulty = change(text, args)
    if faulty == text:
        sys.exit(f"{args.fault}: nothing changed")
    open(args.target, "w").write(faulty)


if __name__ == "__main__":
    main()
