#!/usr/bin/env python3
import argparse
import re


def shift(text, picoseconds):
    """Move every delay, check and clock tree table of the cell by a fixed time."""
    out = []
    table = False
    for line in text.split("\n"):
        stripped = line.strip()
        if re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", stripped):
            table = True
        elif table and (stripped.startswith("values(") or stripped.startswith('"')):
            line = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + picoseconds:g}", line)
        else:
            table = False
        out.append(line)
    return "\n".join(out)


def drop_arcs(text, pin):
    """Remove the timing groups of one pin."""
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    block = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S)
    return text[:start] + block + text[end:]


def move_pin(text, pin, microns):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lambda rect: "RECT  {:g} {} {:g} {} ;".format(
        float(rect.group(1)) + microns, rect.group(2), float(rect.group(3)) + microns, rect.group(4)),
        text[start:end])
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a copy of a timing model or abstract.")
    parser.add_argument("fault", choices=["shift", "drop-arcs", "garble", "move-pin", "block-track", "resize"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="fft_valid")
    parser.add_argument("--ps", type=float, default=25.0)
    args = parser.parse_args()

    text = open(args.source).read()
    if args.fault == "shift":
        text = shift(text, args.ps)
    elif args.fault == "drop-arcs":
        text = drop_arcs(text, args.pin)
    elif args.fault == "garble":
        text = text.replace("  cell (", "  timing group without a close\n  cell (", 1)
    elif args.fault == "move-pin":
        text = move_pin(text, args.pin, 0.048)
    elif args.fault == "block-track":
        # On the first reserved M6 track, which lies at y = 0.208 um in the kit's grid
        text = text.replace("    LAYER M6 ;\n", "    LAYER M6 ;\n     RECT  10 0.2 20 0.216 ;\n", 1)
    elif args.fault == "resize":
        text = re.sub(r"SIZE (\S+) BY", lambda size: f"SIZE {float(size.group(1)) + 0.054:g} BY", text, count=1)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
