#!/usr/bin/env python3
"""Targets of the specification outside the sign-off command"""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from collections import Counter
from itertools import product

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

START_UTILIZATION = 47.0
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 28.0
LATENCY_LIMIT = 100
LATENCY_FIXED = 90
RESERVED_LAYER = "M7"


def database_facts(path):
    """Run inside openroad -python: print what the checks need from a database as one JSON line."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    masters = Counter()
    cell_area = 0.0
    synthesized_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macro_area += area
        elif not master.getName().startswith(PHYSICAL) and not master.isFiller():
            cell_area += area
            masters[master.getName()] += 1

            # Count a scan flop as the flop it replaced, since the core is sized from the synthesized netlist.
            twin = db.findMaster(re.sub(r"^SDFH", "DFFHQN", master.getName())) or master
            synthesized_area += twin.getWidth() * twin.getHeight() / units ** 2
    core = block.getCoreArea()
    die = block.getDieArea()

    # Count the tracks of the reserved layer that obstructions cover over the whole die.
    layer = db.getTech().findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    vertical = layer.getDirection() == "VERTICAL"
    tracks = []
    if grid:
        for index in range(grid.getNumGridPatternsX() if vertical else grid.getNumGridPatternsY()):
            origin, count, step = grid.getGridPatternX(index) if vertical else grid.getGridPatternY(index)
            tracks += [origin + k * step for k in range(count)]
    low, high = (die.yMin(), die.yMax()) if vertical else (die.xMin(), die.xMax())
    first, last = (die.xMin(), die.xMax()) if vertical else (die.yMin(), die.yMax())
    tracks = [track for track in tracks if first <= track <= last]
    boxes = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == RESERVED_LAYER:
            across = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
            along = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
            boxes.append((across, along))
    reserved = 0
    for track in tracks:
        spans = sorted(along for across, along in boxes if across[0] <= track <= across[1])
        reach = low
        for start, end in spans:
            if start <= reach:
                reach = max(reach, end)
        reserved += reach >= high
    print("FACTS " + json.dumps({
        "masters": masters, "cell_area": cell_area, "synthesized_area": synthesized_area, "macro_area": macro_area,
        "core_area": core.dx() * core.dy() / units ** 2,
        "tracks": len(tracks), "reserved": reserved, "obstructions": len(boxes)}))


def read_database(path):
    result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--facts", path],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("FACTS "):
            return json.loads(line[6:])
    raise RuntimeError(f"openroad could not read {path}: {(result.stdout + result.stderr)[-500:]}")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    masters = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    return {"masters": {name: count for name, count in masters.items() if not name.startswith(PHYSICAL)}}


def liberty_cells(pattern, liberty=LIBERTY):
    """Name, function list and kind of every cell in the Liberty files that match the pattern"""
    cells = {}
    for path in sorted(glob.glob(os.path.join(liberty, pattern))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            functions = re.findall(r'\bfunction\s*:\s*"([^"]+)"', chunk)
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|\bclock\s*:\s*true", chunk)
            cells[name] = (functions, bool(sequential))
    return cells


def and_or_invert(function):
    """True for an inverted AND-OR or OR-AND function: negative unate, neither NAND nor NOR"""
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    if "^" in expression or "'" in expression:
        return False, len(inputs)
    table = {}
    for values in product((0, 1), repeat=len(inputs)):
        table[values] = bool(eval(expression, {"__builtins__": {}}, dict(zip(inputs, values))))
    for i in range(len(inputs)):
        for values in table:
            if values[i] == 0:
                raised = values[:i] + (1,) + values[i + 1:]
                if table[raised] and not table[values]:
                    return False, len(inputs)
    ones = sum(table.values())
    nand = ones == len(table) - 1 and not table[(1,) * len(inputs)]
    nor = ones == 1 and table[(0,) * len(inputs)]
    return not nand and not nor and 0 < ones < len(table), len(inputs)


def banned_cells(liberty=LIBERTY):
    """Drive-1 flip-flops, latches and clock gates of every Vt, and SLVT AOI/OAI cells of four or more inputs"""
    sequential = liberty_cells("*SEQ_*_SS_*", liberty) | liberty_cells("*DFFHQN*_SS_*", liberty)
    banned = {name for name, (_, kind) in sequential.items() if kind and re.search(r"x1_ASAP7_75t_\w+$", name)}
    compound = set()
    for name, (functions, kind) in liberty_cells("*SLVT_SS_*", liberty).items():
        if kind or len(functions) != 1:
            continue
        inverted, inputs = and_or_invert(functions[0])
        if inverted and inputs >= 4:
            compound.add(name)
    if not banned or not compound:
        raise RuntimeError(f"no cells derived from the Liberty files in {liberty}")
    return banned, compound


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--facts":
        database_facts(sys.argv[2])
        return

    parser = argparse.ArgumentParser(description="Check the targets that the sign-off command does not measure")
    parser.add_argument("design", nargs="?", default=os.path.join(ROOT, "build/final/bottrop_clu.odb"),
                        help="database (.odb) or netlist (.v) whose cells are counted")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build/pnr/2_floorplan.odb"))
    parser.add_argument("--bench-log", nargs="+",
                        default=glob.glob(os.path.join(ROOT, "build/signoff/bottrop_clu/bench/run.test=*.log")))
    parser.add_argument("--eco", action="store_true", help="also hold the design to the late kit update's ban")
    args = parser.parse_args()
    failures = []

    def result(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            failures.append(name)

    def load(path, netlist_allowed=True):
        if not path or not os.path.isfile(path):
            raise RuntimeError(f"{path} not found")
        if path.endswith(".odb"):
            print(f"reading database {path}", flush=True)
            return read_database(path)
        if not netlist_allowed:
            raise RuntimeError(f"{path} is no database")
        print(f"reading netlist {path}", flush=True)
        return read_netlist(path)

    # start utilization
    try:
        floorplan = load(args.floorplan, netlist_allowed=False)
        core, macros = floorplan["core_area"], floorplan["macro_area"]
        start = 100 * (floorplan["synthesized_area"] + macros) / core
        placed = 100 * (floorplan["cell_area"] + macros) / core
        result("start_utilization", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{start:.2f} % ({floorplan['synthesized_area']:.0f} um2 synthesized cells + {macros:.0f} um2 macros "
               f"over {core:.0f} um2 core; {placed:.2f} % with scan flops), "
               f"target {START_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    except RuntimeError as error:
        floorplan = None
        result("start_utilization", False, str(error))

    # Vt mix
    try:
        design = load(args.design)
    except RuntimeError as error:
        design = None
        result("design", False, str(error))
    if design:
        masters = design["masters"]
        cells = sum(masters.values())
        slvt = sum(count for name, count in masters.items() if name.endswith("_SL"))
        share = 100 * slvt / cells if cells else 100
        result("slvt_share", cells > 0 and share <= SLVT_LIMIT,
               f"{share:.2f} % ({slvt} of {cells} cells), limit {SLVT_LIMIT:.0f} %")

    # reserved tracks, from the design's database or else the floorplan's
    source = design if design and "tracks" in design else floorplan
    if source:
        tracks, reserved = source["tracks"], source["reserved"]
        share = reserved / tracks if tracks else 0
        result("m7_reservation", tracks > 0 and reserved * 3 >= tracks,
               f"{reserved} of {tracks} {RESERVED_LAYER} tracks ({100 * share:.2f} %) blocked over the die by "
               f"{source['obstructions']} obstructions, at least a third required")
    else:
        result("m7_reservation", False, "no database to read the obstructions from")

    # fixed latency from the bench's figures
    figures = []
    missing = [path for path in args.bench_log if not os.path.isfile(path)]
    for path in args.bench_log:
        if path not in missing:
            with open(path) as handle:
                figures += [int(value) for value in re.findall(r"^FIGURE latency_cycles (\d+)", handle.read(), re.M)]
    if missing:
        result("latency", False, f"bench log {' '.join(missing)} not found")
    elif figures:
        result("latency", max(figures) <= LATENCY_LIMIT and set(figures) == {LATENCY_FIXED},
               f"latency_cycles {', '.join(map(str, sorted(set(figures))))} in {len(figures)} runs, "
               f"fixed at {LATENCY_FIXED}, limit {LATENCY_LIMIT}")
    else:
        result("latency", False, f"no FIGURE latency_cycles in {' '.join(args.bench_log) or 'any bench log'}")

    # late kit update
    if args.eco:
        if design:
            try:
                flops, compound = banned_cells()
                print(f"banned by the update: {len(flops)} drive-1 sequential cells, "
                      f"{len(compound)} SLVT AOI and OAI cells of four or more inputs", flush=True)
                found = Counter({name: count for name, count in design["masters"].items()
                                 if name in flops or name in compound})
                listed = ", ".join(f"{name} {count}" for name, count in found.most_common(8))
                result("banned_cells", not found, f"{sum(found.values())} banned instances" +
                       (f" ({listed})" if found else ""))
            except RuntimeError as error:
                result("banned_cells", False, str(error))
        else:
            result("banned_cells", False, "no design to count")

    print(f"{len(failures)} check(s) failed" + (f": {' '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
