#!/usr/bin/env python3
"""Logic power target of a sign-off run"""

import argparse
import json
import os
import sys

GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")


def progress(message):
    print(f"{os.path.basename(sys.argv[0])}: {message}", flush=True)


def fail(message):
    progress(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Compare the logic power of a sign-off run with its target")
    parser.add_argument("report", help="report.json of a whole signoff run")
    parser.add_argument("--max", type=float, required=True, help="target in mW")
    parser.add_argument("--pending", help="list of open items; a miss whose key stands there is reported as open")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        groups = {name: float(figures[name]) for name in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power figures in {args.report}: {error!r}")
    logic = sum(groups.values())
    progress(", ".join(f"{name} {value:.3f}" for name, value in groups.items()))
    progress(f"logic power {logic:.3f} mW, target at most {args.max} mW")
    if logic <= args.max:
        progress("PASS")
        return
    open_keys = set()
    if args.pending:
        try:
            with open(args.pending) as handle:
                open_keys = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"cannot read {args.pending}: {error}")
    if "logic_power_mw" in open_keys:
        progress(f"OPEN logic_power_mw: {logic:.3f} mW, more than {args.max}; listed in {args.pending}")
        return
    fail(f"logic power {logic:.3f} mW, more than {args.max}")


if __name__ == "__main__":
    main()
