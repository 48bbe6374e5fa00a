#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

FLAVOURS = ("L", "R", "SL", "SRAM")
SETTING = re.compile(r"^\s*(?:export\s+)?DONT_USE_CELLS\s*(\+=|:=|\?=|=)\s*(.*)$")
MASTER = re.compile(r"^(.*)_ASAP7_75t_(\w+)$")


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the {what}: {error}")


def platform_patterns(path):
    text = read_text(path, "platform config").replace("\\\n", " ")
    patterns = None
    for line in text.split("\n"):
        match = SETTING.match(line)
        if not match:
            continue
        operator, value = match.groups()
        value = value.split("#")[0].split()
        if any("$" in word for word in value):
            raise Unreadable(f"{path}: DONT_USE_CELLS holds a make reference: '{line.strip()}'")
        if operator == "+=":
            patterns = (patterns or []) + value
        elif operator != "?=" or patterns is None:
            patterns = value
    if not patterns:
        raise Unreadable(f"{path} sets no DONT_USE_CELLS")
    return patterns


def kit_masters(folder):
    lefs = sorted(Path(folder).glob("*.lef"))
    if not lefs:
        raise Unreadable(f"no LEF files in {folder}")
    masters = set()
    for lef in lefs:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", read_text(lef, "LEF"), re.M))
    if not masters:
        raise Unreadable(f"no MACRO in the LEF files of {folder}")
    return masters


def barred(masters, patterns):
    return {master for master in masters if any(fnmatchcase(master, pattern) for pattern in patterns)}


# HB2xp67_ASAP7_75t_L and its flavours print as HB2xp67 (L, R, SL, SRAM).
def grouped(masters):
    flavours = defaultdict(list)
    for master in sorted(masters):
        match = MASTER.match(master)
        base, flavour = match.groups() if match else (master, None)
        if flavour:
            flavours[base].append(flavour)
        else:
            flavours.setdefault(base, [])
    return ", ".join(f"{base} ({', '.join(found)})" if found else base for base, found in flavours.items())


def main():
    parser = argparse.ArgumentParser(description="The variant's don't-use list against the platform's.")
    parser.add_argument("list", nargs="?", default="fast_b/dont_use.txt")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--platform", default="asap7")
    parser.add_argument("--freed", nargs="+", default=["HB2xp67", "HB3xp67", "HB4xp67"])
    args = parser.parse_args()

    platform = Path(args.flow_home) / "platforms" / args.platform
    try:
        platform_list = platform_patterns(platform / "config.mk")
        own_list = read_text(args.list, "list").split()
        masters = kit_masters(platform / "lef")
    except Unreadable as error:
        print(f"FAIL dont-use-check: {error}")
        return 2

    # FREED MASTERS
    freed = {f"{base}_ASAP7_75t_{flavour}" for base in args.freed for flavour in FLAVOURS}
    absent = freed - masters
    if absent:
        print(f"FAIL dont-use-check: the kit has no {grouped(absent)}")
        return 2

    # SETS
    platform_set = barred(masters, platform_list)
    own_set = barred(masters, own_list)
    expected = platform_set - freed
    problems = []
    if freed - platform_set:
        problems.append(f"the platform list does not bar {grouped(freed - platform_set)}, so nothing is freed there")
    if own_set - expected:
        problems.append(f"{args.list} bars {grouped(own_set - expected)}, "
                        f"which {'is' if len(own_set - expected) == 1 else 'are'} to be free")
    if expected - own_set:
        problems.append(f"{args.list} frees {grouped(expected - own_set)}, which the platform bars")

    if problems:
        for problem in problems:
            print(f"FAIL dont-use-check: {problem}")
        return 1
    print(f"PASS dont-use-check: {args.list} bars {len(own_set)} of {len(masters)} masters, "
          f"the platform's {len(platform_set)} less {len(freed)} freed: {grouped(freed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
