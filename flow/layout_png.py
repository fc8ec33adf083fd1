import fnmatch
import os
import re
import sys

UNIT = re.compile(r"\\?([A-Za-z][A-Za-z0-9_]*)")
BUFFER = re.compile(r"(rebuffer|split|input|output|wire|max_|place|load_slew|scan_en_port)")
PALETTE = [0xd03030, 0x2080e0, 0x20a040, 0xe09000, 0x9040c0, 0x00a0a0, 0xc06080, 0x808000]
MARK_PALETTE = [0xff00ff, 0x000000, 0xffd000]


# Two passes: 'dump' in OpenROAD's Python writes the boxes, 'draw' in KLayout's Python renders them
def dump(db_path, boxes_path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    units = os.environ.get("PICTURE_UNITS", "").split()
    # PATTERN or PATTERN=GROUP: instances drawn as marked, in the group's own colour if named.
    marked = [entry.partition("=") for entry in os.environ.get("PICTURE_MARK", "").split()]
    lines = []
    die = block.getDieArea()
    lines.append(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        lines.append(f"blockage {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        name = inst.getName()
        if master.getType() == "CORE_SPACER":
            continue
        mark = next((group for pattern, _, group in marked if fnmatch.fnmatchcase(name, pattern)), None)
        if mark is not None:
            kind = f"marked_{mark}" if mark else "marked"
        elif master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            kind = "tap"
        elif re.match(r"(SDFH|DFF|DLL|ICG)", master.getName()):
            first = UNIT.match(name).group(1)
            kind = next((unit.split("=")[1] for unit in units if unit.split("=")[0] == first), "flops")
        elif BUFFER.match(name):
            kind = "buffers"
        else:
            kind = "logic"
        lines.append(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    open(boxes_path, "w").write("\n".join(lines) + "\n")


def draw(boxes_path, png_path, width, height):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    # Marked cells are drawn at least 1/150 of the die's width across, so that a single buffer shows.
    smallest = 0
    for line in open(boxes_path):
        kind, *coords = line.split()
        coords = [int(value) for value in coords]
        if kind == "die":
            smallest = (coords[2] - coords[0]) // 150
        if kind not in layers:
            layers[kind] = layout.layer(kdb.LayerInfo(len(layers) + 1, 0, kind))
        box = kdb.Box(*coords)
        if kind.startswith("marked") and box.width() < smallest:
            box = box.enlarged((smallest - box.width()) // 2, max(0, (smallest - box.height()) // 2))
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    fixed = {"die": (0x000000, 1), "blockage": (0xe0a000, 9), "macro": (0x606060, 5), "tap": (0xd0d0d0, 0),
             "logic": (0xb8b8b8, 0), "buffers": (0x404040, 0), "flops": (0x00a0a0, 0), "marked": (0xff00ff, 0)}
    units = []
    for unit in os.environ.get("PICTURE_UNITS", "").split():
        if unit.split("=")[1] not in units:
            units.append(unit.split("=")[1])
    for index, unit in enumerate(units):
        fixed[unit] = (PALETTE[index % len(PALETTE)], 0)
    marks = sorted(kind for kind in layers if kind.startswith("marked_"))
    for index, kind in enumerate(marks):
        fixed[kind] = (MARK_PALETTE[index % len(MARK_PALETTE)], 0)
    order = ["logic", "buffers", "tap", "flops"] + units + ["marked"] + marks + ["macro", "blockage", "die"]
    for kind in (k for k in order if k in layers):
        color, pattern = fixed[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{kind}"
        props.source_layer_index = layers[kind]
        props.fill_color = props.frame_color = color
        props.dither_pattern = pattern
        props.name = kind
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, height)
    print("legend: " + ", ".join(f"{kind} #{fixed[kind][0]:06x}" for kind in order if kind in layers))


if __name__ == "__main__":
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
