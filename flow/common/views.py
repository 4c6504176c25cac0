import collections
import re
import pya

units = {
    "badajoz": [
        ("u_release", "release", 0xe15759),
        ("u_lb_write", "line buffer writer", 0x4e79a7),
        ("u_line_buffer", "line buffer", 0xc9a227),
        ("u_lb_read", "line buffer reader", 0x59a14f),
        ("u_raster_out", "raster output", 0x17becf),
        ("u_compare", "compare", 0xf28e2b),
        ("u_pattern_gen", "pattern generator", 0x000000),
        ("u_mismatch_log", "mismatch log", 0x9467bd),
        ("u_error_map", "error map", 0x8c564b),
        ("u_ring", "ring and counters", 0x1f7a7a),
    ],
    "sdi_link": [
        ("u_clocks", "clocks and resets", 0x000000),
        ("u_capture", "capture", 0xe15759),
        ("u_descramble", "descrambler", 0xc9a227),
        ("u_framer", "framer", 0x59a14f),
        ("u_decoder", "decoder", 0x4e79a7),
        ("u_ebuf", "elastic buffer", 0xf28e2b),
        ("u_ring", "ring", 0x9467bd),
    ],
}
metals = [
    ("Metal1", 0x9aa5b1),
    ("Metal2", 0x4e79a7),
    ("Metal3", 0x59a14f),
    ("Metal4", 0xf28e2b),
    ("Metal5", 0xe15759),
    ("TopMetal1", 0x6a3d9a),
]


def read_def(path, routing):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    config.produce_special_routing = False
    config.produce_routing = routing
    config.produce_via_geometry = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def placed_cells(layout):
    outline = layout.find_layer("OUTLINE")
    cells = []
    for inst in layout.top_cell().each_inst():
        name = inst.property("name")
        if name is None:
            continue
        box = inst.cell.bbox_per_layer(outline)
        if box.empty():
            box = inst.cell.bbox()
        cells.append((name.replace("\\", ""), inst.cell.name, box.transformed(inst.trans), inst.trans))
    return cells


def is_macro(master):
    return master.startswith("RM_") or master == "sdi_link"


def path_of(name):
    return re.split(r"[./]", name)


def output_pins():
    outputs = set()
    for path in lefs.split():
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.add((macro, pin))
    return outputs


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = []
    for statement in text[start:end].split(";")[1:]:
        statement = statement.split("+")[0].strip()
        if statement.startswith("-"):
            nets.append([(inst.replace("\\", ""), pin) for inst, pin in connection.findall(statement) if inst != "PIN"])
    return nets


# only registers, ties and macros keep their hierarchy in the netlist. a
# gate takes the unit of most of its loads, or else of most of its drivers,
# repeated until no label changes. macro pins give no vote because the SRAM
# wrappers hold no logic.
def label_cells(cells, nets, prefixes):
    outputs = output_pins()
    master = {name: cell_master for name, cell_master, box, trans in cells}
    label = {}
    for name in master:
        if path_of(name)[0] in prefixes:
            label[name] = path_of(name)[0]
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for pins in nets:
        sources = [inst for inst, pin in pins if (master.get(inst), pin) in outputs]
        sinks = [inst for inst, pin in pins if inst in master and (master[inst], pin) not in outputs]
        for source in sources:
            loads[source].extend(sink for sink in sinks if not is_macro(master[sink]))
            for sink in sinks:
                drivers[sink].append(source)
    for neighbours in (loads, drivers):
        while True:
            found = {}
            for name, others in neighbours.items():
                votes = collections.Counter(label[other] for other in others if other in label)
                if name not in label and votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            label.update(found)
    return label


def text_region(text, height):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, picture.dbu, height * picture.dbu / generator.dheight())
    return region.moved(-region.bbox().left, -region.bbox().bottom)


def add_text(text, x, y, height):
    canvas.shapes(layers["text"]).insert(text_region(text, height).moved(x, y))


def add_layer(key, colour):
    layers[key] = picture.layer(len(layers) + 1, 0)
    colours[key] = colour


# source layout
routed = view == "signals"
layout = read_def(source, routed)
top = layout.top_cell()
level = top.name
prefixes = [prefix for prefix, text, colour in units[level]]
cells = placed_cells(layout)
macros = [cell for cell in cells if is_macro(cell[1])]
die = top.bbox_per_layer(layout.find_layer("OUTLINE"))
width = int(image_width)
pixel = die.width() * 1.04 / width

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(level)
layers = {}
colours = {}
if routed:
    for name, colour in metals:
        add_layer(name, colour)
elif view == "eco":
    add_layer("removed diode", 0x9aa5b1)
    add_layer("diode", 0xe15759)
    add_layer("buffer", 0x4e79a7)
else:
    add_layer("partition", 0xececec)
    add_layer("partition SRAM", 0xd4d4d4)
    add_layer("other", 0xc8c8c8)
    for prefix, text, colour in units[level]:
        add_layer(prefix, colour)
        add_layer(prefix + " SRAM", (colour & 0xfefefe) // 2 + 0x7f7f7f)
add_layer("frame", 0x303030)
add_layer("die", 0x303030)
add_layer("text", 0x000000)

# signal wires
# only the top cell's own shapes are taken, so that cell pins, macro
# obstructions and vias stay out of the picture
if routed:
    for name, colour in metals:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name == name and info.datatype == 0:
                canvas.shapes(layers[name]).insert(top.shapes(index))

# cells by unit
# repair and clock tree buffers are drawn as other cells, because the tool
# names them
# cells of the antenna ECO
# each is drawn as a square of 12 pixels, since a diode is 1.44 um wide.
# The old layout's own antenna diodes, which the ECO replaces, are read
# from old, its DEF.
if view == "eco":
    marks = [(box, "diode" if master == "sg13g2_antennanp" else "buffer")
             for name, master, box, trans in cells if name.startswith(eco_prefix)]
    if old:
        marks += [(box, "removed diode") for name, master, box, trans in placed_cells(read_def(old, False))
                  if master == "sg13g2_antennanp" and name.startswith("antenna_diode_")]
    if not marks:
        raise RuntimeError("no cell named %s* in %s" % (eco_prefix, source))
    half = int(6 * pixel)
    counts = collections.Counter(kind for box, kind in marks)
    for box, kind in marks:
        centre = box.center()
        canvas.shapes(layers[kind]).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
elif not routed:
    missing = [prefix for prefix in prefixes if not any(path_of(cell[0])[0] == prefix for cell in cells)]
    if missing:
        raise RuntimeError("no cells of %s in %s" % (" ".join(missing), source))
    label = label_cells(cells, read_nets(source), prefixes)
    for name, master, box, trans in cells:
        if is_macro(master):
            unit = path_of(name)[0]
            canvas.shapes(layers[unit + " SRAM" if unit in prefixes else "partition"]).insert(box)
        elif re.match(r"^_\d+_$", name) or path_of(name)[0] in prefixes:
            canvas.shapes(layers[label.get(name, "other")]).insert(box)
        else:
            canvas.shapes(layers["other"]).insert(box)

# macro frames and names
for name, master, box, trans in macros:
    canvas.shapes(layers["frame"]).insert(box)
    words = path_of(name)
    add_text(words[1] if len(words) > 2 else words[0], box.left + int(6 * pixel), box.top - int(20 * pixel), 14 * pixel)

# partition SRAMs at the top
if level == "badajoz":
    inner = [cell for cell in placed_cells(read_def(partition, False)) if cell[1].startswith("RM_")]
    for name, master, box, trans in macros:
        if master != "sdi_link":
            continue
        for inner_name, inner_master, inner_box, inner_trans in inner:
            frame = inner_box.transformed(trans)
            canvas.shapes(layers["frame"]).insert(frame)
            if "partition SRAM" in layers:
                canvas.shapes(layers["partition SRAM"]).insert(frame)
            add_text(path_of(inner_name)[1], frame.left + int(5 * pixel), frame.top - int(17 * pixel), 12 * pixel)
canvas.shapes(layers["die"]).insert(die)

# legend
if routed:
    entries = [(name, name) for name, colour in metals if not canvas.shapes(layers[name]).is_empty()]
elif view == "eco":
    entries = [("diode", "diodes added (%d)" % counts["diode"]), ("buffer", "buffers added (%d)" % counts["buffer"])]
    if old:
        entries.append(("removed diode", "diodes taken out (%d)" % counts["removed diode"]))
else:
    entries = [(prefix, text) for prefix, text, colour in units[level]]
    entries.append(("other", "buffers and other cells"))
size = int(15 * pixel)
gap = int(8 * pixel)
x = die.left
y = die.bottom - 2 * gap - size
for key, text in entries:
    region = text_region(text, size)
    step = size + gap + region.bbox().width()
    if x + step > die.right and x > die.left:
        x = die.left
        y -= size + gap
    swatch = pya.Box(x, y, x + size, y + size)
    canvas.shapes(layers[key]).insert(swatch)
    canvas.shapes(layers["frame"]).insert(swatch)
    canvas.shapes(layers["text"]).insert(region.moved(x + size + gap // 2, y))
    x += step + 2 * gap

# image
display = pya.LayoutView()
display.show_layout(picture, False)
display.max_hier()
display.set_config("background-color", "#ffffff")
display.set_config("grid-visible", "false")
display.set_config("cell-box-visible", "false")
display.clear_layers()
for key in layers:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % picture.get_info(layers[key]).layer
    props.fill_color = colours[key]
    props.frame_color = colours[key]
    props.dither_pattern = 1 if key in ("frame", "die") else 0
    props.width = 2 if key == "frame" else 1
    display.insert_layer(display.end_layers(), props)
margin = int(0.02 * die.width())
target = pya.Box(die.left - margin, y - gap - margin, die.right + margin, die.top + margin).to_dtype(picture.dbu)
display.save_image_with_options(image, width, int(width * target.height() / target.width()), 0, 2, 0, target, False)
