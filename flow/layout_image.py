# Layout picture from a DEF

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours of the die outline, macros, standard cells and spare cells, and of
# the signal routing layers when the wires are drawn
COLOURS = {"die": 0x202020, "macro": 0x9a9a9a, "cell": 0x3c6fb0, "spare": 0xd03020, "overflow": 0xf0a000}
WIRE_COLOURS = {"met1": 0x3060ff, "met2": 0xe03060, "met3": 0x20a040, "met4": 0xb060e0}

# Global-routing cells with overflow, from the router's congestion report
MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")


def main():
    arguments = sys.argv[1:]
    marker_path = None
    wires = False
    while arguments[0].startswith("--"):
        if arguments[0] == "--overflow":
            marker_path = arguments[1]
            arguments = arguments[2:]
        elif arguments[0] == "--wires":
            wires = True
            arguments = arguments[1:]
        else:
            sys.exit(f"layout_image: unknown option {arguments[0]}")
    def_path, image_path = arguments[0], arguments[1]
    lef_paths = arguments[2:]

    # Read the DEF with the kit's LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    print(f"layout_image: reading {def_path}")
    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    # Take each cell's size from its LEF, since the DEF reader leaves cells empty
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))

    # Draw each instance as its box, and the die as its outline
    image = db.Layout()
    image.dbu = source.dbu
    cell = image.create_cell("placement")
    layers = {kind: image.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
    outline = source.find_layer("OUTLINE")
    if outline is not None:
        for shape in top.shapes(outline).each():
            cell.shapes(layers["die"]).insert(shape.polygon)
    for instance in top.each_inst():
        master = instance.cell.name
        name = str(instance.property(1) or "")
        if master not in sizes:
            continue
        if master.startswith("sky130_sram"):
            kind = "macro"
        elif name.startswith("spare_"):
            kind = "spare"
        elif wires:
            continue
        else:
            kind = "cell"
        cell.shapes(layers[kind]).insert(sizes[master].transformed(instance.trans))

    # With the wires drawn, the standard cells and fill are left out, since
    # they would cover the core. Copy the routed wires of each signal layer (the DEF's routing shapes,
    # which the reader puts on a layer named as the LEF's)
    colours = dict(COLOURS)
    if wires:
        copied = 0
        for index in source.layer_indexes():
            info = source.get_info(index)
            if info.name in WIRE_COLOURS:
                target = layers.setdefault(info.name, image.layer(len(layers) + 1, 0))
                cell.shapes(target).insert(top.shapes(index))
                colours[info.name] = WIRE_COLOURS[info.name]
                copied += top.shapes(index).size()
        if not copied:
            sys.exit(f"layout_image: no routed wires on {', '.join(WIRE_COLOURS)} in {def_path}")
        print(f"layout_image: {copied} wire shapes drawn")

    # Mark the congested routing cells over the placement
    if marker_path is not None:
        with open(marker_path) as report:
            boxes = MARKER.findall(report.read())
        for x0, y0, x1, y1 in boxes:
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            cell.shapes(layers["overflow"]).insert(box.to_itype(image.dbu))
        print(f"layout_image: {len(boxes)} congested routing cells from {marker_path}")

    # Render the picture
    view = lay.LayoutView()
    view.show_layout(image, False)
    view.clear_layers()
    for kind, colour in colours.items():
        node = lay.LayerProperties()
        node.source_layer_index = layers[kind]
        node.fill_color = colour
        node.frame_color = colour
        if kind == "die":
            node.dither_pattern = 1
        else:
            node.dither_pattern = 0
        node.width = 2 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1600, 1000)
    print(f"layout_image: wrote {image_path}")


if __name__ == "__main__":
    main()
