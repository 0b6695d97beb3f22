#!/usr/bin/env python3
"""Hold buffers on scan inputs and placed cells"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")


def progress(message):
    print(f"{os.path.basename(sys.argv[0])}: {message}", flush=True)


def fail(message):
    progress(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Cells of a flat gate-level netlist: name -> (master, {pin: net})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    cells = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        if statement.startswith("module "):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if body.strip() and not pins:
            fail(f"unparsed connections of {name}: {body[:120]}")
        cells[name] = (master, pins)
    return cells


def count(cells, prefix):
    """Hold buffers, and those that feed a scan input through buffers only."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))

    def reaches_scan_input(name, seen):
        net = cells[name][1].get("Y")
        for load, pin in loads.get(net, []):
            master = cells[load][0]
            if pin == "SI" and master.startswith("SDF"):
                return True
            if pin == "A" and BUFFER.match(master) and load not in seen:
                seen.add(load)
                if reaches_scan_input(load, seen):
                    return True
        return False

    hold = [name for name, (master, _) in cells.items() if name.startswith(prefix) and BUFFER.match(master)]
    scan = [name for name in hold if reaches_scan_input(name, {name})]
    return hold, scan


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers on the scan inputs of a netlist")
    parser.add_argument("netlist", help="flat gate-level netlist of the block")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair's buffers")
    parser.add_argument("--max", type=int, help="fail above this many hold buffers on scan inputs")
    parser.add_argument("--max-cells", type=int, help="fail above this many placed cells (SRAMs left out)")
    parser.add_argument("--pending", help="list of open items; a miss whose key stands there is reported as open")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    scan_inputs = sum(1 for master, pins in cells.values() if master.startswith("SDF") and "SI" in pins)
    if not scan_inputs:
        fail(f"no scan flop with a connected SI pin in {args.netlist}")
    hold, scan = count(cells, args.prefix)
    masters = Counter(cells[name][0] for name in hold)
    progress(f"{len(cells)} cells, {scan_inputs} scan flops")
    progress(f"{len(hold)} hold buffers ({', '.join(f'{n} {m}' for m, n in masters.most_common())})")
    progress(f"{len(scan)} hold buffers on scan inputs, {len(hold) - len(scan)} elsewhere")
    misses = []
    if args.max is not None and len(scan) > args.max:
        misses.append(("scan_hold_buffers", f"{len(scan)} hold buffers on scan inputs, more than {args.max}"))
    placed = sum(1 for master, _ in cells.values() if not master.startswith("fake"))
    progress(f"{placed} placed cells without the SRAMs")
    if args.max_cells is not None and placed > args.max_cells:
        misses.append(("placed_cells", f"{placed} placed cells, more than {args.max_cells}"))
    pending = read_pending(args.pending) if args.pending else {}
    failed = False
    for key, message in misses:
        if key in pending:
            progress(f"OPEN {key}: {message}; listed in {args.pending}")
        else:
            progress(f"FAIL {message}")
            failed = True
    if failed:
        sys.exit(1)
    progress("PASS" if not misses else "OPEN")


def read_pending(path):
    """Keys without a colon in a list of open items, each with its reason."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = {}
    for line in lines:
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


if __name__ == "__main__":
    main()
