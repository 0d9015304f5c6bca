# Unit map of a placement

import math
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_lane[0]": 0x1f77b4, "u_lane[1]": 0xff7f0e, "u_lane[2]": 0x2ca02c,
    "u_lane[3]": 0xd62728, "u_lane[4]": 0x9467bd, "u_lane[5]": 0x8c564b,
    "u_sequencer": 0xe377c2, "u_mechanical": 0x17becf, "u_saturation": 0xbcbd22,
    "u_transform_fwd": 0x393b79, "u_transform_inv": 0x637939, "u_link_in": 0x843c39,
    "u_link_out": 0x7b4173, "u_config": 0xf0c000, "u_monitor": 0xf0c000,
    "u_fifo_in": 0xf0c000, "u_fifo_out": 0xf0c000, "u_router_port": 0xf0c000,
    "macro": 0xa0a0a0, "spare": 0x000000,
}


def main():
    positions_path, image_path = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("MAP")
    layers = {}
    spread = {}
    die = None
    for line in open(positions_path):
        fields = line.split()
        if fields[0] == "die":
            corners = list(map(float, fields[1:]))
            die = list(zip(corners[0::2], corners[1::2]))
            continue
        unit = fields[0]
        if unit.startswith("u_coef["):
            unit = "u_lane[" + unit[len("u_coef["):]
        x0, y0, x1, y1 = map(float, fields[1:5])
        key = unit if unit in COLOURS else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[key]).insert(db.Box(int(x0 * 100), int(y0 * 100), int(x1 * 100), int(y1 * 100)))
        if key not in ("macro", "spare", "other"):
            stats = spread.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            stats[0] += 1
            stats[1] += cx
            stats[2] += cy
            stats[3] += cx * cx
            stats[4] += cy * cy

    # Report each unit's centre and spread
    print(f"{'unit':18s} {'cells':>7s} {'x um':>8s} {'y um':>8s} {'rms um':>8s}")
    for unit in sorted(spread):
        count, sx, sy, sxx, syy = spread[unit]
        mx, my = sx / count, sy / count
        rms = math.sqrt(max(0.0, sxx / count - mx * mx + syy / count - my * my))
        print(f"{unit:18s} {count:7d} {mx:8.0f} {my:8.0f} {rms:8.0f}")

    # Draw the units
    outline = layout.layer(100, 0)
    points = [db.Point(int(x * 100), int(y * 100)) for x, y in die]
    top.shapes(outline).insert(db.Path(points + points[:1], 300))
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for key, layer in list(layers.items()) + [("die", outline)]:
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        colour = COLOURS.get(key, 0x606060) if key != "die" else 0x202020
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(-10, -10, width + 10, height + 10))
    view.save_image(image_path, 1400, int(1400 * height / width))
    print(f"unit_map: wrote {image_path}")


if __name__ == "__main__":
    main()
