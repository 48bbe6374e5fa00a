#!/usr/bin/env python3
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    return start.end(), text.index(f"\nEND {name}", start.end())


def attach(text, net, pin):
    # The pin joins the net's pin list, right after the net's name
    match = re.compile(rf"^(\s+- {re.escape(net)}) \(", re.M).search(text, *section(text, "NETS"))
    return text[:match.end(1)] + f" {pin}" + text[match.end(1):]


def main():
    source, plan, work = sys.argv[1:]
    text = open(source).read()
    lines = [line for line in open(plan).read().splitlines() if line.strip()]
    planned = {line.split()[0] for line in lines}
    planned_groups = {re.match(r"spare_(g\d+)_", name).group(1) for name in planned}

    # CHOICE
    # The first group that the plan leaves whole, with its first inverter and
    # NAND on the tie net, and the first net of the design that no spare is on
    start, end = section(text, "NETS")
    nets = re.findall(r"^\s+- (\S+) (\([^;]*?);", text[start:end], re.M | re.S)
    ties = {name: body for name, body in nets if re.fullmatch(r"spare_g\d+_low", name)}
    group = None
    for name in sorted(ties):
        candidate = re.match(r"spare_(g\d+)_low", name).group(1)
        if candidate in planned_groups:
            continue
        if f"( spare_{candidate}_inv0 A )" in ties[name] and f"( spare_{candidate}_nand0 A )" in ties[name]:
            group = candidate
            break
    target = next((name for name, body in nets if "spare_" not in name and "spare_" not in body
                   and not name.startswith("eco_")), None)
    if group is None or target is None or not lines:
        sys.exit("no whole group with inv0 and nand0 on its tie net, no net free of spares, or an empty plan")
    inverter, nand = f"spare_{group}_inv0", f"spare_{group}_nand0"

    # FAULTY COPIES
    open(f"{work}/output_connected.def", "w").write(attach(text, target, f"( {inverter} Y )"))
    tie_pin = f" ( {nand} A )"
    first = text.index(tie_pin, start)
    moved = text[:first] + text[first + len(tie_pin):]
    open(f"{work}/input_moved.def", "w").write(attach(moved, target, tie_pin.strip()))
    open(f"{work}/plan_short.txt", "w").write("\n".join(lines[1:]) + "\n")
    open(f"{work}/plan_extra.txt", "w").write(
        "\n".join(lines + [f"{inverter} INVx1_ASAP7_75t_L {target} 0.0"]) + "\n")
    print(f"output of {inverter} on {target}; input A of {nand} moved from spare_{group}_low to {target};"
          f" {lines[0].split()[0]} left out of the plan; free {inverter} added to it")


if __name__ == "__main__":
    main()
