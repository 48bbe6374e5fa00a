#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

BANNER = re.compile(r"OpenSTA \S+ |License GPLv3|This is free software|under certain conditions|"
                    r"This program comes with ABSOLUTELY NO WARRANTY|$")
# What openroad says on reading the LEFs; its warnings take the plain form.
LAYOUT_INFO = re.compile(r"\[INFO ODB-0227\] LEF file: \S+, created \d+ (layers, \d+ vias|library cells)$|"
                         r"\[INFO ODB-0394\] Duplicate site \S+ in \S+ already seen in \S+$")
TOOL_WARNING = re.compile(r"\[WARNING STA-(\d+)\] ")
# The kit's Liberty files give 1212 on every read, and the SRAMs' single view
# gives 1140 at the second corner. Neither names an SDC line.
LIBRARY_WARNING = re.compile(r"Warning 1212: \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$|"
                             r"Warning 1140: \S+/(?P<name>fakeram_\w+)\.lib line 1, library (?P=name) already exists\.$")
SLACK = re.compile(r"slack (\S+) (\S+) (setup|hold) (\S+)$")
WORST = re.compile(r"worst (\S+) (\S+) (\S+)$")

# The corners share one session, so that the constraints pick the reference
# pins as the hand-off SDC's generator did. Each port's slack is read from the
# paths at its own vertex, by corner.
# The hand-off SDC is read in plain STA, as a chip's timer would read it. The
# constraints it was made from are timed where sign-off times them, in openroad
# with the kit's LEFs: the clock arrival helper that they source leaves the SRAM
# macros out of the mean only where it finds the macros' LEF masters, and in
# plain STA it counts their clock pins as registers.
SESSION = """\
define_corners {corners}
foreach {{corner libs}} {{{libs}}} {{
  foreach lib $libs {{
    read_liberty -corner $corner $lib
  }}
}}
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
read_verilog {netlist}
link_design {top}
foreach {{corner spef}} {{{spefs}}} {{
  read_spef -corner $corner $spef
}}
set ::clock_tree_built 1
puts "handoff_check: sdc"
read_sdc {sdc}
puts "handoff_check: slack"
foreach port [get_ports *] {{
  puts "worst [get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  set worst {{}}
  foreach vertex [[sta::get_port_pin $port] vertices] {{
    foreach edge {{rise fall}} {{
      foreach side {{min max}} {{
        set paths [$vertex path_iterator $edge $side]
        while {{[$paths has_next]}} {{
          set path [$paths next]
          set tag [$path tag]
          set key [list [lindex $tag 1] [expr {{$side eq "max" ? "setup" : "hold"}}]]
          set slack [$path slack]
          if {{![dict exists $worst $key] || $slack < [dict get $worst $key]}} {{
            dict set worst $key $slack
          }}
        }}
        $paths finish
      }}
    }}
  }}
  dict for {{key slack}} $worst {{
    puts "slack [get_name $port] $key [format %.4f [expr {{$slack * 1e12}}]]"
  }}
}}
puts "handoff_check: end"
"""


def liberty(platform, corner):
    nldm = os.path.join(platform, "lib", "NLDM")
    patterns = [f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*" for vt in ("LVT", "SLVT")
                for group in ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")]
    patterns += [f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*", "fakeram_256x64.lib", "fakeram_256x128.lib"]
    files = []
    for pattern in patterns:
        found = glob.glob(os.path.join(nldm, pattern))
        if len(found) != 1:
            raise RuntimeError(f"{len(found)} Liberty files match {pattern} in {nldm}")
        files += found
    return files


LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]


def run_session(args, name, sdc, reference):
    script = os.path.join(args.work, f"{name}.tcl")
    log = os.path.join(args.work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(
            corners=" ".join(corner.lower() for corner in args.corners),
            libs=" ".join(f"{corner.lower()} {{{' '.join(args.liberty[corner])}}}" for corner in args.corners),
            spefs=" ".join(f"{corner.lower()} {args.spef[corner]}" for corner in args.corners),
            lefs=" ".join(os.path.join(args.platform, "lef", lef) for lef in LEFS) if reference else "",
            netlist=args.netlist, top=args.top, sdc=sdc))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script] if reference \
        else [args.sta, "-no_init", "-exit", script]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, [f"{name}: no result after {args.timeout} s"]
    except OSError as error:
        return None, [f"{name}: cannot run {command[0]}: {error}"]
    with open(log, "w") as handle:
        handle.write(result.stdout)

    slacks = {}
    worst = {}
    faults = []
    stage = "start"
    for line in result.stdout.splitlines():
        if reference:
            line = TOOL_WARNING.sub(r"Warning \1: ", line)
        if line.startswith("handoff_check: "):
            stage = line.split()[1]
        elif stage == "start" and (BANNER.match(line) or LIBRARY_WARNING.match(line)
                                   or (reference and LAYOUT_INFO.match(line))):
            pass
        elif stage == "slack" and SLACK.match(line):
            port, corner, check, slack = SLACK.match(line).groups()
            slacks[port, corner.upper(), check] = float(slack)
        elif stage == "slack" and WORST.match(line):
            port, setup, hold = WORST.match(line).groups()
            worst[port] = {"setup": setup, "hold": hold}
        else:
            faults.append(f"{name}: {line.strip()}")
    if result.returncode != 0 or stage != "end":
        faults.append(f"{name}: sta stopped with status {result.returncode} before the end, see {log}")
    if not slacks and not faults:
        faults.append(f"{name}: no port slack in {log}")

    # The slacks by corner must give the port's own worst slack.
    for port, checks in worst.items():
        for check, text in checks.items():
            by_corner = [slack for (other, _, kind), slack in slacks.items() if other == port and kind == check]
            if text == "INF" and not [slack for slack in by_corner if slack < 1e15]:
                continue
            if not by_corner or abs(min(by_corner) - float(text)) > 0.001:
                faults.append(f"{name}: {port} {check} slack {text} ps, but {min(by_corner, default='none')} "
                              f"at its worst corner")
    return slacks, faults


def compare(handoff, reference, limit):
    faults = []
    worst = {}
    for key in sorted(set(handoff) | set(reference)):
        port, corner, check = key
        if key not in handoff or key not in reference:
            where = "hand-off" if key in reference else "reference"
            faults.append(f"{corner}: {port} has no {check} path with the {where} SDC")
            continue
        ours, theirs = handoff[key], reference[key]
        difference = abs(ours - theirs) if max(abs(ours), abs(theirs)) < 1e15 else float(ours != theirs)
        worst[corner, check] = max(worst.get((corner, check), 0.0), difference)
        if difference > limit:
            faults.append(f"{corner}: {port} {check} slack {ours:.3f} ps against {theirs:.3f} ps")
    return worst, faults


def main():
    parser = argparse.ArgumentParser(
        description="Time the ports with the hand-off SDCs in plain STA and with the constraints they were "
                    "made from as sign-off times them, and compare every port's setup and hold slack.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off SDCs")
    parser.add_argument("--constraints", required=True, help="folder of the project's constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--top", default="aod")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-ps", type=float, default=0.1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"),
                        help="the timer of the reference sessions, as sign-off's")
    args = parser.parse_args()

    faults = []
    if not all("=" in item for item in args.spef):
        print("FAIL handoff-sdc: give each SPEF as CORNER=FILE")
        return 2
    args.spef = dict(item.split("=", 1) for item in args.spef)
    inputs = [args.netlist] + [args.spef.get(corner, f"(no SPEF for {corner})") for corner in args.corners]
    inputs += [os.path.join(args.platform, "lef", lef) for lef in LEFS]
    for mode in args.modes:
        inputs += [os.path.join(args.handoff, f"{args.top}_{mode}.sdc"),
                   os.path.join(args.constraints, f"{args.top}_{mode}.sdc")]
    for path in inputs:
        if not os.path.isfile(path):
            faults.append(f"cannot read {path}")
    for mode in args.modes:
        path = os.path.join(args.handoff, f"{args.top}_{mode}.sdc")
        if os.path.isfile(path):
            text = open(path).read()
            if not text.startswith("# Generated by "):
                faults.append(f"{path} does not begin with its generator's name")
            if re.search(r"^\s*source\s", text, re.M):
                faults.append(f"{path} sources another file")
    args.liberty = {}
    for corner in args.corners:
        try:
            args.liberty[corner] = liberty(args.platform, corner)
        except RuntimeError as error:
            faults.append(str(error))
    if len(args.corners) < 2:
        faults.append("give the two or more corners that the hand-off SDCs were made with")
    if faults:
        for fault in faults:
            print(f"FAIL handoff-sdc: {fault}")
        return 2
    os.makedirs(args.work, exist_ok=True)

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for side, folder in (("handoff", args.handoff), ("reference", args.constraints)):
                sdc = os.path.join(folder, f"{args.top}_{mode}.sdc")
                sessions[mode, side] = pool.submit(run_session, args, f"{mode}_{side}", sdc, side == "reference")
    broken = False
    for mode in args.modes:
        results = {side: sessions[mode, side].result() for side in ("handoff", "reference")}
        for slacks, session_faults in results.values():
            faults += session_faults
        if any(slacks is None for slacks, _ in results.values()):
            broken = True
            continue
        worst, differences = compare(results["handoff"][0], results["reference"][0], args.limit_ps)
        faults += [f"{mode} {fault}" for fault in differences]
        ports = len({key[0] for key in results["reference"][0]})
        for corner in args.corners:
            print(f"{mode} {corner}: {ports} ports with paths, largest difference "
                  f"{worst.get((corner, 'setup'), 0):.4f} ps setup, {worst.get((corner, 'hold'), 0):.4f} ps hold")

    for fault in faults[:40]:
        print(f"FAIL handoff-sdc: {fault}")
    if len(faults) > 40:
        print(f"FAIL handoff-sdc: and {len(faults) - 40} more")
    if faults:
        return 2 if broken else 1
    print(f"PASS handoff-sdc: {', '.join(args.modes)} at {', '.join(args.corners)}, every port's setup and hold "
          f"slack within {args.limit_ps} ps of the constraints', with no warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
