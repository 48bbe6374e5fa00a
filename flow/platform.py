#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
RESERVED_INDEX = 3

# From the kit's extraction rules, in the platform's unit (kilohm per micron).
TOP_LAYER_RESISTANCE = (("M8", 8.4e-3), ("M9", 8.9e-3))

OWN_FILES = ("openRoad/make_tracks.tcl", "setRC.tcl")


def link_tree(source, target, own):
    """Link every entry of source into target, except the relative paths in own."""
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if name in own:
            continue
        path = os.path.join(source, name)
        link = os.path.join(target, name)
        inner = [o[len(name) + 1:] for o in own if o.startswith(name + "/")]
        if inner:
            link_tree(path, link, inner)
        else:
            os.symlink(path, link)


def split_tracks(line):
    """Replace a make_tracks line of a reserved layer by the tracks that stay free."""
    words = line.split()
    layer = words[1]
    values = dict(zip(words[2::2], words[3::2]))
    axis = "y" if layer == "M6" else "x"
    pitch = float(values[f"-{axis}_pitch"])
    offset = float(values[f"-{axis}_offset"])
    lines = []
    for index in range(RESERVED_EVERY):
        if index == RESERVED_INDEX:
            continue
        free = dict(values)
        free[f"-{axis}_offset"] = f"{offset + index * pitch:.3f}"
        free[f"-{axis}_pitch"] = f"{RESERVED_EVERY * pitch:.3f}"
        lines.append(" ".join(["make_tracks", layer] + [f"{k} {v}" for k, v in free.items()]))
    return lines


def write_tracks(source, target):
    out = []
    split = 0
    for line in open(source):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in RESERVED_LAYERS:
            out.append(f"# {words[1]}: track {RESERVED_INDEX} of every {RESERVED_EVERY} is reserved\n")
            out.extend(free + "\n" for free in split_tracks(line))
            split += 1
        else:
            out.append(line)
    if split != len(RESERVED_LAYERS):
        sys.exit(f"platform: expected one make_tracks line for each of {RESERVED_LAYERS} in {source}")
    with open(target, "w") as handle:
        handle.writelines(out)


def write_rc(source, target):
    text = open(source).read()
    for layer, _ in TOP_LAYER_RESISTANCE:
        if re.search(rf"-layer {layer}\b", text):
            sys.exit(f"platform: {source} already sets {layer}")
    with open(target, "w") as handle:
        handle.write(text.rstrip("\n") + "\n\n# top supply layers\n")
        for layer, resistance in TOP_LAYER_RESISTANCE:
            handle.write(f"set_layer_rc -layer {layer} -resistance {resistance}\n")


def main():
    parser = argparse.ArgumentParser(description="Make the run-time copy of the ASAP7 platform.")
    parser.add_argument("source", help="the kit's platform folder")
    parser.add_argument("target", help="the copy, outside the repository")
    args = parser.parse_args()

    if os.path.isdir(args.target):
        shutil.rmtree(args.target)
    link_tree(args.source, args.target, OWN_FILES)
    for name, write in zip(OWN_FILES, (write_tracks, write_rc)):
        write(os.path.join(args.source, name), os.path.join(args.target, name))


if __name__ == "__main__":
    main()
