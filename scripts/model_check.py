#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys

BANNER = re.compile(r"OpenSTA \S+ |License GPLv3|This is free software|under certain conditions|"
                    r"This program comes with ABSOLUTELY NO WARRANTY|$")
KIT_WARNING = re.compile(r"Warning 1212: \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$")

# Path exceptions, clock uncertainty and port delays do not enter a timing
# model. The derates wait until the clock latency has been read without them.
LEFT_OUT = ["set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_max_delay", "set_min_delay",
            "set_false_path", "set_multicycle_path", "set_clock_groups"]
KEPT = ["create_clock", "create_generated_clock", "set_propagated_clock", "set_case_analysis", "set_load",
        "set_driving_cell", "set_input_transition", "set_clock_transition", "set_clock_latency",
        "set_disable_timing"]


class Unparsed(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.groups = kind, name, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Every logical line must be a group, an attribute or a closing brace."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", path)
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if opened:
            group = Group(*opened.groups())
            stack[-1].groups.append(group)
            stack.append(group)
        elif re.fullmatch(r"\}\s*;?", line):
            if len(stack) == 1:
                raise Unparsed(f"{path}, line {number}: a closing brace too many")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2)
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            raise Unparsed(f"{path}, line {number}: cannot parse '{line[:60]}'")
    if len(stack) != 1:
        raise Unparsed(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    cells = [cell for library in libraries for cell in library.find("cell")]
    if len(libraries) != 1 or len(cells) != 1:
        raise Unparsed(f"{path}: expected one library with one cell")
    return cells[0]


def model_arcs(cell):
    """{pin: (direction, {clock pin: set of timing types})}"""
    pins = {}
    for group in cell.groups:
        for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
            arcs = {}
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin", pin.name)
                arcs.setdefault(related, set()).add(kind)
            pins[pin.name] = (pin.attributes.get("direction"), arcs)
    return pins


# NETLIST PORTS
def netlist_ports(path, top):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unparsed(f"{path}: no module {top}")
    declarations = []
    for line in text[start.start():].split("\n")[1:]:
        match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", line)
        if match:
            declarations.append(match.groups())
        elif re.match(r"\s*(wire|endmodule|\w+\s+\\?\S+\s*\()", line):
            break
    if not declarations:
        raise Unparsed(f"{path}: no port declarations in module {top}")
    return declarations


def wrapper_verilog(declarations, top):
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_bits(declarations):
    bits = {}
    for direction, width, name in declarations:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# STA SESSIONS
# Both sessions print the same lines: the clocks, the latency of each clock at
# its registers (flat) or from the model's clock tree paths, then each port's
# worst setup and hold slack with a zero delay at the port.
RECORD = """\
namespace eval ::model_check {{ variable kept {{}} }}
proc ::model_check::text {{command}} {{
  set types {{}}
  set words [list [lindex $command 0]]
  foreach word [lrange $command 1 end] {{
    if {{[regexp {{^_[0-9a-f]+_p_(\\w+)$}} [lindex $word 0] -> type]}} {{
      set query [dict get {{Port get_ports Clock get_clocks Pin get_pins LibertyCell get_lib_cells
        Instance get_cells Net get_nets}} $type]
      set names [lmap item $word {{ expr {{$type in {{Pin Instance Net}} ? [get_full_name $item] : [get_name $item]}} }}]
      lappend words "\\[$query [list $names]\\]"
      lappend types $type
    }} else {{
      lappend words [list $word]
    }}
  }}
  return [list [expr {{[lsearch -not -regexp $types {{^(Port|Clock)$}}] < 0}}] [join $words]]
}}
proc ::model_check::record {{command operation}} {{
  for {{set level [info frame]}} {{$level > 0}} {{incr level -1}} {{
    set frame [info frame $level]
    if {{[dict exists $frame file]}} break
  }}
  if {{[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize {sdc}]}} {{
    lappend ::model_check::kept [::model_check::text $command]
  }}
}}
"""

# Ports that the SDC gives a delay but the model has no arc for are timed
# too, so that a missing arc shows.
DELAYS = """\
set clock_of {{}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    dict set clock_of [get_name $source] $clock
  }}
}}
set pairs [dict merge $::model_check::constrained [dict create {pairs}]]
dict for {{port source}} $pairs {{
  set port [get_ports $port]
  set command [expr {{[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}}]
  $command 0 -clock [dict get $clock_of $source] $port
}}
dict for {{port source}} $pairs {{
  set port [get_ports $port]
  puts "slack [get_name $port] $source [get_property $port slack_max] [get_property $port slack_min]"
}}
"""

CLOCKS = """\
foreach clock [all_clocks] {
  puts "clock [get_name [lindex [get_property $clock sources] 0]] [get_property $clock period] [get_name $clock]"
}
"""

FLAT = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_spef {spef}
{record}
foreach command {{{left_out} set_timing_derate}} {{
  rename ::$command ::model_check::real_$command
  proc ::$command args {{}}
}}
set ::model_check::constrained {{}}
proc ::model_check::port_delay {{args}} {{
  set clock [get_clocks [lindex $args [lsearch -exact $args -clock]+1]]
  foreach port [lindex $args end] {{
    dict set ::model_check::constrained [get_name $port] [get_name [lindex [get_property $clock sources] 0]]
  }}
}}
proc ::set_input_delay args {{ ::model_check::port_delay {{*}}$args }}
proc ::set_output_delay args {{ ::model_check::port_delay {{*}}$args }}
set derates {{}}
proc ::set_timing_derate args {{ lappend ::derates $args }}
foreach command {{{kept}}} {{
  trace add execution ::$command enter ::model_check::record
}}
set ::clock_tree_built 1
puts "model_check: sdc"
source {sdc}
foreach command {{{kept}}} {{
  trace remove execution ::$command enter ::model_check::record
}}
foreach command {{{left_out}}} {{
  rename ::$command {{}}
  rename ::model_check::real_$command ::$command
}}
puts "model_check: measure"
{clocks}
foreach clock [all_clocks] {{
  set early {{}}
  set late {{}}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {{
    if {{[get_property [get_cells -of_objects $pin] is_macro]}} continue
    foreach side {{min max}} {{
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {{[$paths has_next]}} {{
        set path [$paths next]
        set tag [$path tag]
        if {{[lindex $tag 3] eq [get_name $clock] && [lindex $tag 4] eq "^" && [lindex $tag 5] eq "(clock"}} {{
          lappend [expr {{$side eq "min" ? "early" : "late"}}] [$path arrival]
        }}
      }}
      $paths finish
    }}
  }}
  if {{[llength $early] && [llength $late]}} {{
    set source [get_name [lindex [get_property $clock sources] 0]]
    puts "latency $source [expr {{[tcl::mathfunc::min {{*}}$early] * 1e12}}] [expr {{[tcl::mathfunc::max {{*}}$late] * 1e12}}]"
  }}
}}
foreach entry $derates {{
  ::model_check::real_set_timing_derate {{*}}$entry
  lappend ::model_check::kept [::model_check::text [concat set_timing_derate $entry]]
}}
{delays}
foreach entry $::model_check::kept {{
  puts "kept [lindex $entry 0] [lindex $entry 1]"
}}
puts "model_check: end"
"""

MODEL = """\
namespace eval ::model_check {{ variable constrained {{}} }}
read_liberty {model}
read_verilog {wrapper}
link_design {top}_model_top
puts "model_check: sdc"
{kept}
puts "model_check: measure"
{clocks}
report_clock_latency -include_internal_latency -digits 4
{derates}
{delays}
puts "model_check: end"
"""


def run_sta(args, name, script_text):
    script = os.path.join(args.work, f"{name}.tcl")
    log = os.path.join(args.work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(script_text)
    try:
        result = subprocess.run([args.sta, "-no_init", "-exit", script], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unparsed(f"{name}: no result after {args.timeout} s")
    except OSError as error:
        raise Unparsed(f"{name}: cannot run {args.sta}: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise Unparsed(f"{name}: sta stopped with status {result.returncode}, see {log}")
    return result.stdout.splitlines(), log


def read_session(name, lines, log):
    """Clocks, latency, slacks and kept commands; any other line fails."""
    found = {"clock": {}, "latency": {}, "slack": {}, "pair": {}, "kept": []}
    names = {}
    stage = "start"
    report_clock = None
    for line in lines:
        words = line.split()
        if line.startswith("model_check: "):
            stage = words[1]
        elif stage == "start" and (BANNER.match(line) or KIT_WARNING.match(line)):
            pass
        elif stage == "measure" and words[:1] == ["clock"] and len(words) == 4:
            found["clock"][words[1]] = float(words[2])
            names[words[3]] = words[1]
        elif stage == "measure" and words[:1] == ["latency"] and len(words) == 4:
            found["latency"][words[1]] = (float(words[2]), float(words[3]))
        elif stage == "measure" and words[:1] == ["slack"] and len(words) == 5:
            found["slack"][words[1]] = (words[3], words[4])
            found["pair"][words[1]] = words[2]
        elif stage == "measure" and words[:1] == ["kept"] and len(words) > 2:
            found["kept"].append((words[1] == "1", line.split(" ", 2)[2]))
        elif stage == "measure" and re.fullmatch(r"Clock (\S+)", line):
            report_clock = names.get(line.split()[1], line.split()[1])
        elif stage == "measure" and report_clock and re.fullmatch(r"\s*(-?[\d.]+)\s+(-?[\d.]+) latency", line):
            if report_clock not in found["latency"]:
                found["latency"][report_clock] = tuple(map(float, line.split()[:2]))
        elif stage == "measure" and report_clock and re.fullmatch(
                r"(rise -> rise|fall -> fall|\s+min\s+max|\s*-?[\d.]+\s+-?[\d.]+ (source|internal clock) latency|"
                r"\s*(-?[\d.]+)?\s+(-?[\d.]+)? network latency \S+|-+|\s*-?[\d.]+ skew|)", line):
            pass
        else:
            raise Unparsed(f"{name}: cannot parse '{line.strip()[:80]}', see {log}")
    if stage != "end":
        raise Unparsed(f"{name}: the session ended early, see {log}")
    return found


def slack_value(text):
    return None if text == "INF" else float(text)


def arcs_of(session, bits):
    """Setup and hold (inputs), or latest and earliest clock to output, in ps, by port."""
    arcs = {}
    for port, (late, early) in session["slack"].items():
        period = session["clock"][session["pair"][port]]
        late, early = slack_value(late), slack_value(early)
        late = None if late is None else period - late
        if bits.get(port) == "input":
            arcs[port] = (late, None if early is None else -early)
        else:
            arcs[port] = (late, early)
    return arcs


# TIMING CHECK
def check_corner(args, corner, model_path, spef):
    cell = read_liberty(model_path)
    pins = model_arcs(cell)
    declarations = netlist_ports(args.netlist, args.top)
    bits = port_bits(declarations)
    faults = []
    if set(pins) != set(bits):
        faults.append(f"pins of the model and ports of the netlist differ: "
                      f"{sorted(set(pins) ^ set(bits))[:6]}")
    known = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path",
             "min_pulse_width", "minimum_period"}
    clocked = {}
    for pin, (_, arcs) in sorted(pins.items()):
        for related, kinds in arcs.items():
            if kinds - known:
                raise Unparsed(f"{model_path}: {pin} has arcs that the check cannot compare: {sorted(kinds - known)}")
            if kinds & {"setup_rising", "hold_rising", "rising_edge"}:
                clocked.setdefault(pin, set()).add(related)
    for pin, related in clocked.items():
        if len(related) > 1:
            raise Unparsed(f"{model_path}: {pin} is related to several clocks ({sorted(related)})")
        if pins[pin][0] == "input" and {"setup_rising", "hold_rising"} - pins[pin][1][min(related)]:
            faults.append(f"{pin} lacks a setup or hold arc in the model")

    pairs = {pin: min(related) for pin, related in clocked.items()}
    os.makedirs(args.work, exist_ok=True)
    lines, log = run_sta(args, f"flat_{corner.lower()}", FLAT.format(
        libs=" ".join(args.liberty[corner]), netlist=args.netlist, top=args.top, spef=spef, sdc=args.sdc,
        record=RECORD.format(sdc=args.sdc), left_out=" ".join(LEFT_OUT), kept=" ".join(KEPT), clocks=CLOCKS,
        delays=delays_text(pairs)))
    flat = read_session(f"flat {corner}", lines, log)

    # The model session repeats the constraints on ports and clocks, and the
    # derates that are no cell or net derates of instances inside.
    wrapper = os.path.join(args.work, "wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write(wrapper_verilog(declarations, args.top))
    kept = [text for ports_only, text in flat["kept"] if ports_only and not text.startswith("set_timing_derate")]
    derates = [text for ports_only, text in flat["kept"] if ports_only and text.startswith("set_timing_derate")]
    lines, log = run_sta(args, f"model_{corner.lower()}", MODEL.format(
        model=model_path, wrapper=wrapper, top=args.top, kept="\n".join(kept), clocks=CLOCKS,
        derates="\n".join(derates), delays=delays_text({port: source for port, source in flat["pair"].items()})))
    model = read_session(f"model {corner}", lines, log)
    return compare(flat, model, bits, faults, args)


def delays_text(pairs):
    return DELAYS.format(pairs=" ".join(f"{{{port}}} {source}" for port, source in sorted(pairs.items())))


# The sign of a difference by which the model is pessimistic
PESSIMISTIC = {"setup": 1, "hold": 1, "clock to output late": 1, "clock to output early": -1}


def compare(flat, model, bits, faults, args):
    summary = {}
    flat_arcs, model_arcs_ = arcs_of(flat, bits), arcs_of(model, bits)
    names = {"input": ("setup", "hold"), "output": ("clock to output late", "clock to output early")}
    for port in sorted(set(flat_arcs) | set(model_arcs_)):
        source = flat["pair"].get(port) or model["pair"].get(port)
        if source not in flat["latency"]:
            faults.append(f"{port}: no clock latency of {source} in the flat block")
            continue
        if bits.get(port) not in names:
            faults.append(f"{port}: neither an input nor an output of the netlist")
            continue
        insertion = flat["latency"][source][1]
        for index, label in enumerate(names[bits[port]]):
            ours = flat_arcs.get(port, (None, None))[index]
            theirs = model_arcs_.get(port, (None, None))[index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                faults.append(f"{port} {label}: {'no flat path' if ours is None else 'no model arc'}")
                continue
            difference = theirs - ours
            side = "pessimistic" if difference * PESSIMISTIC[label] > 0 else "optimistic"
            limit = args.absolute_ps + getattr(args, side) * insertion
            count, worst = summary.get(label, (0, {}))
            if abs(difference) >= abs(worst.get(side, (0, ""))[0]):
                worst[side] = (difference, port)
            summary[label] = (count + 1, worst)
            if abs(difference) > limit:
                faults.append(f"{port} {label}: model {theirs:.2f} ps, flat {ours:.2f} ps, "
                              f"{difference:+.2f} ps outside {limit:.2f}")
    for source, (early, late) in sorted(flat["latency"].items()):
        if source not in model["latency"]:
            faults.append(f"{source}: the model has no clock tree path")
            continue
        limit = args.absolute_ps + args.optimistic * late
        for label, ours, theirs in (("min", early, model["latency"][source][0]),
                                    ("max", late, model["latency"][source][1])):
            difference = theirs - ours
            summary[f"{source} latency {label}"] = (ours, difference)
            if abs(difference) > limit:
                faults.append(f"{source} {label} latency: model {theirs:.2f} ps, flat {ours:.2f} ps, "
                              f"{difference:+.2f} ps outside {limit:.2f}")
    return summary, faults


# ABSTRACT CHECK
def read_lef_macro(path, top):
    macro = {"pins": {}, "obstructions": []}
    inside = None
    pin = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if inside is None:
            if words[:2] == ["MACRO", top]:
                inside = "macro"
            continue
        if words[:2] == ["END", top]:
            break
        if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, inside = words[1], "pin"
            macro["pins"][pin] = {"shapes": set(), "direction": None}
        elif words[0] == "OBS":
            inside = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 4) for value in words[1:5])
            if inside == "pin":
                macro["pins"][pin]["shapes"].add((layer, box))
            elif inside == "obs":
                macro["obstructions"].append((layer, box))
            else:
                raise Unparsed(f"{path}, line {number}: a RECT outside a pin or OBS")
        elif words[0] == "DIRECTION" and inside == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "END" and inside in ("pin", "obs") and (words[1:2] == [pin] or inside == "obs"):
            inside = "macro"
        elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "USE", "PORT", "END", "SHAPE", "SITE"):
            continue
        else:
            raise Unparsed(f"{path}, line {number}: cannot parse '{line.strip()[:60]}'")
    if "size" not in macro:
        raise Unparsed(f"{path}: no MACRO {top} with a SIZE")
    return macro


ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unparsed(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        words = entry.split()
        if not words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place or "POLYGON" in entry or "VIA" in entry or place.group(3) not in ORIENT:
            raise Unparsed(f"{path}: cannot read the shapes of pin {name}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        boxes = set()
        for layer, *corners in shapes:
            x1, y1, x2, y2 = map(int, corners)
            points = [ORIENT[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
            xs, ys = [x + px for px, _ in points], [y + py for _, py in points]
            boxes.add((layer, tuple(round(value / scale, 4) for value in (min(xs), min(ys), max(xs), max(ys)))))
        pins[name] = {"shapes": boxes, "direction": direction}
    return pins, tuple(int(value) / scale for value in die.groups())


def reserved_tracks(tracks_file, tech_lef, die, every, index):
    """{layer: (axis, first centre, period, half width)} in microns"""
    grid = open(tracks_file).read()
    tech = open(tech_lef).read()
    reserved = {}
    for layer in ("M6", "M7"):
        block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", tech, re.M | re.S)
        if not block:
            raise Unparsed(f"{tech_lef}: no layer {layer}")
        horizontal = re.search(r"DIRECTION HORIZONTAL", block.group(1))
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", block.group(1), re.M)
        axis = "y" if horizontal else "x"
        match = re.search(rf"^make_tracks {layer} .*-{axis}_offset (\S+) -{axis}_pitch (\S+)", grid, re.M)
        if not match or not width:
            raise Unparsed(f"no {layer} tracks in {tracks_file} or no width in {tech_lef}")
        offset, pitch = float(match.group(1)), float(match.group(2))
        low = die[1] if axis == "y" else die[0]
        reserved[layer] = (axis, low + offset + index * pitch, every * pitch, float(width.group(1)) / 2)
    return reserved


def check_abstract(args):
    macro = read_lef_macro(args.lef, args.top)
    def_pins, die = read_def_pins(args.def_file)
    faults = []
    size = (round(die[2] - die[0], 4), round(die[3] - die[1], 4))
    if macro["size"] != size or die[:2] != (0, 0):
        faults.append(f"abstract size {macro['size']} against the die {die}")
    for name in sorted(set(def_pins) | set(macro["pins"])):
        if name not in macro["pins"] or name not in def_pins:
            faults.append(f"pin {name} is only in the {'layout' if name in def_pins else 'abstract'}")
        elif macro["pins"][name] != def_pins[name]:
            faults.append(f"pin {name}: abstract {sorted(macro['pins'][name]['shapes'])[:2]} "
                          f"{macro['pins'][name]['direction']}, layout {sorted(def_pins[name]['shapes'])[:2]} "
                          f"{def_pins[name]['direction']}")
    reserved = reserved_tracks(args.tracks, args.tech_lef, die, args.every, args.index)
    counts = {layer: 0 for layer in reserved}
    blocked = []
    for layer, box in macro["obstructions"]:
        if layer not in reserved:
            continue
        counts[layer] += 1
        axis, first, period, half = reserved[layer]
        low, high = (box[1], box[3]) if axis == "y" else (box[0], box[2])
        index = max(0, math.floor((low - half - first) / period))
        while first + index * period - half < high - 1e-6:
            track = first + index * period
            if track + half > low + 1e-6:
                blocked.append(f"{layer} {box} on the track at {track:.3f}")
                break
            index += 1
    if not all(counts.values()):
        faults.append(f"the abstract has no M6 or M7 obstructions to judge ({counts})")
    faults += [f"obstruction {item}" for item in blocked]
    tracks = ", ".join(f"{layer} {axis} = {first:.3f} + {period:.3f}k um"
                       for layer, (axis, first, period, _) in reserved.items())
    return faults, (f"{len(def_pins)} pins equal, size {size[0]} x {size[1]} um, "
                    f"{counts.get('M6', 0)} M6 and {counts.get('M7', 0)} M7 obstructions clear of the reserved "
                    f"tracks ({tracks})")


def liberty_files(platform, corner):
    nldm = os.path.join(platform, "lib", "NLDM")
    patterns = [f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*" for vt in ("LVT", "SLVT")
                for group in ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")]
    patterns += [f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*", "fakeram_256x64.lib", "fakeram_256x128.lib"]
    files = []
    for pattern in patterns:
        found = glob.glob(os.path.join(nldm, pattern))
        if len(found) != 1:
            raise Unparsed(f"{len(found)} Liberty files match {pattern} in {nldm}")
        files += found
    return files


def main():
    parser = argparse.ArgumentParser(description="Check the block's timing models and abstract against the layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="time the ports from each model and from the flat routed block")
    timing.add_argument("--model", action="append", required=True, metavar="CORNER=LIBERTY")
    timing.add_argument("--spef", action="append", required=True, metavar="CORNER=SPEF")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--sdc", required=True, help="the SDC that the models were written from")
    timing.add_argument("--work", required=True)
    timing.add_argument("--absolute-ps", type=float, default=0.5, help="the tables' own error")
    timing.add_argument("--optimistic", type=float, default=0.01,
                        help="share of the clock's insertion delay by which the model may be optimistic")
    timing.add_argument("--pessimistic", type=float, default=0.05,
                        help="share of the clock's insertion delay by which the model may be pessimistic")
    timing.add_argument("--jobs", type=int, default=3)
    timing.add_argument("--timeout", type=int, default=1200)
    timing.add_argument("--sta", default=os.environ.get("STA", "sta"))
    abstract = commands.add_parser("abstract", help="compare the LEF abstract with the layout")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--every", type=int, default=4, help="one track in this many is reserved")
    abstract.add_argument("--index", type=int, default=3, help="the reserved track's place in each group")
    for sub in (timing, abstract):
        sub.add_argument("--top", default="aod")
        sub.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    args = parser.parse_args()

    if args.command == "abstract":
        args.tracks = os.path.join(args.platform, "openRoad", "make_tracks.tcl")
        args.tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
        try:
            faults, detail = check_abstract(args)
        except (Unparsed, OSError, ValueError, IndexError) as error:
            print(f"FAIL abstract: {error}")
            return 2
        for fault in faults[:20]:
            print(f"FAIL abstract: {fault}")
        if len(faults) > 20:
            print(f"FAIL abstract: and {len(faults) - 20} more")
        if faults:
            return 1
        print(f"PASS abstract: {detail}")
        return 0

    try:
        if not all("=" in item for item in args.model + args.spef):
            raise Unparsed("give each model and SPEF as CORNER=FILE")
        models = dict(item.split("=", 1) for item in args.model)
        spefs = dict(item.split("=", 1) for item in args.spef)
        args.liberty = {corner: liberty_files(args.platform, corner) for corner in models}
        for path in [args.netlist, args.sdc] + list(models.values()) + [spefs[corner] for corner in models]:
            if not os.path.isfile(path):
                raise Unparsed(f"cannot read {path}")
    except (Unparsed, KeyError, ValueError) as error:
        print(f"FAIL model: {error}")
        return 2
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {corner: pool.submit(check_corner, args, corner, models[corner], spefs[corner]) for corner in models}
        for corner, job in jobs.items():
            try:
                summary, faults = job.result()
            except (Unparsed, OSError, ValueError, KeyError) as error:
                print(f"FAIL model {corner}: {error}")
                status = 2
                continue
            for label, (first, second) in summary.items():
                if isinstance(second, dict):
                    extremes = ", ".join(f"most {side} {difference:+.2f} ps ({port})"
                                         for side, (difference, port) in sorted(second.items()))
                    print(f"{corner} {label}: {first} arcs, {extremes}")
                else:
                    print(f"{corner} {label}: {first:.2f} ps flat, model {second:+.2f} ps")
            for fault in faults[:20]:
                print(f"FAIL model {corner}: {fault}")
            if len(faults) > 20:
                print(f"FAIL model {corner}: and {len(faults) - 20} more")
            if faults:
                status = max(status, 1)
            else:
                print(f"PASS model {corner}: every arc within {args.absolute_ps} ps and {args.optimistic:.0%} "
                      f"(optimistic) or {args.pessimistic:.0%} (pessimistic) of its clock's insertion delay, "
                      f"every latency within the former")
    return status


if __name__ == "__main__":
    sys.exit(main())
