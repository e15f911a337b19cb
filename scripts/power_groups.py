#!/usr/bin/env python3
"""Power of the sign-off workload by group, from the sign-off run's power of each instance."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

# Sign-off's own figures for the groups, each with its leakage in it
FIGURES = {"SRAMs": "macro_power_mw", "clock": "clock_power_mw", "registers": "sequential_power_mw",
           "logic": "combinational_power_mw"}
AGREEMENT_MW = 0.01


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/frontage_ipf")
    parser.add_argument("--limits", default="signoff/frontage_ipf.limits.toml")
    parser.add_argument("--out", default="build/power_groups.tsv")
    return parser.parse_args()


def main():
    options = arguments()
    instances = os.path.join(options.signoff, "power/instances.tsv")
    clocks = os.path.join(options.signoff, "power/clocks.log")
    report = os.path.join(options.signoff, "report.json")
    for path in (instances, clocks, report):
        if not os.path.isfile(path):
            print(f"FAIL power: {path} is missing")
            return 1
    with open(options.limits, "rb") as stream:
        stated = tomllib.load(stream)["power"]["macro_mw"]
    with open(report) as stream:
        figures = json.load(stream)["figures"]

    # The sign-off run names the instances of the clock network and the
    # registers in its clock session's log; clock comes first.
    groups = {}
    with open(clocks) as stream:
        for line in stream:
            match = re.match(r"GROUP (clock|sequential) (\S+)$", line)
            if match:
                kind = "clock" if match[1] == "clock" else "registers"
                if groups.get(match[2]) != "clock":
                    groups[match[2]] = kind

    # Sign-off adds each SRAM's stated power to the instance's own, which its
    # run-time view keeps to the switching of its pins.
    sums = {name: [0.0, 0.0, 0.0] for name in ("SRAMs", "clock", "registers", "logic")}
    with open(instances, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in stated:
                group = "SRAMs"
                sums[group][0] += stated[row["cell"]]
            else:
                group = groups.get(row["instance"], "logic")
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w")):
                sums[group][index] += 1e3 * float(row[column])

    failures = 0
    for group, figure in FIGURES.items():
        total = sum(sums[group])
        if abs(total - figures[figure]) > AGREEMENT_MW:
            print(f"FAIL {group}: {total:.3f} mW from the instances, {figures[figure]:.3f} mW in sign-off's {figure}")
            failures += 1
    total = sum(sum(values) for values in sums.values())
    if abs(total - figures["power_mw"]) > AGREEMENT_MW:
        print(f"FAIL total: {total:.3f} mW from the instances, {figures['power_mw']:.3f} mW in sign-off")
        failures += 1

    leakage = sum(values[2] for values in sums.values())
    rows = [(group, values[0] + values[1], values[0], values[1]) for group, values in sums.items()]
    rows.append(("leakage", leakage, 0.0, 0.0))
    with open(options.out, "w") as stream:
        stream.write("group\tmw\tinternal_mw\tswitching_mw\tshare_pct\n")
        for group, power, internal, switching in rows:
            stream.write(f"{group}\t{power:.3f}\t{internal:.3f}\t{switching:.3f}\t{100 * power / total:.1f}\n")
    print(f"{'group':<10}{'mW':>8}{'share':>8}")
    for group, power, _, _ in rows:
        print(f"{group:<10}{power:>8.2f}{100 * power / total:>7.1f}%")
    print(f"{'total':<10}{total:>8.2f}  over {figures['workload_ns']:.0f} ns of the workload run")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
