#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
PORT = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$", re.S)
TOKEN = re.compile(r"\s+|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|([.(){},])|(.)",
                   re.S)

SCAN_FLOP = re.compile(r"^SDFH")
TIE_LOW = re.compile(r"^TIELO")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
LATCH = re.compile(r"^(DHL|DLL)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
LEFT_OUT = "tied spare flops, on no chain while unused"


class Unreadable(Exception):
    pass


def connections(body):
    pins = {}
    tokens = []
    for match in TOKEN.finditer(body):
        escaped, plain, constant, mark, other = match.groups()
        if other is not None:
            raise Unreadable(f"unexpected '{other}'")
        if escaped is not None:
            tokens.append(("net", escaped))
        elif plain is not None:
            tokens.append(("net", plain))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif mark is not None:
            tokens.append(("mark", mark))

    position = 0

    def take(kind, value=None):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind or value not in (None, tokens[position][1]):
            raise Unreadable("connection list not understood")
        position += 1
        return tokens[position - 1][1]

    def peek(value):
        return position < len(tokens) and tokens[position] == ("mark", value)

    while position < len(tokens):
        take("mark", ".")
        pin = take("net")
        take("mark", "(")
        nets = []
        if peek("{"):
            take("mark", "{")
            while not peek("}"):
                if position < len(tokens) and tokens[position][0] == "constant":
                    position += 1
                    nets.append(None)
                else:
                    nets.append(take("net"))
                if not peek("}"):
                    take("mark", ",")
            take("mark", "}")
        elif position < len(tokens) and tokens[position][0] == "constant":
            position += 1
        elif not peek(")"):
            nets.append(take("net"))
        take("mark", ")")
        pins[pin] = nets
        if position < len(tokens):
            take("mark", ",")
    return pins


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read the netlist: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        modules = 0

        # A statement ends at a semicolon, except that endmodule has none.
        for statement in text.replace("endmodule", ";endmodule;").split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("module"):
                modules += 1
                continue
            if statement.startswith("wire"):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, names = port.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if high is None:
                        bits = [name]
                    else:
                        step = 1 if int(low) >= int(high) else -1
                        bits = [f"{name}[{b}]" for b in range(int(high), int(low) + step, step)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                target, source = (name.lstrip("\\") for name in assign.groups())
                self.alias[target] = source
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Unreadable(f"cannot read '{statement[:80]}'")
            master, name, body = instance.groups()
            name = name.lstrip("\\")
            try:
                pins = connections(body)
            except Unreadable as error:
                raise Unreadable(f"cannot read the pins of {name}: {error}")
            if name in self.masters:
                raise Unreadable(f"instance {name} stands twice")
            self.masters[name] = master
            self.pins[name] = {pin: nets[0] if len(nets) == 1 else None for pin, nets in pins.items()}
            for pin, nets in pins.items():
                for net in nets:
                    if net is not None:
                        (self.drivers if pin in OUTPUTS else self.loads)[net].append((name, pin))

        if modules != 1:
            raise Unreadable(f"{modules} modules, not one flat module")

        # An assignment joins two nets into one, named after its source.
        for target in list(self.alias):
            source = self.resolve(target)
            self.loads[source] += self.loads.pop(target, [])
            self.drivers[source] += self.drivers.pop(target, [])
        self.outputs = {self.resolve(name): name for name in self.outputs}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.resolve(net)

    def driver(self, net):
        if net in self.inputs:
            return "port", net
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None


def following(netlist, net, scan_out):
    found = []
    queue = [net]
    seen = {net}
    while queue:
        net = queue.pop()
        if netlist.outputs.get(net, "").startswith(f"{scan_out}["):
            found.append(("port", netlist.outputs[net]))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, pin))
                continue
            if BUFFER.match(master) and pin == "A":
                after = netlist.net(instance, "Y")
            elif LATCH.match(master) and pin == "D":
                after = netlist.net(instance, "Q")
            else:
                continue
            if after is not None and after not in seen:
                seen.add(after)
                queue.append(after)
    return sorted(found)


def clock_root(netlist, net, cache):
    path = []
    root = None
    while net is not None and len(path) < 100:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = netlist.driver(net)
        if driver is None:
            break
        instance, pin = driver
        if instance == "port":
            root = pin
            break
        master = netlist.masters[instance]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            net = netlist.net(instance, "CLK")
        elif BUFFER.match(master) and pin == "Y":
            net = netlist.net(instance, "A")
        else:
            break
    for step in path:
        cache[step] = root
    return root


def tied_spare(netlist, instance):
    if not instance.startswith("spare_"):
        return False
    nets = {netlist.net(instance, pin) for pin in ("D", "CLK", "SE", "SI")}
    if len(nets) != 1 or None in nets:
        return False
    driver = netlist.driver(nets.pop())
    return driver is not None and driver[0] != "port" and TIE_LOW.match(netlist.masters[driver[0]]) is not None


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def named(flops, limit=10):
    names = ", ".join(database_name(flop) for flop in flops[:limit])
    return names + (f" and {len(flops) - limit} more" if len(flops) > limit else "")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist, in the stitch step's report format.")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", default=["clk", "bus_clk", "rng_clk"])
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except Unreadable as error:
        print(f"FAIL chain-report: {args.netlist}: {error}")
        return 2

    count = sum(1 for port in netlist.inputs if re.fullmatch(rf"{re.escape(args.scan_in)}\[\d+\]", port))
    if count == 0 or any(f"{args.scan_out}[{index}]" not in netlist.outputs.values() for index in range(count)):
        print(f"FAIL chain-report: {args.netlist} has no ports {args.scan_in}[0:{count - 1}] "
              f"and {args.scan_out}[0:{count - 1}]")
        return 2

    problems = []
    owner = {}
    chains = []
    cache = {}

    # CHAINS
    for index in range(count):
        flops = []
        net = f"{args.scan_in}[{index}]"
        while True:
            ahead = following(netlist, net, args.scan_out)
            last = f"after {database_name(flops[-1])}" if flops else f"at {args.scan_in}[{index}]"
            if len(ahead) != 1:
                if not ahead:
                    problems.append(f"chain {index} does not reach {args.scan_out}[{index}], it stops {last}")
                else:
                    branches = ", ".join(pin if instance == "port" else database_name(instance)
                                         for instance, pin in ahead)
                    problems.append(f"chain {index} forks {last} to {branches}")
                break
            instance, pin = ahead[0]
            if instance == "port":
                if pin != f"{args.scan_out}[{index}]":
                    problems.append(f"chain {index} ends on {pin}, not {args.scan_out}[{index}]")
                elif not flops:
                    problems.append(f"chain {index} holds no flops")
                break
            if instance in owner:
                if owner[instance] == index:
                    problems.append(f"chain {index} loops back to {database_name(instance)} {last}")
                else:
                    problems.append(f"{database_name(instance)} is on chains {owner[instance]} and {index}")
                break
            owner[instance] = index
            flops.append(instance)
            net = netlist.net(instance, "QN")
            if net is None:
                problems.append(f"chain {index} ends at {database_name(instance)}, whose QN is open")
                break

        roots = defaultdict(list)
        for flop in flops:
            roots[clock_root(netlist, netlist.net(flop, "CLK"), cache)].append(flop)
        unknown = [flop for root, group in roots.items() if root not in args.clocks for flop in group]
        if unknown:
            problems.append(f"chain {index}: {len(unknown)} flops clocked from no port of {' '.join(args.clocks)}: "
                            f"{named(unknown)}")
        elif len(roots) > 1:
            problems.append(f"chain {index} mixes the clocks {' '.join(sorted(roots))}")
        chains.append((index, next(iter(roots)) if len(roots) == 1 else "none", flops))

    # FLOPS ON NO CHAIN
    spares = []
    strays = []
    for instance, master in netlist.masters.items():
        if SCAN_FLOP.match(master) and instance not in owner:
            (spares if tied_spare(netlist, instance) else strays).append(instance)
    if strays:
        flops = "scan flop" if len(strays) == 1 else "scan flops"
        problems.append(f"{len(strays)} {flops} on no chain: {named(strays)}")

    # REPORT
    # A report is written only for whole chains, because the shift simulation
    # takes its chain lengths from it.
    if problems:
        for problem in problems:
            print(f"FAIL chain-report: {problem}")
        return 1

    lines = []
    for index, domain, flops in chains:
        lines.append(f"chain {index} {domain} {len(flops)} flops, "
                     f"{database_name(flops[0])} to {database_name(flops[-1])}")
        lines += [f"  {database_name(flop)}" for flop in flops]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for spare in sorted(spares):
        print(f"left out {database_name(spare)}: {LEFT_OUT}")
    print(f"PASS chain-report: {count} chains, {len(owner)} flops, {len(spares)} tied spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
