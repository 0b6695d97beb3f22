#!/usr/bin/env python3
"""Hand-off view read-back"""

import argparse
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
TECH_LEF = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
SRAMS = ("fakeram_256x64", "fakeregfile_64x64")
DESIGN = "bottrop_clu"
GROUPS = ("lef", "lib", "netlist", "gds")
TIMEOUT = 900

# abstract rules
PIN_SIDES = [(r"lane_.*", "west", "M4"), (r"cluster_.*", "east", "M4"),
             (r"apb_.*|pclk|presetn|clk|rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]", "south", "M5")]
RESERVED_PERIOD, RESERVED_TRACKS = 84, 28
COVERED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
SUPPLY_LAYERS = ("M8", "M9")

# timing model rules, times in ps
PERIODS = {"clk": 998, "pclk": 10000}
SETUP_UNCERTAINTY = 30
APB_SCAN_CHAIN = 15
BUDGETS = {"clk": {"input": 400, "output": 500}, "pclk": {"input": 4500, "output": 4500}}
# The reset inputs enter synchronisers, so only their setup arc is expected.
ARC_RULES = [(r"lane_.*", "input", "clk", ("setup", "hold")), (r"apb_.*", "input", "pclk", ("setup", "hold")),
             (r"rst_n", "input", "clk", ("setup",)), (r"presetn", "input", "pclk", ("setup",)),
             (r"cluster_.*", "output", "clk", ("out",)), (r"apb_.*", "output", "pclk", ("out",)),
             (r"scan_in\[\d+\]", "input", "chain", ("setup", "hold")),
             (r"scan_out\[\d+\]", "output", "chain", ("out",)),
             (r"clk|pclk|scan_en|test_mode", "input", None, ())]
BUDGET_PORTS = {"lane inputs": (r"lane_.*", "setup"), "cluster outputs": (r"cluster_.*", "out")}

# Walk the abstract's pins, shapes and obstructions.
ABSTRACT_TCL = """set master [[ord::get_db] findMaster bottrop_clu]
puts "VIEW MASTER [[ord::get_db_tech] getDbUnitsPerMicron] [$master getType] [$master getWidth] [$master getHeight]"
proc box_line {box} {
  set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
  return "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach mterm [$master getMTerms] {
  puts "VIEW PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "VIEW SHAPE [$mterm getName] [box_line $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "VIEW OBS [box_line $box]"
}
puts {VIEW END}"""

# Count the linked instances and name every master without a Liberty cell.
LINK_TCL = """set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
puts "VIEW INSTS [llength [$block getInsts]] [dict size $masters]"
dict for {name count} $masters {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    puts "VIEW NOLIB $name $count"
  }
}
puts {VIEW END}"""

# One constrained path per port and check: to an input's pin, or through an output's pin.
ARC_TCL = """proc arc {port check} {
  set pin [get_pins -quiet block/$port]
  set paths {}
  if {$pin ne "" && $check eq "out"} {
    set paths [find_timing_paths -through $pin -path_delay max]
  } elseif {$pin ne ""} {
    set paths [find_timing_paths -to $pin -path_delay [dict get {setup max hold min} $check]]
  }
  foreach path $paths {
    set clock [get_property $path [expr {$check eq "out" ? "startpoint_clock" : "endpoint_clock"}]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set start [get_full_name [get_property $path startpoint]]
    puts "VIEW ARC $port $check [get_name $clock] [get_property $path slack] $arrival $start"
    return
  }
  puts "VIEW NOARC $port $check"
}"""


def progress(message):
    print(f"check_views: {message}", flush=True)


class Results:
    def __init__(self):
        self.counts = {True: 0, False: 0}

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        self.counts[bool(ok)] += 1


def run_tool(command, script, text, work, name):
    """Run one generated script and return its VIEW records; any error or a missing VIEW END raises."""
    path = os.path.join(work, script)
    with open(path, "w") as handle:
        handle.write(text)
    log = os.path.join(work, name + ".log")
    try:
        result = subprocess.run(command + [path], capture_output=True, text=True, timeout=TIMEOUT, cwd=work)
    except FileNotFoundError:
        raise RuntimeError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{name} timed out after {TIMEOUT} s")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    errors = [line for line in output.splitlines() if re.match(r"\s*(\[ERROR|Error|Traceback)", line)]
    records = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("VIEW ")]
    if result.returncode or errors or ["END"] not in records:
        first = (errors or output.strip().splitlines()[-1:] or ["no output"])[0]
        raise RuntimeError(f"{name} exited {result.returncode}: {first.strip()} (see {log})")
    return [record for record in records if record != ["END"]]


def openroad(script, text, work, name):
    return run_tool(["openroad", "-no_init", "-no_splash", "-exit"], script, text, work, name)


def netlist_ports(path):
    """Return the top module's {bit: direction}, its declarations and the bits that the body uses."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{DESIGN}\s*\((.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise RuntimeError(f"module {DESIGN} not found in {path}")
    module = match.group(1).split(");", 1)[-1]
    declarations, ports = [], {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module, re.M):
        for name in (name.strip() for name in names.split(",")):
            bits = [name]
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            declarations.append((name, kind, f"[{msb}:{lsb}] " if msb else ""))
            ports.update((bit, kind) for bit in bits)
    if not ports:
        raise RuntimeError(f"no port declarations in module {DESIGN} of {path}")

    # Count a bit as used where it stands in the body outside declarations, attributes and escaped names.
    body = re.sub(r"\(\*.*?\*\)|\"[^\"]*\"|//[^\n]*|/\*.*?\*/", " ", module, flags=re.S)
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    used = set()
    for name, index in re.findall(r"(?<![\w$\\.])([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?", body):
        used.add(f"{name}[{index}]" if index else name)
    used |= {bit for bit in ports if bit.split("[")[0] in used}
    return ports, declarations, used


def floorplan_facts(floorplan, work):
    records = openroad("floorplan.tcl", f"""read_db {{{floorplan}}}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "VIEW DIE [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
puts "VIEW GRID [$layer getDirection] [$layer getWidth] [$grid getNumGridPatternsX] [$grid getGridPatternX 0]"
puts "VIEW END"
""", work, "floorplan")
    facts = {record[0]: record[1:] for record in records}
    dbu, *die = (int(value) for value in facts["DIE"])
    direction, width, patterns, origin, count, pitch = facts["GRID"]
    if direction != "VERTICAL" or int(patterns) < 1:
        raise RuntimeError(f"M7 grid is {direction} with {patterns} x patterns")
    return {"dbu": dbu, "die": die, "origin": int(origin) - die[0], "count": int(count), "pitch": int(pitch),
            "width": int(width)}


def read_abstract(lef, work):
    records = openroad("abstract.tcl", f"read_lef {{{TECH_LEF}}}\nread_lef {{{lef}}}\n{ABSTRACT_TCL}\n", work,
                       "abstract")
    parsed = {"MASTER": [], "PIN": [], "SHAPE": [], "OBS": []}
    for record in records:
        if len(record) != {"MASTER": 5, "PIN": 4, "SHAPE": 7, "OBS": 6}.get(record[0]):
            raise RuntimeError(f"cannot parse abstract line: {' '.join(record)}")
        parsed[record[0]].append([int(field) if re.fullmatch(r"-?\d+", field) else field for field in record[1:]])
    if len(parsed["MASTER"]) != 1:
        raise RuntimeError(f"no macro {DESIGN} in {lef}")
    pins = {name: (use, io) for name, use, io in parsed["PIN"]}
    shapes = [(pin, layer, tuple(box)) for pin, layer, *box in parsed["SHAPE"]]
    obstructions = [(layer, tuple(box)) for layer, *box in parsed["OBS"]]
    return parsed["MASTER"][0], pins, shapes, obstructions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def first_gap(rects, box):
    """Return the lowest point of box, slab by slab, that no rectangle covers, or None."""
    xs = sorted({box[0], box[2]} | {min(max(x, box[0]), box[2]) for rect in rects for x in (rect[0], rect[2])})
    for left, right in zip(xs, xs[1:]):
        reach = box[1]
        for low, high in sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right):
            if low > reach:
                break
            reach = max(reach, high)
        if reach < box[3]:
            return (left, reach)
    return None


def check_abstract(results, lef, floorplan, ports, work):
    if ports is None:
        raise RuntimeError("no netlist port list to compare with")
    progress(f"reading {floorplan} and {lef}")
    facts = floorplan_facts(floorplan, work)
    (lef_dbu, kind, width, height), pins, shapes, obstructions = read_abstract(lef, work)

    def um(value):
        return value / facts["dbu"]

    # bring the abstract to the floorplan's units
    scale = facts["dbu"] / lef_dbu
    shapes = [(pin, layer, tuple(round(v * scale) for v in box)) for pin, layer, box in shapes]
    obstructions = [(layer, tuple(round(v * scale) for v in box)) for layer, box in obstructions]
    width, height, die = round(width * scale), round(height * scale), facts["die"]

    # compare size and class
    results.item("lef_size", (width, height) == (die[2] - die[0], die[3] - die[1]) and kind == "BLOCK",
                 f"CLASS {kind}, {um(width)} x {um(height)} um, die {um(die[2] - die[0])} x {um(die[3] - die[1])} um")

    # compare pins with the netlist
    signals = {name: io for name, (use, io) in pins.items() if use == "SIGNAL"}
    wrong = sorted(f"{name} {signals[name]}" for name in signals.keys() & ports.keys()
                   if signals[name] != ports[name].upper())
    missing, extra = sorted(ports.keys() - signals.keys()), sorted(signals.keys() - ports.keys())
    results.item("lef_pins", not (wrong or missing or extra),
                 f"{len(signals)} signal pins, {len(ports)} netlist ports; missing {missing[:5] or 'none'}, "
                 f"extra {extra[:5] or 'none'}, wrong direction {wrong[:5] or 'none'}")

    # check each pin's edge and layer
    touches = {"west": lambda box: box[0] == 0, "east": lambda box: box[2] == width, "south": lambda box: box[1] == 0}
    bad = []
    for name in sorted(signals):
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], name)), None)
        boxes = [(layer, box) for pin, layer, box in shapes if pin == name]
        if rule is None:
            bad.append(f"{name} has no side rule")
        elif not boxes or not all(layer == rule[2] and touches[rule[1]](box) for layer, box in boxes):
            where = [(layer, um(box[0]), um(box[1])) for layer, box in boxes][:2]
            bad.append(f"{name} {where} not on {rule[1]} edge {rule[2]}")
    results.item("lef_pin_edges", not bad, f"{len(signals) - len(bad)} of {len(signals)} pins on their edge and "
                 f"layer{'; ' + '; '.join(bad[:5]) if bad else ''}")

    # check the supply pins and that no obstruction hides their straps
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(name, ("missing",))[0] != use:
            problems.append(f"{name} is {pins.get(name, ('missing',))[0]}, not USE {use}")
        layers = {layer for pin, layer, box in shapes if pin == name}
        problems += [f"{name} has no {layer} shape" for layer in SUPPLY_LAYERS if layer not in layers]
    straps = [(pin, layer, box) for pin, layer, box in shapes if pin in ("VDD", "VSS") and layer in SUPPLY_LAYERS]
    for layer, box in obstructions:
        hidden = sorted({pin for pin, strap_layer, strap in straps if strap_layer == layer and overlaps(box, strap)})
        if hidden:
            problems.append(f"{layer} OBS {[um(v) for v in box]} over {'/'.join(hidden)} straps")
    results.item("lef_supply", not problems, f"{len(straps)} VDD/VSS shapes on M8/M9"
                 f"{'; ' + '; '.join(problems[:5]) if problems else ', none obstructed'}")

    # check the reserved M7 bands
    pitch, half = facts["pitch"], facts["width"] // 2
    bands = []
    for band, first in enumerate(range(0, facts["count"], RESERVED_PERIOD)):
        last = min(first + RESERVED_TRACKS - 1, facts["count"] - 1)
        bands.append((band, facts["origin"] + first * pitch - half, facts["origin"] + last * pitch + half))
    hits = [f"band {band} x {um(low)}-{um(high)} under OBS {[um(v) for v in box]}"
            for layer, box in obstructions if layer == "M7"
            for band, low, high in bands if overlaps(box, (low, 0, high, height))]
    results.item("lef_m7_bands", not hits, f"{len(bands)} bands of {RESERVED_TRACKS} tracks every {RESERVED_PERIOD} "
                 f"(pitch {um(pitch)} um); {len(hits)} overlaps{': ' + '; '.join(hits[:4]) if hits else ''}")

    # check the lower routing layers stay closed
    gaps = []
    for layer in COVERED_LAYERS:
        rects = [box for obs_layer, box in obstructions if obs_layer == layer]
        gap = first_gap(rects + [box for pin, pin_layer, box in shapes if pin_layer == layer], (0, 0, width, height))
        if gap:
            gaps.append(f"{layer} open at ({um(gap[0])}, {um(gap[1])})")
    results.item("lef_cover", not gaps, f"{', '.join(COVERED_LAYERS)}: "
                 f"{'; '.join(gaps) if gaps else 'OBS and pins cover the whole outline'}")


def expected_arcs(port, direction):
    for pattern, kind, clock, checks in ARC_RULES:
        if re.fullmatch(pattern, port) and (kind == direction or not checks):
            if clock == "chain":
                clock = "pclk" if int(re.search(r"\[(\d+)\]", port).group(1)) == APB_SCAN_CHAIN else "clk"
            return clock, checks
    raise RuntimeError(f"no arc rule for {direction} {port}")


def time_scale(liberty):
    with open(liberty) as handle:
        match = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', handle.read(20000))
    if not match:
        raise RuntimeError(f"no time_unit of 1ps or 1ns in {liberty}")
    return {"ps": 1.0, "ns": 0.001}[match.group(1)]


def read_model(liberty, corner, declarations, ports, work, balanced=False):
    """Time every port of the model in a wrapper; return {(port, check): (clock, slack, arrival, start) or None}.

    With balanced set, the clocks stay ideal, so the reader takes the model's clock tree path off each
    arc. That is the chip's tree balanced to the block's clock-pin latency, from which the port
    budgets are counted.
    """
    scale = time_scale(liberty)
    wrapper = os.path.join(work, "wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write(f"module views_top ({', '.join(name for name, _, _ in declarations)});\n")
        handle.writelines(f"  {kind} {bits}{name};\n" for name, kind, bits in declarations)
        handle.write(f"  {DESIGN} block ({', '.join(f'.{name}({name})' for name, _, _ in declarations)});\nendmodule\n")

    # constrain the wrapper with the block's port budgets
    lines = [f"read_liberty {{{liberty}}}", f"read_verilog {{{wrapper}}}", "link_design views_top"]
    lines += [f"create_clock -name {clock} -period {period * scale} [get_ports {clock}]"
              for clock, period in PERIODS.items()]
    lines.append(f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY * scale} [get_clocks clk]")
    # Time the arcs as written, because with ideal clocks the reader takes the model's clock tree path off each arc.
    if not balanced:
        lines.append("set_propagated_clock [all_clocks]")
    queries = []
    for port, direction in sorted(ports.items()):
        clock, checks = expected_arcs(port, direction)
        if not checks:
            continue
        delay = 0 if port in ("rst_n", "presetn") else BUDGETS[clock][direction]
        lines.append(f"set_{direction}_delay -clock {clock} {delay * scale} [get_ports {{{port}}}]")
        if direction == "output":
            lines.append(f"set_load {10 if port.startswith('cluster_') else 4} [get_ports {{{port}}}]")
        queries += [f"{{{port}}} {check}" for check in checks]

    # ask for one path at each port
    lines += [ARC_TCL, f"foreach {{port check}} {{{' '.join(queries)}}} {{ arc $port $check }}", "puts {VIEW END}"]
    name = f"model_{corner}{'_balanced' if balanced else ''}"
    records = run_tool(["sta", "-no_init", "-no_splash", "-exit"], f"{name}.tcl", "\n".join(lines) + "\n",
                       work, name)
    arcs = {}
    for record in records:
        if record[0] == "ARC" and len(record) == 7:
            port, check, clock, slack, arrival, start = record[1:]
            arcs[(port, check)] = (clock, float(slack) / scale, float(arrival) / scale, start)
        elif record[0] == "NOARC" and len(record) == 3:
            arcs[(record[1], record[2])] = None
        else:
            raise RuntimeError(f"cannot parse timing line: {' '.join(record)}")
    return arcs


def check_arcs(results, corner, arcs, ports, used):
    misses, unused = [], set()
    for port, direction in sorted(ports.items()):
        clock, checks = expected_arcs(port, direction)
        for check in checks:
            found = arcs.get((port, check))
            if found is None and port not in used:
                unused.add(port)
            elif found is None:
                misses.append(f"{port} no {check} arc")
            elif found[0] != clock:
                misses.append(f"{port} {check} to {found[0]}, not {clock}")
            elif check == "out" and found[3] != f"block/{port}":
                misses.append(f"{port} out starts at {found[3]}, not a clock edge")
    note = f"; no arc expected on {', '.join(sorted(unused))} (no load in the netlist)" if unused else ""
    results.item(f"lib_{corner}_arcs", not misses, f"{sum(1 for arc in arcs.values() if arc)} arcs to clk/pclk"
                 f"{'; ' + '; '.join(misses[:6]) if misses else ''}{note}")


def check_models(results, views, declarations, ports, used, work):
    if ports is None:
        raise RuntimeError("no netlist port list to time")
    models = {}
    for corner, liberty in views.items():
        progress(f"reading the {corner} model {liberty} into sta")
        try:
            models[corner] = read_model(liberty, corner, declarations, ports, work)
            check_arcs(results, corner, models[corner], ports, used)
        except (OSError, RuntimeError) as error:
            results.item(f"lib_{corner}_arcs", False, str(error))

    # compare the corners
    if len(models) < 2:
        results.item("lib_fast_vs_slow", False, "both models are needed")
    else:
        slower = [f"{port} clock-to-output {fast[2]:.1f} >= {slow[2]:.1f} ps"
                  for (port, check), slow in sorted(models["slow"].items())
                  if check == "out" and slow and (fast := models["fast"].get((port, check))) and fast[2] >= slow[2]]
        # A setup value is the internal delay less the clock tree latency, so only the worst port is compared.
        for clock in PERIODS:
            worst = {corner: min((arc[1] for (port, check), arc in arcs.items()
                                  if arc and check == "setup" and arc[0] == clock), default=None)
                     for corner, arcs in models.items()}
            if None in worst.values() or worst["fast"] < worst["slow"]:
                slower.append(f"worst {clock} setup slack fast {worst['fast']} < slow {worst['slow']} ps")
        outputs = sum(1 for (port, check), arc in models["slow"].items() if arc and check == "out")
        results.item("lib_fast_vs_slow", not slower, f"{outputs} clock-to-output arcs and worst setup compared"
                     f"{'; ' + '; '.join(slower[:6]) if slower else ', fast below slow on each'}")

    # meet the port budgets through the slow model, with the chip's tree balanced to the clock pin's latency
    if "slow" in models:
        try:
            balanced = read_model(views["slow"], "slow", declarations, ports, work, balanced=True)
        except (OSError, RuntimeError) as error:
            results.item("lib_slow_budget", False, str(error))
            return
        details, ok = [], True
        for label, (pattern, kind) in BUDGET_PORTS.items():
            worst = min(((arc[1], port) for (port, check), arc in balanced.items()
                         if arc and check == kind and re.fullmatch(pattern, port)), default=None)
            unbalanced = min(((arc[1], port) for (port, check), arc in models["slow"].items()
                              if arc and check == kind and re.fullmatch(pattern, port)), default=None)
            ok = ok and worst is not None and worst[0] >= 0
            details.append(f"{label} worst slack {worst[0]:.1f} ps at {worst[1]}" if worst else f"{label}: no path")
            if unbalanced:
                details[-1] += f" ({unbalanced[0]:.1f} ps counted from the clock pin)"
        results.item("lib_slow_budget", ok, f"period {PERIODS['clk']} ps, uncertainty {SETUP_UNCERTAINTY} ps, "
                     f"clock tree balanced to the model's clock-pin latency, {'; '.join(details)}")


def check_netlist(results, netlist, kit_liberty, work):
    if kit_liberty:
        kit_liberty = os.path.abspath(kit_liberty)
        with open(os.path.join(kit_liberty, "slow.txt")) as handle:
            libraries = [os.path.join(kit_liberty, os.path.basename(name)) for name in handle.read().split()]
    else:
        libraries = [os.path.join(PLATFORM, "lib/NLDM", name) for vt in ("RVT", "LVT", "SLVT") for name in (
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")]
        libraries += [os.path.join(PLATFORM, "lib/NLDM", f"{sram}.lib") for sram in SRAMS]
    absent = [path for path in libraries if not os.path.exists(path)]
    if absent or not libraries:
        raise RuntimeError(f"Liberty missing: {absent[:3] or kit_liberty}")
    lefs = [TECH_LEF] + CELL_LEFS + [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    progress(f"linking {netlist} against {len(lefs)} LEFs and {len(libraries)} Liberty files")
    suppressions = os.path.join(PLATFORM, "liberty_suppressions.tcl")
    lines = [f"source {{{suppressions}}}"] if os.path.exists(suppressions) else []
    lines += [f"read_lef {{{path}}}" for path in lefs] + [f"read_liberty {{{path}}}" for path in libraries]
    lines += [f"read_verilog {{{netlist}}}", f"link_design {DESIGN}", LINK_TCL]
    records = openroad("link.tcl", "\n".join(lines) + "\n", work, "link")
    counts = [record for record in records if record[0] == "INSTS" and len(record) == 3]
    untimed = [f"{record[1]} ({record[2]})" for record in records if record[0] == "NOLIB" and len(record) == 3]
    if len(counts) != 1 or len(counts) + len(untimed) != len(records):
        raise RuntimeError(f"cannot parse link lines: {records[:3]}")
    results.item("netlist_link", not untimed, f"{counts[0][1]} instances of {counts[0][2]} masters linked"
                 f"{'; no Liberty for ' + ', '.join(untimed[:5]) if untimed else ', every master timed'}")


def check_gds(results, gds, floorplan, work):
    facts = floorplan_facts(floorplan, work)
    die = tuple(value / facts["dbu"] for value in facts["die"])
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise RuntimeError("PYTHON_EXE is not set")
    progress(f"reading {gds} with klayout")
    records = run_tool([python], "gds.py", f"""import klayout.db as db
layout = db.Layout()
layout.read({gds!r})
for cell in layout.top_cells():
    box = cell.dbbox()
    print("VIEW TOP", cell.name, box.left, box.bottom, box.right, box.top)
print("VIEW END")
""", work, "gds")
    if any(record[0] != "TOP" or len(record) != 6 for record in records):
        raise RuntimeError(f"cannot parse layout lines: {records[:3]}")
    names = [record[1] for record in records]
    box = tuple(float(value) for value in records[0][2:]) if len(records) == 1 else None
    ok = names == [DESIGN] and box is not None and all(abs(a - b) < 1e-4 for a, b in zip(box, die))
    results.item("gds_top", ok, f"top cells {names}, bounding box {box} um, die {die} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", help="view folder (bottrop_clu.lef, .v, .gds, _slow.lib, _fast.lib)")
    parser.add_argument("--floorplan", required=True, help="floorplan database with the die and M7 grid")
    parser.add_argument("--work", required=True)
    for view in ("lef", "netlist", "slow-lib", "fast-lib", "gds"):
        parser.add_argument(f"--{view}", help="file in place of the view folder's")
    parser.add_argument("--kit-liberty", help="folder of an updated kit's Liberty with slow.txt")
    parser.add_argument("--only", default=",".join(GROUPS), help=f"comma list of {', '.join(GROUPS)}")
    args = parser.parse_args()
    groups = args.only.split(",")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    results = Results()

    # find the views
    def view(option, suffix):
        path = option or (os.path.join(args.views, DESIGN + suffix) if args.views else None)
        return os.path.abspath(path) if path else None
    lef, netlist, gds = view(args.lef, ".lef"), view(args.netlist, ".v"), view(args.gds, ".gds")
    models = {"slow": view(args.slow_lib, "_slow.lib"), "fast": view(args.fast_lib, "_fast.lib")}
    floorplan = os.path.abspath(args.floorplan)
    if set(groups) - set(GROUPS):
        results.item("options", False, f"unknown group {sorted(set(groups) - set(GROUPS))} in --only")

    def step(group, name, paths, check, *inputs):
        """Run one group's check; a missing file or any error is a FAIL under name."""
        if group not in groups:
            return None
        absent = [path or "(not given)" for path in paths if not path or not os.path.isfile(path)]
        try:
            if absent:
                raise RuntimeError(f"missing {', '.join(absent)}")
            return check(*inputs)
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            results.item(name, False, str(error))

    # read the netlist's ports
    ports = declarations = used = None
    found = step("lef" if "lef" in groups else "lib", "netlist_ports", [netlist], netlist_ports, netlist)
    if found:
        ports, declarations, used = found
        results.item("netlist_ports", True, f"{len(ports)} port bits in {len(declarations)} declarations, "
                     f"{len(ports.keys() - used)} without load")

    # read each view as a consumer would
    step("lef", "lef_read", [lef, floorplan], check_abstract, results, lef, floorplan, ports, work)
    step("lib", "lib_read", list(models.values()), check_models, results, models, declarations, ports, used, work)
    step("netlist", "netlist_link", [netlist], check_netlist, results, netlist, args.kit_liberty, work)
    step("gds", "gds_top", [gds, floorplan], check_gds, results, gds, floorplan, work)

    print(f"views: {results.counts[True]} passed, {results.counts[False]} failed")
    return 1 if results.counts[False] or not results.counts[True] else 0


if __name__ == "__main__":
    sys.exit(main())
