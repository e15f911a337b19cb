# Layout picture of a placed or routed DEF
#   klayout -zz -r flow/snapshot.py -rd def_file=... -rd png_file=...             placed: cells, taps and SRAMs
#   klayout -zz -r flow/snapshot.py -rd def_file=... -rd png_file=... -rd wires=1 routed: SRAMs, the cell area as a
#                                                                                  tint, and the wires of M4 to M7
#   klayout -zz -r flow/snapshot.py -rd def_file=... -rd png_file=... -rd units=1 unit map: SRAMs, each unit's cells
#                                                                                  in a colour of its own, and the
#                                                                                  M8 and M9 straps, with a legend
# The grid's straps are left out of the first two, so that the placement or the routing shows.

import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
srams = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
routed = "wires" in globals() and wires == "1"
unit_map = "units" in globals() and units == "1"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [kit + "asap7_tech_1x_201209.lef"] + \
    [kit + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")] + \
    [kit + name + ".lef" for name in srams]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = not unit_map
options.lefdef_config.produce_special_routing = unit_map
options.lefdef_config.produce_via_geometry = not unit_map
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Units
# Legend order, instance prefix and colour. The contexts come before the
# rest of the scheduler, so that they match first.
unit_classes = [
    ("fetch ingress", ("u_fetch_ingress",), 0xfff99379),
    ("footprint recorder", ("u_footprint_recorder",), 0xff875692),
    ("stream index", ("u_stream_index",), 0xff00a3a3),
    ("history buffer", ("u_history_buffer",), 0xffa1caf1),
    ("window table", ("u_window_table",), 0xffdcd300),
    ("contexts", ("u_replay_scheduler.gen_context",), 0xff008856),
    ("scheduler", ("u_replay_scheduler",), 0xff8db600),
    ("prefetch filter", ("u_prefetch_filter",), 0xfff38400),
    ("issue queue", ("u_issue_queue",), 0xffe68fac),
    ("L2 request ports", ("u_l2_request_port",), 0xff882d17),
    ("AHB registers", ("u_ahb_registers",), 0xfff3c300),
    ("config crossing", ("u_config_crossing",), 0xff654522),
    ("status crossing", ("u_status_crossing",), 0xffc2b280),
    ("reset sync", ("u_reset_sync",), 0xff000000),
]
flow_buffers = len(unit_classes)
gate_number = re.compile(r"_\d+_$")


def unit_of(name):
    if gate_number.match(name):
        return None
    for index, (label, prefixes, colour) in enumerate(unit_classes):
        if name.startswith(prefixes):
            return index
    return flow_buffers


# Synthesis flattens the block, and most gates keep only a number
# (_123456_). Such a gate takes the unit that most of its neighbours have,
# spreading out from the named registers. Clock, scan and nets of more than
# 40 pins are left out, so that the spread follows the logic and not the
# scan chains or the trees. KLayout does not keep the nets' pins, so they
# are read from the DEF text.
def gate_units():
    neighbours = collections.defaultdict(list)
    pins = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS "):
                break
        for line in text:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[0] == "-":
                pins = []
                words = words[2:]
            elif pins is None:
                continue
            ends = [words.index(mark) for mark in ("+", ";") if mark in words]
            for position, word in enumerate(words[:min(ends, default=len(words))]):
                if word == "(" and words[position + 1] != "PIN" and words[position + 2] not in ("CLK", "SI", "SE"):
                    pins.append(words[position + 1].replace("\\", ""))
            if ends:
                if 1 < len(pins) <= 40:
                    for name in pins:
                        neighbours[name].extend(other for other in pins if other != name)
                pins = None

    units_found = {}
    for name in neighbours:
        unit = unit_of(name)
        if unit is not None and unit != flow_buffers:
            units_found[name] = unit
    waiting = [name for name in neighbours if name not in units_found]
    while waiting:
        found = {}
        for name in waiting:
            votes = collections.Counter(units_found[other] for other in neighbours[name] if other in units_found)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units_found.update(found)
        waiting = [name for name in waiting if name not in units_found]
    return units_found


# Picture layout
# Cells, taps and SRAMs are drawn as filled boxes in a flat layout.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
cell_layer = picture.layer(1, 0)
tap_layer = picture.layer(2, 0)
sram_layer = picture.layer(3, 0)
die_layer = picture.layer(4, 0)
wire_layers = {"M4": picture.layer(14, 0), "M5": picture.layer(15, 0),
               "M6": picture.layer(16, 0), "M7": picture.layer(17, 0)}

# Layers are drawn in the order of their numbers, so the flow buffers lie
# under the units and the straps over everything.
unit_layers = [picture.layer(101 + index, 0) for index in range(flow_buffers)] + [picture.layer(100, 0)]
strap_layers = {"VDD": picture.layer(200, 0), "VSS": picture.layer(201, 0)}
text_layer = picture.layer(50, 0)

gates = gate_units() if unit_map else {}
name_key = options.lefdef_config.instance_property_name
unit_cells = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(srams):
        target = sram_layer
    elif name.startswith("TAPCELL"):
        if unit_map:
            continue
        target = cell_layer if routed else tap_layer
    elif "_ASAP7_75t_" in name and not name.startswith("FILLER"):
        target = cell_layer
        if unit_map:
            instance_name = instance.property(name_key)
            unit = unit_of(instance_name)
            if unit is None:
                unit = gates.get(instance_name, flow_buffers)
            target = unit_layers[unit]
            unit_cells[unit] += 1
    else:
        continue
    canvas.shapes(target).insert(instance.bbox())

# Wires come in on layers named after the metal, alone or with ".NET", and
# the grid on the bare metal's name, with the net's name as a property.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name == "OUTLINE":
        for shape in top.shapes(layer_index).each():
            canvas.shapes(die_layer).insert(shape.bbox())
        continue
    metal = info.name.split(".")[0]
    if routed and metal in wire_layers and info.name in (metal, metal + ".NET"):
        canvas.shapes(wire_layers[metal]).insert(top.shapes(layer_index))
    if unit_map and info.name in ("M8", "M9"):
        for shape in top.shapes(layer_index).each():
            net = shape.property(options.lefdef_config.net_property_name)
            if net not in strap_layers:
                continue
            box = shape.bbox()
            centre = box.center()
            if box.width() > box.height():
                line = db.Box(box.left, centre.y - 1, box.right, centre.y + 1)
            else:
                line = db.Box(centre.x - 1, box.bottom, centre.x + 1, box.top)
            canvas.shapes(strap_layers[net]).insert(line)

# Legend
# One square and name a line, to the right of the die
die = canvas.bbox_per_layer(die_layer)
if unit_map:
    labels = [label for label, prefixes, colour in unit_classes] + ["flow buffers"]
    for index, label in enumerate(labels):
        print("%-20s %7d cells" % (label, unit_cells[index]))
    legend = list(zip(unit_layers, labels)) + [(sram_layer, "SRAM macros"),
                                              (strap_layers["VDD"], "M8/M9 VDD"), (strap_layers["VSS"], "M8/M9 VSS")]
    step = 9000
    left = die.right + 5000
    for row, (target, label) in enumerate(legend):
        bottom = die.top - (row + 1) * step
        canvas.shapes(target).insert(db.Box(left, bottom, left + 5000, bottom + 5000))
        text = db.Text(label, db.Trans(left + 8000, bottom + 2500))
        text.valign = db.VAlign.VAlignCenter
        canvas.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.show_layout(picture, True)
cells = (0xffdfe3e8, 0xffdfe3e8, 0) if routed else (0xff9aa5b1, 0xff7b8794, 0)
styles = {1: cells, 2: (0xffc0392b, 0xffc0392b, 0),
          3: (0xff1f5fa8, 0xff133c6b, 0), 4: (0xffffffff, 0xff000000, 1),
          14: (0xff2e8b57, 0xff2e8b57, 0), 15: (0xffd2691e, 0xffd2691e, 0),
          16: (0xff8e44ad, 0xff8e44ad, 0), 17: (0xffc0392b, 0xffc0392b, 0),
          100: (0xffc8c8c8, 0xffc8c8c8, 0),
          200: (0xffe06060, 0xffe06060, 0), 201: (0xff6060e0, 0xff6060e0, 0)}
for index, (label, prefixes, colour) in enumerate(unit_classes):
    styles[101 + index] = (colour, colour, 0)
if unit_map:
    styles[3] = (0xff3c4650, 0xff000000, 0)

# The legend's text takes the configured text colour. Its layer gets a white
# frame, which hides the mark that KLayout draws at each text's origin.
styles[50] = (0xffffffff, 0xffffffff, 1)
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame, pattern = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
if unit_map:
    extent = (die + db.Box(die.right, die.bottom, die.right + 95000, die.top)).enlarged(2000)
    view.zoom_box(extent.to_dtype(picture.dbu))
    view.save_image_with_options(png_file, 640, round(640 * extent.height() / extent.width()), 0, 1, 0, db.DBox(), False)
else:
    view.zoom_box(canvas.dbbox())
    view.save_image_with_options(png_file, 900, 600, 0, 3, 0, db.DBox(), False)
