#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chain_report import SCAN_FLOP, Netlist, Unreadable, clock_root, database_name, following, named, tied_spare

FIRST_STAGE = r"(^|[./])meta(_reg)?($|[$\[])"
REFERENCE_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) flops\b")


def read_reference(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the reference: {error}")

    # A chain report lists its flops under each chain line, two spaces in.
    lengths = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#") or re.fullmatch(r"  \S+", line):
            continue
        match = REFERENCE_LINE.match(line)
        if not match:
            raise Unreadable(f"{path} line {number} is not a chain line: '{line[:80]}'")
        index = int(match.group(1))
        if index in lengths:
            raise Unreadable(f"{path} gives chain {index} twice")
        lengths[index] = int(match.group(3))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise Unreadable(f"{path} does not number its chains from 0 without a gap")
    return lengths


def read_domains(words):
    if len(words) % 2:
        raise Unreadable(f"domains '{' '.join(words)}' are not clock and count pairs")
    domains = []
    for clock, count in zip(words[::2], words[1::2]):
        if not count.isdigit() or int(count) == 0:
            raise Unreadable(f"domain {clock} has the count '{count}'")
        domains += [clock] * int(count)
    return domains


def walk(netlist, index, scan_in, scan_out, owner):
    flops = []
    net = f"{scan_in}[{index}]"
    while True:
        ahead = following(netlist, net, scan_out)
        last = f"after {database_name(flops[-1])}" if flops else f"at {scan_in}[{index}]"
        if not ahead:
            return flops, f"chain {index} does not reach {scan_out}[{index}], it stops {last}"
        if len(ahead) > 1:
            branches = ", ".join(pin if instance == "port" else database_name(instance) for instance, pin in ahead)
            return flops, f"chain {index} forks {last} to {branches}"
        instance, pin = ahead[0]
        if instance == "port":
            if pin != f"{scan_out}[{index}]":
                return flops, f"chain {index} ends on {pin}, not {scan_out}[{index}]"
            if not flops:
                return flops, f"chain {index} holds no flops"
            return flops, None
        if instance in owner:
            if owner[instance] == index:
                return flops, f"chain {index} loops back to {database_name(instance)} {last}"
            return flops, f"{database_name(instance)} is on chains {owner[instance]} and {index}"
        owner[instance] = index
        flops.append(instance)
        net = netlist.net(instance, "QN")
        if net is None:
            return flops, f"chain {index} ends at {database_name(instance)}, whose QN is open"


def spans(indices):
    groups = []
    for index in sorted(indices):
        if groups and index == groups[-1][1] + 1:
            groups[-1][1] = index
        else:
            groups.append([index, index])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in groups)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist against the release rules.")
    parser.add_argument("netlist")
    parser.add_argument("reference", help="chain report or chain length table")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--domains", nargs="+", default=["clk", "14", "bus_clk", "1", "rng_clk", "1"])
    parser.add_argument("--first-stage", default=FIRST_STAGE)
    args = parser.parse_args()

    try:
        domains = read_domains(args.domains)
        first_stage = re.compile(args.first_stage)
        reference = read_reference(args.reference)
        netlist = Netlist(args.netlist)
    except (Unreadable, re.error) as error:
        print(f"FAIL chain-check: {error}")
        return 2

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL chain-check: {message}")

    # CHAIN COUNT AND PORTS
    count = len(domains)
    ports = {}
    for base, names in ((args.scan_in, netlist.inputs), (args.scan_out, netlist.outputs.values())):
        ports[base] = {int(match.group(1)) for name in names
                       if (match := re.fullmatch(rf"{re.escape(base)}\[(\d+)\]", name))}
        if ports[base] != set(range(count)):
            fail(f"ports {base}[{spans(ports[base]) or 'none'}] found, {base}[0-{count - 1}] expected for {count} chains")

    owner = {}
    chains = {}
    for index in sorted(ports[args.scan_in] & ports[args.scan_out] & set(range(count))):
        flops, problem = walk(netlist, index, args.scan_in, args.scan_out, owner)
        if problem:
            fail(problem)
        else:
            chains[index] = flops
    unchecked = sorted(set(range(count)) - set(chains))

    spares = []
    strays = []
    for instance, master in netlist.masters.items():
        if SCAN_FLOP.match(master) and instance not in owner:
            (spares if tied_spare(netlist, instance) else strays).append(instance)
    if strays:
        fail(f"{len(strays)} scan flops on no chain: {named(sorted(strays))}")
    if not failures:
        print(f"PASS chain-check: {count} chains from {args.scan_in}[i] to {args.scan_out}[i], "
              f"{len(owner)} flops, {len(spares)} tied spare flops on none")

    # LENGTHS
    before = len(failures)
    if len(reference) != count:
        fail(f"the reference holds {len(reference)} chains, not {count}")
    for index, flops in sorted(chains.items()):
        if index in reference and len(flops) != reference[index]:
            fail(f"chain {index} holds {len(flops)} flops, the reference {reference[index]}")
    if unchecked:
        fail(f"lengths not checked on the chains {spans(unchecked)}, which are not whole")
    if len(failures) == before:
        lengths = Counter(len(flops) for flops in chains.values())
        print(f"PASS chain-check: {count} chain lengths as in {args.reference}, "
              + ", ".join(f"{times} x {length}" for length, times in sorted(lengths.items(), reverse=True)))

    # CLOCK DOMAINS
    before = len(failures)
    cache = {}
    for index, flops in sorted(chains.items()):
        roots = defaultdict(list)
        for flop in flops:
            roots[clock_root(netlist, netlist.net(flop, "CLK"), cache)].append(flop)
        unknown = [flop for root, group in roots.items() if root not in set(domains) for flop in group]
        if unknown:
            fail(f"chain {index}: {len(unknown)} flops clocked from no port of {' '.join(sorted(set(domains)))}: "
                 f"{named(unknown)}")
        elif len(roots) > 1:
            (clock, most), *others = sorted(roots.items(), key=lambda item: -len(item[1]))
            fail(f"chain {index} mixes {clock} ({len(most)} flops) with "
                 + ", ".join(f"{root} ({len(group)}: {named(group)})" for root, group in others))
        elif next(iter(roots)) != domains[index]:
            fail(f"chain {index} is clocked from {next(iter(roots))}, not {domains[index]}")
    if unchecked:
        fail(f"clock domains not checked on the chains {spans(unchecked)}, which are not whole")
    if len(failures) == before:
        clocks = defaultdict(list)
        for index, clock in enumerate(domains):
            clocks[clock].append(index)
        print("PASS chain-check: every chain on one clock, "
              + ", ".join(f"chain{'s' if len(indices) > 1 else ''} {spans(indices)} on {clock}"
                           for clock, indices in clocks.items()))

    # CHAIN ENDS
    # The stitch step matches the database name, with its brackets escaped,
    # so both spellings are tried here.
    before = len(failures)

    def first_stage_flop(name):
        return bool(first_stage.search(name) or first_stage.search(database_name(name)))

    for index, flops in sorted(chains.items()):
        if first_stage_flop(flops[-1]):
            fail(f"chain {index} ends on the first synchronizer stage {database_name(flops[-1])}")
    inside = sum(first_stage_flop(flop) for flops in chains.values() for flop in flops[:-1])
    if unchecked:
        fail(f"chain ends not checked on the chains {spans(unchecked)}, which are not whole")
    if len(failures) == before:
        print(f"PASS chain-check: none of the {len(chains)} chains ends on a first synchronizer stage, "
              f"{inside} such stages lie inside chains")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
