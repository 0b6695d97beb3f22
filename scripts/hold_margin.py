#!/usr/bin/env python3
"""Hold margin from estimated and extracted slack"""

import argparse
import os
import sys


def progress(message):
    print(f"{os.path.basename(sys.argv[0])}: {message}", flush=True)


def fail(message):
    progress(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """Pin name -> hold slack in ps, from flow/scripts/hold_endpoints.tcl."""
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line[:100]}'")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(fraction * len(ordered))))]


def main():
    parser = argparse.ArgumentParser(description="Compare the tree stage's hold slack with the extracted layout's")
    parser.add_argument("estimate", help="hold slacks at the tree stage (placement estimates)")
    parser.add_argument("extracted", help="hold slacks of the routed layout on extracted wires")
    parser.add_argument("--window", type=float, default=40.0,
                        help="compare endpoints whose estimated slack is below this many ps")
    parser.add_argument("--coverage", type=float, default=0.999,
                        help="share of compared endpoints whose loss the margin must cover")
    args = parser.parse_args()

    estimate = read_slacks(args.estimate)
    extracted = read_slacks(args.extracted)
    common = sorted(set(estimate) & set(extracted))
    progress(f"{len(estimate)} estimated and {len(extracted)} extracted endpoints, {len(common)} in both")
    if len(common) < 0.9 * min(len(estimate), len(extracted)):
        fail("fewer than 90 % of the endpoints are in both files")
    near = [pin for pin in common if estimate[pin] < args.window]
    if len(near) < 100:
        fail(f"only {len(near)} endpoints within {args.window} ps, too few to judge a margin")

    # Loss = estimated minus extracted slack; a positive loss eats into the margin.
    losses = [estimate[pin] - extracted[pin] for pin in near]
    scan = [estimate[pin] - extracted[pin] for pin in near if pin.endswith("/SI")]
    progress(f"{len(near)} endpoints within {args.window} ps at the tree stage ({len(scan)} scan inputs)")
    for label, values in (("all", losses), ("scan inputs", scan)):
        if values:
            progress("loss in ps, %s: mean %+.1f, median %+.1f, 99 %% %+.1f, 99.9 %% %+.1f, worst %+.1f" % (
                label, sum(values) / len(values), quantile(values, 0.5), quantile(values, 0.99),
                quantile(values, 0.999), max(values)))
    worst = sorted(near, key=lambda pin: extracted[pin])[:5]
    for pin in worst:
        progress(f"  {pin}: {estimate[pin]:+.1f} ps estimated, {extracted[pin]:+.1f} ps extracted")
    margin = max(0.0, quantile(losses, args.coverage))
    progress(f"margin covering {100 * args.coverage:.1f} % of the losses: {margin:.1f} ps")


if __name__ == "__main__":
    main()
