#!/usr/bin/env python3
import argparse
import re
import sys


def obstruction_layers(text):
    """Split the OBS section of a LEF macro into (layer, lines) blocks."""
    start = text.index("\n  OBS\n") + len("\n  OBS\n")
    end = text.index("\n  END\n", start)
    blocks = []
    for line in text[start:end].splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            blocks.append((match.group(1), []))
        elif blocks:
            blocks[-1][1].append(line)
    return start, end, blocks


def main():
    parser = argparse.ArgumentParser(
        description="Take the blocked abstract and give the named layers the exact shapes of the other.")
    parser.add_argument("blocked")
    parser.add_argument("exact")
    parser.add_argument("output")
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    blocked = open(args.blocked).read()
    exact = open(args.exact).read()
    start, end, blocks = obstruction_layers(blocked)
    shapes = {layer: [] for layer in args.layers}
    for layer, lines in obstruction_layers(exact)[2]:
        if layer in shapes:
            shapes[layer].extend(lines)
    for layer in args.layers:
        if not shapes[layer]:
            sys.exit(f"abstract: {args.exact} has no {layer} obstructions")

    out = []
    for layer, lines in blocks:
        out.append(f"    LAYER {layer} ;")
        out.extend(shapes.get(layer, lines))
    with open(args.output, "w") as handle:
        handle.write(blocked[:start] + "\n".join(out) + blocked[end:])
    counts = ", ".join(f"{layer} {len(shapes[layer])}" for layer in args.layers)
    print(f"abstract: exact obstructions on {counts} shapes, other layers blocked")


if __name__ == "__main__":
    main()
