#!/usr/bin/env python3
"""Sets each arc of a nominal timing model to the block's derated port timing, as a late and an early view."""

import argparse
import csv
import gzip
import re
import sys
import tomllib


class ModelError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model")
    parser.add_argument("--ports", required=True, help="port timing with the SDC's derates, without uncertainty")
    parser.add_argument("--driver-lib", required=True, help="kit Liberty that holds the budgets' driving cell")
    parser.add_argument("--limits", default="signoff/frontage_ipf.limits.toml")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="for the OCV derates")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    return parser.parse_args()


# Boundary of the budgets
def boundary(limits_path, sdc_path):
    """The driving cell and output load of the functional budgets, and the SDC's early and late cell derates."""
    with open(limits_path, "rb") as stream:
        ports = [entry for entry in tomllib.load(stream)["timing"]["port"] if "func" in entry.get("modes", ["func"])]
    drivers = {entry["driver"] for entry in ports}
    loads = {entry["load_ff"] for entry in ports}
    if len(drivers) != 1 or len(loads) != 1:
        raise ModelError(f"{limits_path} gives the ports {sorted(drivers)} as drivers and {sorted(loads)} fF as loads; "
                         "the view is set for one of each")
    derates = {}
    with open(sdc_path) as stream:
        for line in stream:
            match = re.match(r"set_timing_derate -(early|late) -cell_delay -net_delay ([\d.]+)\s*$", line.strip())
            if match:
                derates[match[1]] = float(match[2])
    if set(derates) != {"early", "late"}:
        raise ModelError(f"{sdc_path} sets no early and late derate on every cell and net")
    return drivers.pop(), loads.pop(), derates


class Driver:
    """Delay of a driving cell as the timer charges it at a port: the delay into the load less the delay into
    none, with no slew at the cell's input."""

    def __init__(self, path, cell):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            raise ModelError(f"{path} has no cell {cell}")
        body = text[start:text.find("\n  cell (", start + 1)]
        self.tables = {}
        for name in ("cell_rise", "cell_fall"):
            match = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*"
                              r"values \(([^;]*)\);", body)
            if not match:
                raise ModelError(f"{cell} in {path} has no {name} table")
            slews = [float(value) for value in match[1].split(",")]
            loads = [float(value) for value in match[2].split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match[3])]
            self.tables[name] = (slews, loads, rows)

    def delay(self, edge, load):
        slews, loads, rows = self.tables["cell_rise" if edge == "rise" else "cell_fall"]
        at_load = [interpolate(loads, row, load) - interpolate(loads, row, 0.0) for row in rows]
        return interpolate(slews, at_load, 0.0)


def read_timing(path):
    figures = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            figures[(row["port"], row["figure"], row["edge"])] = (float(row["period"]), float(row["ps"]))
    if not figures:
        raise ModelError(f"{path} holds no port timing")
    return figures


def numbers(line):
    match = re.search(r'values\("([^"]*)"\)', line)
    if not match:
        raise ModelError(f"no values in: {line.strip()}")
    return [float(value) for value in match[1].split(",")]


def with_numbers(line, values):
    text = ",".join(f"{value:.5f}" for value in values)
    return re.sub(r'values\("[^"]*"\)', f'values("{text}")', line)


def interpolate(axis, values, x):
    """Linear in the load and extrapolated at both ends, as the timer reads a one-axis table."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (x - low) / (high - low) * (values[index + 1] - values[index])


def measured(figures, port, figure, edge):
    if (port, figure, edge) not in figures:
        raise ModelError(f"{port}: the model has a {figure} arc for a {edge} edge that the port timing lacks")
    return figures[(port, figure, edge)]


def set_arcs(lines, figures, driver, load, derates):
    """Late and early copies of the model's lines, and the largest change to an arc of each kind."""
    late, early = [], []
    changes = {}
    # A bus group carries a capacitance of its own ahead of its pins.
    capacitances = {}
    pin = None
    for line in lines:
        if re.match(r'\s*bus\(', line):
            pin = None
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match[1]
        match = re.match(r"\s*capacitance : ([\d.eE+-]+);", line)
        if match and pin:
            capacitances[pin] = float(match[1])

    def drive(pin, edge, side):
        return derates[side] * driver.delay(edge, capacitances[pin])

    port = capacitance = kind = table = table_name = axis = related = None
    done = set()
    edge_of = {"rise_constraint": "rise", "fall_constraint": "fall"}
    for line in lines:
        stripped = line.strip()
        late_line = early_line = line

        if stripped.startswith("bus("):
            port = None
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            port, capacitance, kind = match[1], None, None
        match = re.match(r"capacitance : ([\d.eE+-]+);", stripped)
        if match and port:
            capacitance = float(match[1])
        if stripped.startswith("timing()"):
            kind = related = None
            done = set()
        match = re.match(r'related_pin : "([^"]+)";', stripped)
        if match:
            related = match[1]
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            kind = match[1]
            if kind not in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                raise ModelError(f"{port}: arc of type {kind}, which this script does not set")
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
        if match:
            table, axis = match[1], None
            table_name = table
        if stripped.startswith("index_1("):
            axis = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', stripped)[1].split(",")]

        # The measured times count from the clock edge and the data at the
        # drivers' inputs. A top charges its own driver into each pin of the
        # view, so the arcs count from the pins: the clock pin's driver is
        # taken off, and the data pin's driver added back.
        if stripped.startswith("values(") and kind in ("setup_rising", "hold_rising") and table.endswith("constraint"):
            edge = "rise" if table == "rise_constraint" else "fall"
            figure = "setup" if kind == "setup_rising" else "hold"
            period, required = measured(figures, port, figure, edge)
            (before,) = numbers(line)
            if figure == "setup":
                value = period + drive(related, "rise", "early") - drive(port, edge, "late") - required
            else:
                value = required - drive(related, "rise", "late") + drive(port, edge, "early")
            late_line = early_line = with_numbers(line, [value])
            changes[figure] = max(changes.get(figure, 0.0), value - before, key=abs)

        # A clock-to-output table keeps the shape that its last driver gives
        # it along the load, and is moved onto the latest (late view) or
        # earliest (early view) arrival at the budgets' load.
        if stripped.startswith("values(") and kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            edge = "rise" if table == "cell_rise" else "fall"
            values = numbers(line)
            if axis is None or capacitance is None:
                raise ModelError(f"{port}: clock-to-output table without a load axis or a pin capacitance")
            _, latest = measured(figures, port, "latest", edge)
            _, earliest = measured(figures, port, "earliest", edge)
            at_load = interpolate(axis, values, load + capacitance)
            late_shift = latest - drive(related, "rise", "late") - at_load
            early_shift = earliest - drive(related, "rise", "early") - at_load
            late_line = with_numbers(line, [value + late_shift for value in values])
            early_line = with_numbers(line, [value + early_shift for value in values])
            changes["latest"] = max(changes.get("latest", 0.0), late_shift, key=abs)
            changes["earliest"] = max(changes.get("earliest", 0.0), early_shift, key=abs)

        # The writer leaves out an edge that meets no register check, such as
        # the assertion of core_rst_n, which the SDC bounds by set_max_delay.
        # A measured edge that the arc lacks is added to it.
        if stripped == "}" and table:
            table = None
            if kind in ("setup_rising", "hold_rising"):
                done.add(edge_of[table_name])
        elif stripped == "}" and kind in ("setup_rising", "hold_rising") and port:
            figure = "setup" if kind == "setup_rising" else "hold"
            indent = line[:len(line) - len(line.lstrip())]
            for edge, name in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                if edge in done or (port, figure, edge) not in figures:
                    continue
                period, required = figures[(port, figure, edge)]
                if figure == "setup":
                    value = period + drive(related, "rise", "early") - drive(port, edge, "late") - required
                else:
                    value = required - drive(related, "rise", "late") + drive(port, edge, "early")
                added = [f"{indent}  {name}(scalar) {{", f'{indent}    values("{value:.5f}");', f"{indent}  }}"]
                late += added
                early += added
                changes["added"] = changes.get("added", 0) + 1
            kind = None
        late.append(late_line)
        early.append(early_line)
    return late, early, changes


def main():
    options = arguments()
    try:
        with open(options.model) as stream:
            lines = stream.read().split("\n")
        cell, load, derates = boundary(options.limits, options.sdc)
        driver = Driver(options.driver_lib, cell)
        late, early, changes = set_arcs(lines, read_timing(options.ports), driver, load, derates)
    except (ModelError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL model: {error}")
        return 1

    match = re.match(r"library \((\w+)\)", late[0])
    if not match:
        print(f"FAIL model: {options.model} does not start with a library name")
        return 1
    early[0] = early[0].replace(match[1], match[1] + "_early", 1)
    with open(options.late, "w") as stream:
        stream.write("\n".join(late))
    with open(options.early, "w") as stream:
        stream.write("\n".join(early))
    added = changes.pop("added", 0)
    print("model: largest change to an arc, " + ", ".join(f"{name} {value:+.1f} ps" for name, value in changes.items())
          + f"; {added} edges added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
