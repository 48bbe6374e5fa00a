#!/usr/bin/env python3
import argparse
import os

# SIZES
CORE_FLOPS = 320
GATED_FLOPS = range(128, 192)
BUS_BITS = 16
RING_FLOPS = 8
FFT_BITS = 8
RESULT_BITS = 8
CELL = "_ASAP7_75t_L"


def netlist():
    ports = [("input", "clk", 1), ("input", "bus_clk", 1), ("input", "rng_clk", 1),
             ("input", "fft_valid", 1), ("input", "fft_bin", FFT_BITS), ("output", "fft_ready", 1),
             ("output", "res_valid", 1), ("input", "res_ready", 1), ("output", "res_data", RESULT_BITS),
             ("input", "bus_i_valid", 1), ("input", "bus_i_data", BUS_BITS),
             ("output", "bus_o_valid", 1), ("output", "bus_o_data", BUS_BITS),
             ("input", "rng_i_data", 4), ("output", "rng_o_data", 4)]
    lines = [f"module layout_probe ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    wires = []
    cells = []

    def cell(master, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        cells.append(f"  {master}{CELL} {name} ({connections});")

    # CORE
    # Four-input gates (padded) alternate with two-input ones (not padded).
    # The gated flops take no port input, so that no port group holds them.
    core = [f"core_q[{i}]" for i in range(CORE_FLOPS)]
    wires += [f"  wire [{CORE_FLOPS - 1}:0] core_q;", f"  wire [{CORE_FLOPS - 1}:0] core_d;", "  wire core_gated_clk;",
              "  wire core_low;"]
    cell("TIELOx1", "core_tie", L="core_low")
    cell("ICGx1", "core_gate", CLK="clk", ENA="core_q[0]", SE="core_low", GCLK="core_gated_clk")
    for i in range(CORE_FLOPS):
        a, b, c = core[i - 1], core[i - 3], core[i - 7]
        gated = i in GATED_FLOPS
        if gated:
            source = core[i - 11]
        else:
            source = f"fft_bin[{i % FFT_BITS}]" if i % 5 == 0 else ("fft_valid" if i % 7 == 0 else "res_ready")
        d = f"core_d[{i}]"
        if i % 3 == 0:
            cell("AO22x1", f"core_mix_{i}", A1=a, A2=b, B1=c, B2=source, Y=d)
        elif i % 3 == 1:
            cell("OA211x2", f"core_mix_{i}", A1=a, A2=source, B=b, C=c, Y=d)
        else:
            cell("XOR2x2", f"core_mix_{i}", A=a, B=source, Y=d)
        cell("DFFHQNx1", f"core_reg_{i}", CLK="core_gated_clk" if gated else "clk", D=d, QN=core[i])
    cells.append(f"  assign fft_ready = core_q[{CORE_FLOPS - 1}];")
    cells.append(f"  assign res_valid = core_q[{CORE_FLOPS - 2}];")
    for bit in range(RESULT_BITS):
        cells.append(f"  assign res_data[{bit}] = core_q[{CORE_FLOPS - 3 - bit}];")

    # PASS-THROUGH
    for bit in range(BUS_BITS):
        cell("DFFHQNx1", f"bus_reg_{bit}", CLK="bus_clk", D=f"bus_i_data[{bit}]", QN=f"bus_o_data[{bit}]")
    cell("DFFHQNx1", "bus_valid_reg", CLK="bus_clk", D="bus_i_valid", QN="bus_o_valid")

    # RING
    wires += [f"  wire [{RING_FLOPS - 1}:0] ring_q;", f"  wire [{RING_FLOPS - 1}:0] ring_d;"]
    for i in range(RING_FLOPS):
        cell("XOR2x2", f"ring_mix_{i}", A=f"ring_q[{i - 1 if i else RING_FLOPS - 1}]", B=f"rng_i_data[{i % 4}]",
             Y=f"ring_d[{i}]")
        cell("DFFHQNx1", f"ring_reg_{i}", CLK="rng_clk", D=f"ring_d[{i}]", QN=f"ring_q[{i}]")
    for bit in range(4):
        cells.append(f"  assign rng_o_data[{bit}] = ring_q[{RING_FLOPS - 1 - bit}];")

    return "\n".join(lines + wires + cells + ["endmodule", ""])


SDC = """create_clock -name clk -period 892.857 [get_ports clk]
create_clock -name bus_clk -period 1000 [get_ports bus_clk]
create_clock -name rng_clk -period 10000 [get_ports rng_clk]
set_clock_groups -asynchronous -group clk -group bus_clk -group rng_clk
set_input_delay -clock clk 100 [get_ports {fft_valid fft_bin* res_ready}]
set_output_delay -clock clk 100 [get_ports {fft_ready res_valid res_data*}]
set_input_delay -clock bus_clk 100 [get_ports bus_i_*]
set_output_delay -clock bus_clk 100 [get_ports bus_o_*]
set_input_delay -clock rng_clk 100 [get_ports rng_i_*]
set_output_delay -clock rng_clk 100 [get_ports rng_o_*]
set_load 5 [all_outputs]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
"""


def main():
    parser = argparse.ArgumentParser(description="Write the layout probe's netlist and constraints.")
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "layout_probe.v"), "w") as out:
        out.write(netlist())
    with open(os.path.join(args.folder, "layout_probe.sdc"), "w") as out:
        out.write(SDC)


if __name__ == "__main__":
    main()
