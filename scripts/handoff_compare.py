#!/usr/bin/env python3
"""Compares the port timing of the frontage_ipf abstract in a top with the routed block's own."""

import argparse
import csv
import fnmatch
import os
import sys

# Port groups of the interface, in the order of the integration notes
GROUPS = (("fetch inputs", ("fetch_valid", "fetch_data*")),
          ("fetch_ready", ("fetch_ready",)),
          ("credits", ("prefetch*_credit",)),
          ("requests", ("prefetch*_valid", "prefetch*_request*")),
          ("AHB inputs", ("ahb_*",)),
          ("AHB outputs", ("ahb_hreadyout", "ahb_hresp", "ahb_hrdata*")),
          ("core_rst_n", ("core_rst_n",)),
          ("scan_in", ("scan_in*",)),
          ("scan_out", ("scan_out*",)))
FIGURES = ("setup", "hold", "latest", "earliest")

# Sign of a difference (abstract less block) that makes the top optimistic:
# a later latest setup arrival, an earlier earliest hold arrival, an earlier
# latest output or a later earliest output.
OPTIMISTIC = {"setup": 1, "hold": -1, "latest": -1, "earliest": 1}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="port timing of the block's netlist and SPEF")
    parser.add_argument("--top", required=True, help="port timing of the abstract in the top")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps that the abstract may be optimistic")
    parser.add_argument("--pessimism", type=float, default=30.0, help="ps that the abstract may be pessimistic")
    parser.add_argument("--out", required=True, help="table of the differences")
    return parser.parse_args()


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL compare: {path} is missing")
    figures = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            figures[(row["port"], row["direction"], row["figure"], row["edge"])] = float(row["ps"])
    if not figures:
        raise SystemExit(f"FAIL compare: {path} holds no port timing")
    return figures


def group_of(port, direction):
    for name, patterns in GROUPS:
        if name == "AHB inputs" and direction != "input":
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


def main():
    options = arguments()
    block = read(options.block)
    top = read(options.top)
    failures = 0

    missing = sorted(set(block) - set(top))
    extra = sorted(set(top) - set(block))
    for port, _, figure, edge in missing:
        print(f"FAIL missing: {port} {figure} {edge} is timed in the block but not through the abstract")
    for port, _, figure, edge in extra:
        print(f"FAIL extra: {port} {figure} {edge} is timed through the abstract but not in the block")
    failures += len(missing) + len(extra)

    # Worst difference, top less block, for each group and figure
    worst = {}
    for key in sorted(set(block) & set(top)):
        port, direction, figure, edge = key
        difference = top[key] - block[key]
        group = group_of(port, direction)
        entry = worst.setdefault((group, figure), {"ports": set(), "low": difference, "high": difference, "at": key})
        entry["ports"].add(port)
        entry["low"] = min(entry["low"], difference)
        entry["high"] = max(entry["high"], difference)
        optimism = OPTIMISTIC[figure] * difference
        if optimism > options.tolerance or -optimism > options.pessimism:
            failures += 1
            print(f"FAIL {port} {figure} {edge}: abstract {top[key]:.1f} ps, block {block[key]:.1f} ps, "
                  f"{difference:+.1f} ps, {'optimistic' if optimism > 0 else 'pessimistic'}")

    order = [name for name, _ in GROUPS] + ["other"]
    rows = []
    for (group, figure), entry in sorted(worst.items(), key=lambda item: (order.index(item[0][0]), FIGURES.index(item[0][1]))):
        rows.append((options.corner, group, figure, len(entry["ports"]), entry["low"], entry["high"]))
    with open(options.out, "w") as stream:
        stream.write("corner\tgroup\tfigure\tports\tlow_ps\thigh_ps\n")
        for row in rows:
            stream.write("%s\t%s\t%s\t%d\t%+.1f\t%+.1f\n" % row)
    for row in rows:
        print("%-5s %-12s %-9s %4d ports  %+6.1f to %+6.1f ps" % row)

    compared = len(set(block) & set(top))
    if failures:
        print(f"FAIL compare {options.corner}: {failures} of {len(set(block) | set(top))} port figures missing, "
              f"more than {options.tolerance:g} ps optimistic or more than {options.pessimism:g} ps pessimistic")
        return 1
    print(f"PASS compare {options.corner}: {compared} port figures, none more than {options.tolerance:g} ps "
          f"optimistic or {options.pessimism:g} ps pessimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
