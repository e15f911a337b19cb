#!/usr/bin/env python3
"""Static IR drop maps of frontage_ipf at 1.25 times the workload's power, from the sign-off voltage files."""

import argparse
import csv
import glob
import gzip
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

RAILS = (("VDD", "power"), ("VSS", "ground"))
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# asap7's typical corner, which sign-off's power uses when power.corner is unset
DEFAULT_CORNER = "TT"

MAP_BINS = 160
BIN_PIXELS = 2
BAR_PIXELS = 10
CROSS_PIXELS = 6
EMPTY = (235, 235, 235)
OVER = (255, 0, 255)
RAMP = ((0.0, (40, 20, 90)), (0.25, (50, 110, 220)), (0.5, (40, 190, 130)),
        (0.75, (240, 200, 40)), (1.0, (200, 30, 30)))


# Caption font, 5 x 7 pixels a character
GLYPHS = {
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("####.", "....#", "....#", ".###.", "....#", "....#", "####."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": (".###.", "#....", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "....#", ".###."),
    "A": (".###.", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"),
    "B": ("####.", "#...#", "#...#", "####.", "#...#", "#...#", "####."),
    "C": (".###.", "#...#", "#....", "#....", "#....", "#...#", ".###."),
    "D": ("####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."),
    "E": ("#####", "#....", "#....", "####.", "#....", "#....", "#####"),
    "F": ("#####", "#....", "#....", "####.", "#....", "#....", "#...."),
    "G": (".###.", "#...#", "#....", "#.###", "#...#", "#...#", ".####"),
    "H": ("#...#", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"),
    "I": (".###.", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "K": ("#...#", "#..#.", "#.#..", "##...", "#.#..", "#..#.", "#...#"),
    "L": ("#....", "#....", "#....", "#....", "#....", "#....", "#####"),
    "M": ("#...#", "##.##", "#.#.#", "#.#.#", "#...#", "#...#", "#...#"),
    "N": ("#...#", "##..#", "#.#.#", "#..##", "#...#", "#...#", "#...#"),
    "O": (".###.", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."),
    "P": ("####.", "#...#", "#...#", "####.", "#....", "#....", "#...."),
    "R": ("####.", "#...#", "#...#", "####.", "#.#..", "#..#.", "#...#"),
    "S": (".####", "#....", "#....", ".###.", "....#", "....#", "####."),
    "T": ("#####", "..#..", "..#..", "..#..", "..#..", "..#..", "..#.."),
    "U": ("#...#", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."),
    "V": ("#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."),
    "W": ("#...#", "#...#", "#...#", "#.#.#", "#.#.#", "#.#.#", ".#.#."),
    "X": ("#...#", "#...#", ".#.#.", "..#..", ".#.#.", "#...#", "#...#"),
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    ",": (".....", ".....", ".....", ".....", ".##..", "..#..", ".#..."),
    "%": ("##...", "##..#", "...#.", "..#..", ".#...", "#..##", "...##"),
    "(": ("...#.", "..#..", ".#...", ".#...", ".#...", "..#..", "...#."),
    ")": (".#...", "..#..", "...#.", "...#.", "...#.", "..#..", ".#..."),
    "-": (".....", ".....", ".....", "#####", ".....", ".....", "....."),
    " ": (".....", ".....", ".....", ".....", ".....", ".....", "....."),
}


class InputError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/frontage_ipf/ir",
                        help="sign-off's ir folder with NET.voltage.csv")
    parser.add_argument("--out", default="build/ir_maps")
    parser.add_argument("--config", default="signoff/frontage_ipf.toml")
    parser.add_argument("--supply", type=float, help="supply in volts, instead of the power corner's")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply at the scaled power")
    parser.add_argument("--sram", help="voltage files of the SRAMs' share (scripts/ir_sram.tcl), to hold each SRAM "
                                       "at exactly its stated power")
    parser.add_argument("--sram-power", metavar="TSV", help="write each SRAM's share of power for scripts/ir_sram.tcl "
                                                            "and stop")
    parser.add_argument("--instances", default="build/signoff/frontage_ipf/power/instances.tsv",
                        help="sign-off's power of each instance")
    return parser.parse_args()


# Supply
# Sign-off powers every instance at the nom_voltage of the power corner's
# Liberty, unless power.volts names another, and takes the drop on both
# rails as a share of that.
def nominal_voltage(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    values = set()
    for path in glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{corner}_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
                if match:
                    values.add(float(match[1]))
                    break
    if len(values) != 1:
        raise InputError(f"the {corner} Liberty files under {platform} give nom_voltage {sorted(values) or 'nowhere'}")
    return values.pop()


def load_config(path):
    """The configuration with its included files, whose [power] tables add up."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        part = load_config(other)
        config["power"] = part.get("power", {}) | config.get("power", {})
        if "corner" in part:
            config.setdefault("corner", part["corner"])
    return config


def corner_supply(config_path):
    config = load_config(config_path)
    if "corner" in config:
        raise InputError(f"{config_path} lists its own corners; give --supply")
    power = config.get("power", {})
    corner = power.get("corner", DEFAULT_CORNER)
    if "VDD" in power.get("volts", {}):
        return float(power["volts"]["VDD"]), f"power.volts.VDD of {config_path}"
    return nominal_voltage(corner), f"nom_voltage of the kit's {corner} Liberty, the power corner"


def report_supply(ir_folder):
    """The supply that sign-off divided by, from its worst drop in mV and in percent."""
    path = os.path.join(os.path.dirname(os.path.normpath(ir_folder)), "report.json")
    if not os.path.isfile(path):
        return None, path
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    millivolts, percent = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
    if not millivolts or not percent:
        return None, path
    return millivolts / 10.0 / percent, path


# SRAM share
# Sign-off powers each SRAM with its stated figure plus the switching of its
# pins, and the scaled map would scale both. The share written here is what
# each SRAM draws beyond its stated figure at the scaled power.
def write_sram_power(options):
    config = load_config(options.config)
    stated = config.get("power", {}).get("macro_mw", {})
    if not stated:
        raise InputError(f"{options.config} and its includes state no power.macro_mw")
    if not os.path.isfile(options.instances):
        raise InputError(f"{options.instances} is missing")
    rows = []
    with open(options.instances, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in stated:
                signoff = float(row["total_w"]) + stated[row["cell"]] / 1e3
                rows.append((row["instance"], row["cell"], signoff, options.scale * signoff - stated[row["cell"]] / 1e3))
    if not rows:
        raise InputError(f"{options.instances} holds no instance of {', '.join(stated)}")
    os.makedirs(os.path.dirname(os.path.abspath(options.sram_power)), exist_ok=True)
    with open(options.sram_power, "w") as stream:
        for instance, _, _, share in rows:
            stream.write(f"{instance}\t{share:.6e}\n")
    for instance, cell, signoff, share in rows:
        print(f"{instance} ({cell}): {1e3 * signoff:.3f} mW in sign-off, {1e3 * share:.3f} mW beyond its stated "
              f"{stated[cell]:g} mW at {options.scale:g} times")
    return 0


# Voltage files
def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            raise InputError(f"{path} is empty")
        if [name.strip() for name in header] != HEADER:
            raise InputError(f"{path}:1 has the header {header}, not {HEADER}")
        for row in rows:
            line = rows.line_num
            if len(row) != len(HEADER):
                raise InputError(f"{path}:{line} has {len(row)} fields instead of {len(HEADER)}")
            try:
                x, y, volts = (float(value) for value in row[3:6])
            except ValueError:
                raise InputError(f"{path}:{line} has a location or voltage that is not a number: {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path}:{line} holds a value that is not finite: {','.join(row)}")
            nodes.append((row[0], row[1], x, y, volts))
    if not nodes:
        raise InputError(f"{path} has a header and no nodes")
    return nodes


# PNG
def colour(share):
    if share is None:
        return EMPTY
    if share > 1.0:
        return OVER
    share = max(share, 0.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def caption(lines, width):
    """Rows of pixels that write the lines in black on white."""
    rows = [[(255, 255, 255)] * width for _ in range(2)]
    for text in lines:
        block = [[(255, 255, 255)] * width for _ in range(9)]
        for index, character in enumerate(text.upper()):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    x = 2 + 6 * index + column
                    if bit == "#" and x < width:
                        block[row + 1][x] = (0, 0, 0)
        rows += block
    return rows


def draw_map(path, nodes, drops, limit, marked, lines):
    """Worst scaled drop in each bin, north up, on a fixed scale from 0 to the limit, with a cross on one node
    and the lines written under it."""
    xs = [node[2] for node in nodes]
    ys = [node[3] for node in nodes]
    left, bottom = min(xs), min(ys)
    span = max(max(xs) - left, max(ys) - bottom, 1e-6)
    step = span / MAP_BINS
    columns = max(1, math.ceil((max(xs) - left) / step + 1e-9))
    rows = max(1, math.ceil((max(ys) - bottom) / step + 1e-9))
    worst = [[None] * columns for _ in range(rows)]
    for (_, _, x, y, _), drop in zip(nodes, drops):
        column = min(columns - 1, int((x - left) / step))
        row = min(rows - 1, int((y - bottom) / step))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            share = None if worst[row][column] is None else worst[row][column] / limit
            line += [colour(share)] * BIN_PIXELS
        pixels += [list(line) for _ in range(BIN_PIXELS)]

    _, _, x, y, _ = nodes[marked]
    centre_x = min(columns - 1, int((x - left) / step)) * BIN_PIXELS + BIN_PIXELS // 2
    centre_y = (rows - 1 - min(rows - 1, int((y - bottom) / step))) * BIN_PIXELS + BIN_PIXELS // 2
    for offset in range(-CROSS_PIXELS, CROSS_PIXELS + 1):
        for px, py in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
            if 0 <= px < columns * BIN_PIXELS and 0 <= py < rows * BIN_PIXELS:
                pixels[py][px] = (0, 0, 0)

    # Colour bar from 0 to 110% of the limit, with a black tick at the limit
    width = columns * BIN_PIXELS
    pixels += [[(255, 255, 255)] * width] * 4
    bar = [colour(1.1 * index / max(width - 1, 1)) for index in range(width)]
    tick = min(width - 1, round((width - 1) / 1.1))
    for _ in range(BAR_PIXELS):
        line = list(bar)
        line[tick] = (0, 0, 0)
        pixels.append(line)
    pixels += caption(lines, width)
    write_png(path, pixels)


def main():
    options = arguments()
    if options.sram_power:
        try:
            return write_sram_power(options)
        except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL sram: {error}")
            return 1
    os.makedirs(options.out, exist_ok=True)
    failures = 0

    def verdict(passed, name, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    try:
        if options.supply:
            supply, source = options.supply, "--supply"
        else:
            supply, source = corner_supply(options.config)
        derived, report = report_supply(options.ir)
        if derived is not None:
            agrees = abs(derived / supply - 1) <= 0.01
            verdict(agrees, "supply", f"{supply:.3f} V from {source}; sign-off's {report} implies {derived:.3f} V")
        else:
            print(f"supply: {supply:.3f} V from {source}, not compared, since {report} has no IR figures")
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        verdict(False, "supply", str(error))
        return 1

    sram = "each SRAM at exactly its stated power" if options.sram else "the SRAMs scaled with the rest"
    summary = [f"Static IR drop at {options.scale:g} times the workload's power, {sram}, from {options.ir}",
               f"Supply {supply:.3f} V ({source}), limit {options.limit:g}% per rail",
               "",
               f"{'rail':<6}{'nodes':>9}{'workload mV':>13}{'workload %':>12}{'scaled mV':>11}{'scaled %':>10}"
               f"{'margin %':>10}  worst node"]
    for rail, kind in RAILS:
        path = os.path.join(options.ir, f"{rail}.voltage.csv")
        try:
            nodes = read_voltages(path)
            if options.sram:
                sram_path = os.path.join(options.sram, f"{rail}.voltage.csv")
                sram_nodes = read_voltages(sram_path)
                if [node[:4] for node in sram_nodes] != [node[:4] for node in nodes]:
                    raise InputError(f"{sram_path} holds other nodes than {path}")
        except (InputError, OSError, UnicodeDecodeError) as error:
            verdict(False, rail, str(error))
            summary.append(f"{rail:<6}{'-':>9}  not read: {error}")
            continue

        # A static grid is linear, so every drop grows with the current, and
        # the SRAMs' share beyond their stated power comes off again.
        workload = [supply - volts if kind == "power" else volts for *_, volts in nodes]
        drops = [options.scale * drop for drop in workload]
        if options.sram:
            drops = [drop - (supply - node[4] if kind == "power" else node[4]) for drop, node in zip(drops, sram_nodes)]
        shares = [100.0 * drop / supply for drop in drops]
        worst = max(range(len(nodes)), key=lambda index: drops[index])
        worst_workload = max(workload)
        instance, terminal, x, y, _ = nodes[worst]
        picture = os.path.join(options.out, f"{rail}.png")
        draw_map(picture, nodes, shares, options.limit, worst,
                 [f"{rail} worst {1e3 * drops[worst]:.2f} mV, {shares[worst]:.2f}% at {options.scale:g}x power",
                  f"at the cross, ({x:.1f}, {y:.1f}) um",
                  f"margin {options.limit - shares[worst]:.2f} points to {options.limit:g}%"])
        where = f"{instance}/{terminal} ({x:g}, {y:g})"
        summary.append(f"{rail:<6}{len(nodes):>9}{1e3 * worst_workload:>13.2f}{100.0 * worst_workload / supply:>12.2f}"
                       f"{1e3 * drops[worst]:>11.2f}{shares[worst]:>10.2f}{options.limit - shares[worst]:>10.2f}  {where}")
        verdict(shares[worst] <= options.limit, rail,
                f"{1e3 * drops[worst]:.2f} mV, {shares[worst]:.2f}% of {supply:.3f} V at {options.scale:g}x "
                f"(limit {options.limit:g}%, margin {options.limit - shares[worst]:.2f} points), at {where}, "
                f"{len(nodes)} nodes, map {picture}")

    summary += ["", f"Maps: worst scaled drop per bin on a fixed scale from 0 to {options.limit:g}%, "
                    "magenta over the limit, grey without nodes. The black cross marks the worst node and the "
                    "black tick on the bar the limit."]
    with open(os.path.join(options.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
