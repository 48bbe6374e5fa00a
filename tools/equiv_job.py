import argparse
import re
import shutil
from pathlib import Path

# Findings that leave a value of the reference open, so an x there may take any value.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def drop_ports(text, top, ports):
    """The netlist without the named output ports, which stay as inner wires."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, text)
        if count != 1:
            raise SystemExit(f"equiv_job: no output {port} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--golden", help="a netlist of the same database in place of the reference")
    args = parser.parse_args()

    # The reference is already in FOLDER/in. eqcheck refuses inputs in its own
    # folder and paths through links, so the job sits one level above them.
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    netlist = Path(args.netlist).read_text()
    if args.drop_port:
        netlist = drop_ports(netlist, args.top, args.drop_port)
    (inputs / "netlist.v").write_text(netlist)
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(Path(args.stages).resolve(), inputs / "stages")

    constants = ", ".join(f"{name}: {value}" for name, value in (one.split("=") for one in args.constant))
    libraries = f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}"

    if args.golden:
        # Two netlists of one database keep every register name, so they are
        # compared register by register, and a difference is decided at once.
        golden = Path(args.golden).read_text()
        if args.drop_port:
            golden = drop_ports(golden, args.top, args.drop_port)
        (inputs / "golden.v").write_text(golden)
        job = [
            "input_paths:",
            "  - 'in/golden.v'",
            "  - 'in/netlist.v'",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            libraries,
            "registers: paired",
            "golden_x: free",
        ]
    else:
        found = (inputs / "ref.found").read_text().split("\n")
        kinds = {line.split()[0] for line in found if line.strip()}
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/netlist.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            libraries,
            "mode: replace",
            f"golden_x: {'dont_care' if kinds & OPEN_VALUES else 'free'}",
            "coarse_cells: true",
        ]
    job += [
        f"clock: {quoted(args.clock)}",
        # Several clocks need the rule off, so glitches and crossings are left to the crossing checks
        "control_rule: off",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if args.stages:
        job.append("hints: ['in/stages']")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
