#!/usr/bin/env python3
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
STEP = 10
LIMIT = 25


def library(scale):
    # Sizes, and the clocked masters: a LEF pin of USE CLOCK is what makes
    # the database call a master sequential.
    sizes, clocked = {}, set()
    for lef in glob.glob(os.path.join(PLATFORM, "lef/asap7sc7p5t_28_*_1x_*.lef")):
        text = open(lef).read()
        for match in re.finditer(r"^SITE (\S+)\s.*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (round(float(match.group(2)) * scale), round(float(match.group(3)) * scale))
        for match in re.finditer(r"^MACRO (\S+)\s(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            sizes[match.group(1)] = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
            if re.search(r"^\s+USE CLOCK ;", match.group(2), re.M) and not match.group(1).startswith("ICG"):
                clocked.add(match.group(1))
    return sizes, clocked


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def bare(text):
    # Every spare cell and every net that ties them taken out
    spare = re.compile(r"^\s+- spare_g\S*_\S* .*?;\s*$\n", re.M | re.S)
    sections = []
    for name in ("COMPONENTS", "NETS"):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = text.index(f"\nEND {name}", start.end()) + 1
        body, count = spare.subn("", text[start.end() + 1:end])
        body = re.sub(r" \( spare_g\S*_\S* \S+ \)", "", body)
        total = int(start.group().split()[1]) - count
        sections.append((start.start(), end, f"{name} {total} ;\n{body}"))
    for first, last, body in sorted(sections, reverse=True):
        text = text[:first] + body + text[last:]
    return text


def main():
    source, log, work = sys.argv[1:]
    text = open(source).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes, clocked = library(scale)
    open(f"{work}/bare.def", "w").write(bare(text))

    # Core from the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    core_low = (min(int(row[1]) for row in rows), min(int(row[2]) for row in rows))
    core_high = (max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows),
                 max(int(row[2]) + sizes[row[0]][1] for row in rows))

    # GROUPS AND REGISTERS
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M).end()
    end = text.index("\nEND COMPONENTS", start)
    boxes, registers, members = {}, {}, {}
    for match in COMPONENT.finditer(text, start, end):
        name, master = match.group(1), match.group(2)
        spare = re.match(r"spare_g.*_", name)
        if not spare and master not in clocked:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        if spare:
            group = re.match(r"spare_(g\d+)_\w+$", name).group(1)
            old = boxes.get(group, (x, y, x + width, y + height))
            boxes[group] = (min(old[0], x), min(old[1], y), max(old[2], x + width), max(old[3], y + height))
            members.setdefault(group, []).append(match)
        else:
            registers[name] = ((x + width / 2) / scale, (y + height / 2) / scale)
    groups = {group: ((box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale) for group, box in boxes.items()}

    # Counts and worst distance must agree with the check's own
    report = open(log).read()
    checked = re.search(r"^spare-reach: (\d+) spare groups, (\d+) registers in", report, re.M)
    worst = re.search(r"^worst register \S+ at .* um: (\S+) um from group", report, re.M)
    measured = max(min(distance(point, spot) for spot in groups.values()) for point in registers.values())
    if not checked or not worst or (int(checked.group(1)), int(checked.group(2))) != (len(groups), len(registers)) \
            or abs(float(worst.group(1)) - measured) > 0.001:
        sys.exit(f"{len(groups)} groups, {len(registers)} registers and worst {measured:.3f} um here"
                 f" differ from the check's log {log}")

    # CHOICE
    # For each register its nearest group moved straight away from it; the
    # pair that leaves the register farthest beyond the limit wins.
    best = None
    for register, point in sorted(registers.items()):
        (near, group), (second, other) = sorted((distance(point, spot), group) for group, spot in groups.items())[:2]
        spot = groups[group]
        axis = 0 if abs(spot[0] - point[0]) >= abs(spot[1] - point[1]) else 1
        sign = 1 if spot[axis] >= point[axis] else -1
        box = list(boxes[group])
        box[axis] += sign * STEP * scale
        box[axis + 2] += sign * STEP * scale
        if box[0] < core_low[0] or box[1] < core_low[1] or box[2] > core_high[0] or box[3] > core_high[1]:
            continue
        after = min(near + STEP, second)
        if after > LIMIT and (best is None or after > best[0]):
            best = (after, register, group, axis, sign, near, other, second)
    if best is None:
        print(f"no register is left beyond {LIMIT} um when its nearest group moves {STEP} um away inside the core")
        sys.exit(3)
    after, register, group, axis, sign, near, other, second = best

    pieces, last = [], start
    for match in members[group]:
        low = [int(match.group(3)), int(match.group(4))]
        low[axis] += sign * STEP * scale
        pieces += [text[last:match.start(3)], f"{low[0]} {low[1]}"]
        last = match.end(4)
    open(f"{work}/moved.def", "w").write("".join([text[:start]] + pieces + [text[last:]]))
    print(f"group {group} moved {'+' if sign > 0 else '-'}{STEP} um in {'xy'[axis]} away from {register}:"
          f" {near:.3f} um before, {near + STEP:.3f} um after, next group {other} at {second:.3f} um,"
          f" margin {after - LIMIT:.3f} um")


if __name__ == "__main__":
    main()
