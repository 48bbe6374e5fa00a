#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def masters(netlist):
    found = set()
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Cell models for a gate-level simulation of a netlist.")
    parser.add_argument("liberty_models", help="Verilog that Yosys wrote from the Liberty files")
    parser.add_argument("clock_gate", help="model of one clock gate cell, renamed for the others")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--output-delay", default="0.01", help="ns on each flop output")
    parser.add_argument("--own", nargs="*", default=[], help="modules that other files model")
    args = parser.parse_args()

    text = open(args.liberty_models).read()
    modules = {m.group(1): m.group(0) for m in re.finditer(r"module (\S+)\(.*?endmodule\n", text, re.S)}

    # Yosys models each flop as a register and a plain assignment of its
    # output. The delay there lets every clock edge, gated ones too, land
    # before any flop output moves, which zero-delay gates would not ensure.
    for name, body in modules.items():
        if "always @(posedge" in body:
            outputs = re.findall(r"^\s*output (\w+);", body, re.M)
            for port in outputs:
                body = re.sub(rf"^(\s*)assign {port} = ", rf"\1assign #{args.output_delay} {port} = ", body, flags=re.M)
            modules[name] = body

    gate = open(args.clock_gate).read()
    gate_name = re.search(r"module\s+(\w+)", gate).group(1)

    missing = []
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(masters(args.netlist)):
            if name in args.own:
                continue
            if name in modules:
                out.write(modules[name] + "\n")
            elif name.startswith("ICG"):
                out.write(re.sub(rf"\b{gate_name}\b", name, gate.replace("`timescale 1ns/1ps", "")) + "\n")
            elif PHYSICAL.match(name):
                out.write(f"module {name};\nendmodule\n\n")
            else:
                missing.append(name)
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")


if __name__ == "__main__":
    main()
