#!/usr/bin/env python3
import argparse
import re
import sys

MACRO_WATTS = 3e-3


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


def pin_span(lines, net):
    """First and last line of the PINS entry of a supply net."""
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and re.match(rf"\s*- {re.escape(net)} \+ NET {re.escape(net)} ", line):
            end = number
            while not lines[end].rstrip().endswith(";"):
                end += 1
            return number, end
    sys.exit(f"ir_faults: no pin of {net} in the PINS section")


def table(args):
    """A power table in the sign-off layout: each component of the DEF, with
    brackets unescaped, at a fixed power; macros at 3 mW."""
    out = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"]
    inside = False
    for line in open(args.layout):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                cell = match.group(2)
                watts = MACRO_WATTS if cell.startswith("fakeram") else args.watts
                out.append(f"{name}\t{cell}\t{watts}\t0.0\t0.0\t{watts}\n")
    if len(out) < 2:
        sys.exit(f"ir_faults: no components in {args.layout}")
    write_lines(args.output, out)


def no_pins(args):
    """The supply net keeps its wires but loses its block pin."""
    lines = read_lines(args.layout)
    first, last = pin_span(lines, args.net)
    del lines[first:last + 1]
    for number, line in enumerate(lines):
        match = re.match(r"PINS (\d+) ;", line)
        if match:
            lines[number] = f"PINS {int(match.group(1)) - 1} ;\n"
            break
    write_lines(args.output, lines)


def pins_off(args):
    """The supply net's pin shapes move sideways, off its straps."""
    lines = read_lines(args.layout)
    first, last = pin_span(lines, args.net)
    for number in range(first, last + 1):
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[number])
        if match:
            x = int(match.group(2)) + args.shift
            lines[number] = lines[number].replace(match.group(0), f"+ {match.group(1)} ( {x} {match.group(3)} )")
            break
    else:
        sys.exit(f"ir_faults: the pin of {args.net} has no placement")
    write_lines(args.output, lines)


def main():
    parser = argparse.ArgumentParser(description="Faults for the drop check at the block pins.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("table")
    command.add_argument("layout")
    command.add_argument("output")
    command.add_argument("--watts", type=float, default=3e-7)
    command.set_defaults(run=table)
    command = commands.add_parser("no-pins")
    command.add_argument("layout")
    command.add_argument("output")
    command.add_argument("net")
    command.set_defaults(run=no_pins)
    command = commands.add_parser("pins-off")
    command.add_argument("layout")
    command.add_argument("output")
    command.add_argument("net")
    command.add_argument("shift", type=int, help="database units")
    command.set_defaults(run=pins_off)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
