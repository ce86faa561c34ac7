import pya

# shapes, layout and congestion are file names given by klayout -rd

# layer number, colour, dither (0 solid, 1 hollow, 2 hatched)
STYLES = {
    "die": (1, 0x000000, 1),
    "core": (2, 0x808080, 1),
    "cell": (3, 0x9aa7b8, 0),
    "region": (4, 0x1a9641, 1),
    "macro": (5, 0x2c5aa0, 2),
    "pin_edge": (6, 0xd7191c, 0),
    "pin": (7, 0xd7191c, 0),
}
UNITS = {"passthru": 0x1a9641, "ahb_regs": 0x7b3294, "cdc": 0xc2a5cf, "tile_queue": 0xe66101,
         "payload_queue": 0xfdb863, "tile_seq": 0x8c510a, "synth": 0xbf812d, "packer": 0xd01c8b,
         "alloc": 0x0571b0, "hdr_cache": 0x4dac26, "axi_wr": 0x404040}
UNIT_LAYER = 40
LABEL_LAYER = 60
# upper bound of each bin of usage over capacity
CONGESTION = [(0.50, 0x1a9641), (0.70, 0xa6d96a), (0.85, 0xfee08b), (1.00, 0xfdae61), (99.0, 0xd7191c)]
CONGESTION_LAYER = 20


def load(path):
    rows = []
    with open(path) as lines:
        for line in lines:
            kind, *fields = line.rstrip("\n").split("\t")
            box = pya.DBox(*(float(value) for value in fields[:4]))
            rows.append((kind, box, fields[4:]))
    return rows


def add_layer(view, number, color, dither, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def render(rows, out, with_congestion):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fce")
    layer = {name: layout.layer(number, 0) for name, (number, _, _) in STYLES.items()}
    centres = {}
    for kind, box, extra in rows:
        if kind == "gcell":
            if with_congestion:
                ratio = float(extra[0])
                index = next(i for i, (limit, _) in enumerate(CONGESTION) if ratio <= limit)
                top.shapes(layout.layer(CONGESTION_LAYER + index, 0)).insert(box)
        elif kind == "cell":
            if with_congestion:
                continue
            unit = extra[0] if extra and extra[0] in UNITS else ""
            if unit:
                top.shapes(layout.layer(UNIT_LAYER + list(UNITS).index(unit), 0)).insert(box)
                sums = centres.setdefault(unit, [0.0, 0.0, 0])
                sums[0] += box.center().x
                sums[1] += box.center().y
                sums[2] += 1
            else:
                top.shapes(layer["cell"]).insert(box)
        else:
            top.shapes(layer[kind]).insert(box)
            if kind == "macro":
                width = min(1.2, box.width() / 4)
                left = box.left if extra[0] == "west" else box.right - width
                top.shapes(layer["pin_edge"]).insert(pya.DBox(left, box.bottom, left + width, box.top))

    # each unit's name at the centre of its registers
    for unit, (x, y, count) in centres.items():
        text = pya.DText(unit, pya.DTrans(x / count, y / count))
        text.size = 6.0
        top.shapes(layout.layer(LABEL_LAYER, 0)).insert(text)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "3")
    view.show_layout(layout, False)
    view.clear_layers()
    if with_congestion:
        for index, (_, color) in enumerate(CONGESTION):
            add_layer(view, CONGESTION_LAYER + index, color, 0)
    else:
        add_layer(view, *STYLES["cell"])
        for index, color in enumerate(UNITS.values()):
            add_layer(view, UNIT_LAYER + index, color, 0)
    for name in ("region", "macro", "pin_edge", "pin", "core", "die"):
        number, color, dither = STYLES[name]
        if with_congestion and name == "macro":
            dither = 1
        add_layer(view, number, color, dither, 2 if name in ("die", "macro", "region") else 1)
    add_layer(view, LABEL_LAYER, 0x000000, 0)

    view.max_hier()
    view.zoom_fit()
    view.update_content()
    die = next(box for kind, box, _ in rows if kind == "die")
    width = 1600
    view.save_image(out, width, int(width * die.height() / die.width()) + 20)


rows = load(shapes)
render(rows, layout, False)
if any(kind == "gcell" for kind, _, _ in rows):
    render(rows, congestion, True)
