#!/usr/bin/env python3
"""Reads the delivered GDS of frontage_ipf back and holds it to the platform's layer map and the LEF."""

import argparse
import glob
import re
import sys

import klayout.db as db

BLOCK = "frontage_ipf"
# The SRAMs are abstracts without layout in the kit.
EMPTY_ALLOWED = re.compile(r"fakeram.*")
VIA_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the delivered LEF")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--cells", required=True, help="glob of the kit's cell GDS files")
    return parser.parse_args()


def layer_map(path):
    """The LEF/DEF layer map of the technology, name to (layer, datatype)."""
    with open(path) as stream:
        text = stream.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not lefdef:
        raise SystemExit(f"FAIL layers: no LEF/DEF layer map in {path}")
    mapped = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef[1]):
        mapped[name] = (int(layer), int(datatype))
    return mapped


def lef_macro(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["USE"] and words[1] not in ("SIGNAL", "CLOCK"):
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                pins[pin] = (layer, [float(value) for value in words[1:5]])
    return size, pins


def main():
    options = arguments()
    failures = 0

    def verdict(passed, name, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    mapped = layer_map(options.lyt)
    size, pins = lef_macro(options.lef)
    layout = db.Layout()
    layout.read(options.gds)

    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [BLOCK], "top cell", f"{options.gds} has the top cells {tops}")
    top = layout.cell(BLOCK)
    if top is None:
        return 1

    box = top.dbbox()
    outline = (box.width(), box.height())
    verdict(size is not None and all(abs(a - b) < 0.001 for a, b in zip(outline, size)),
            "outline", f"GDS {outline[0]:g} x {outline[1]:g} um, LEF {size}")

    # Layers
    kit = set()
    for path in glob.glob(options.cells):
        cells = db.Layout()
        cells.read(path)
        kit |= {(info.layer, info.datatype) for info in (cells.get_info(index) for index in cells.layer_indexes())}
    allowed = set(mapped.values()) | kit
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            used[(info.layer, info.datatype)] = index
    foreign = sorted(set(used) - allowed)
    verdict(not foreign, "layers", f"{len(used)} layers with shapes, outside the platform's map and the cells' layers: "
            f"{', '.join(f'{layer}/{datatype}' for layer, datatype in foreign) or 'none'}")

    missing_vias = [name for name in VIA_LAYERS if mapped.get(name) not in used]
    verdict(not missing_vias, "vias", f"via layers without shapes: {', '.join(missing_vias) or 'none'}")

    # Pin labels
    labels = {}
    for name, (layer, datatype) in mapped.items():
        if name.endswith(".LABEL") and (layer, datatype) in used:
            for shape in top.shapes(used[(layer, datatype)]).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((name[:-6], shape.text.x * layout.dbu, shape.text.y * layout.dbu))
    unlabelled = []
    for pin, (layer, rect) in sorted(pins.items()):
        x0, y0, x1, y1 = rect
        if not any(label_layer == layer and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                   for label_layer, x, y in labels.get(pin, [])):
            unlabelled.append(pin)
    verdict(not unlabelled, "labels", f"{len(pins)} signal pins of the LEF, {len(unlabelled)} without a label on their "
            f"layer and rectangle{': ' + ', '.join(unlabelled[:5]) if unlabelled else ''}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not EMPTY_ALLOWED.fullmatch(name)]
    verdict(not unexpected, "cells", f"{layout.cells()} cells; empty: {', '.join(empty) or 'none'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
