#!/usr/bin/env python3
"""Writes a one-instance top around the frontage_ipf abstract and its constraints from the port budgets."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib

BLOCK = "frontage_ipf"
INSTANCE = "u_frontage_ipf"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="late Liberty view, for the clock of each port")
    parser.add_argument("--limits", default="signoff/frontage_ipf.limits.toml")
    parser.add_argument("--arrivals", required=True, help="the block's mean clock arrival at this corner")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sdc", required=True)
    return parser.parse_args()


def lef_pins(path):
    pins = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == BLOCK and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["DIRECTION"]:
                pins[pin] = {"direction": words[1].lower()}
            elif pin and words[:1] == ["USE"]:
                pins[pin]["use"] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
    signals = {name: pin["direction"] for name, pin in pins.items() if pin.get("use") in ("SIGNAL", "CLOCK")}
    if not signals:
        raise SystemExit(f"{path}: no signal pins of {BLOCK}")
    return signals


def port_clocks(path):
    """The clock that each port's arcs name."""
    clocks = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match[1]
            match = re.match(r'\s*related_pin : "([^"]+)"', line)
            if match and pin:
                clocks.setdefault(pin, set()).add(match[1])
    return clocks


def buses(pins):
    """Ports grouped into buses, as (name, direction, msb, lsb), msb None for a scalar."""
    grouped = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        grouped.setdefault(base, (direction, []))[1].append(index)
    ports = []
    for base, (direction, indices) in sorted(grouped.items()):
        if indices == [None]:
            ports.append((base, direction, None, None))
        else:
            ports.append((base, direction, max(indices), min(indices)))
    return ports


def write_verilog(path, ports):
    lines = [f"// One {BLOCK} with every port on a top port of its own name", f"module {BLOCK}_top ("]
    declarations = []
    for base, direction, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        declarations.append(f"    {direction}{width} {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append(f"  {BLOCK} {INSTANCE} (")
    lines.append(",\n".join(f"    .{base}({base})" for base, *_ in ports))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def budget(entries, port, clock_period):
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]):
            if "input_ns" in entry:
                inputs = [1000.0 * value for value in entry["input_ns"]]
                outputs = [1000.0 * value for value in entry["output_ns"]]
            else:
                inputs = [clock_period * value / 100.0 for value in entry["input_pct"]]
                outputs = [clock_period * value / 100.0 for value in entry["output_pct"]]
            return inputs, outputs, entry["driver"], entry["load_ff"]
    raise SystemExit(f"no port budget in the limits matches {port}")


def main():
    options = arguments()
    pins = lef_pins(options.lef)
    clocks = port_clocks(options.lib)
    with open(options.limits, "rb") as stream:
        limits = tomllib.load(stream)
    timing = limits["timing"]
    with open(options.arrivals, newline="") as stream:
        arrivals = {row["clock"]: float(row["mean_arrival_ps"]) for row in csv.DictReader(stream, delimiter="\t")}

    clock_entries = [entry for entry in timing["clock"] if options.mode in entry.get("modes", [options.mode])]
    port_entries = [entry for entry in timing["port"] if options.mode in entry.get("modes", [options.mode])]
    periods = {}
    sdc = [f"# Top of one {BLOCK}, {options.mode} mode, budgets from {options.limits}", "", "# Clocks"]
    for clock in sorted(arrivals):
        entry = next(entry for entry in clock_entries if fnmatch.fnmatchcase(clock, entry["name"]))
        periods[clock] = 1000.0 * entry["period_ns"]
        hold, setup = (1000.0 * value for value in entry["uncertainty_ns"])
        sdc.append(f"create_clock -name {clock} -period {periods[clock]:g} [get_ports {clock}]")
        sdc.append(f"set_clock_uncertainty -setup {setup:g} [get_clocks {clock}]")
        sdc.append(f"set_clock_uncertainty -hold {hold:g} [get_clocks {clock}]")
    sdc.append("set_propagated_clock [all_clocks]")

    sdc += ["", "# On-chip variation",
            "# The block's arcs carry its own 5% OCV, so its instance is not derated again.",
            "set_timing_derate -early -cell_delay -net_delay 0.95",
            "set_timing_derate -late -cell_delay -net_delay 1.05",
            f"set_timing_derate -early -cell_delay 1.0 [get_cells {INSTANCE}]",
            f"set_timing_derate -late -cell_delay 1.0 [get_cells {INSTANCE}]"]

    # Each budget counts from the block's mean register clock arrival, so a
    # neighbour is taken to be clocked that far after the block's clock pin.
    sdc += ["", "# Ports"]
    for port in sorted(pins):
        if port in arrivals:
            driver = budget(port_entries, port, periods[port])[2]
            sdc.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {port}]")
            continue
        related = clocks.get(port, set())
        if not related:
            sdc.append(f"# {port} has no arc in the abstract")
            related = set()
        if len(related) > 1:
            raise SystemExit(f"{port} has arcs to {sorted(related)}; the top expects one clock a port")
        inputs, outputs, driver, load = budget(port_entries, port, periods[next(iter(related))] if related else 0.0)
        name = "{" + port + "}"
        if pins[port] == "input":
            sdc.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {name}]")
        else:
            sdc.append(f"set_load {load:g} [get_ports {name}]")
        if not related:
            continue
        clock = next(iter(related))
        latency = arrivals[clock]
        if pins[port] == "input":
            sdc.append(f"set_input_delay -clock {clock} -max {inputs[1] + latency:.2f} [get_ports {name}]")
            sdc.append(f"set_input_delay -clock {clock} -min {inputs[0] + latency:.2f} [get_ports {name}]")
        else:
            sdc.append(f"set_output_delay -clock {clock} -max {outputs[1] - latency:.2f} [get_ports {name}]")
            sdc.append(f"set_output_delay -clock {clock} -min {outputs[0] - latency:.2f} [get_ports {name}]")

    write_verilog(options.verilog, buses(pins))
    with open(options.sdc, "w") as stream:
        stream.write("\n".join(sdc) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
