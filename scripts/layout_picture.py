"""Draws the layout picture of runs/ from a dump of flow/scripts/layout_dump.tcl."""
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "frame": 0x000000, "macro": 0xC8C8C8, "link0": 0x1F77B4, "link1": 0x6BAED6, "u_tracks": 0xD62728,
    "u_clusters": 0x2CA02C, "u_history": 0x9467BD, "u_readout": 0xFF7F0E, "u_l1": 0xE377C2, "u_config": 0x8C564B,
    "u_voter": 0xBCBD22, "top": 0x7F7F7F, "blockage0": 0xFF0000, "blockage1": 0xFFD000, "pin": 0x000000,
}


def main(dump, png, width=1400, height=1000):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLORS)}
    shapes = 0
    with open(dump) as lines:
        for line in lines:
            fields = line.split()
            group = fields[0]
            x0, y0, x1, y1 = map(int, fields[1:5])
            if group == "die":
                edge = 3000
                for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
                    top.shapes(layers["frame"]).insert(db.Box(*box))
                continue
            if group == "pin":
                x0, y0, x1, y1 = x0 - 2500, y0 - 2500, x1 + 2500, y1 + 2500
            top.shapes(layers[group if group in COLORS else "top"]).insert(db.Box(x0, y0, x1, y1))
            shapes += 1
    if shapes == 0:
        sys.exit(f"{dump}: no shapes")

    view = lay.LayoutView()
    view.cellview(view.create_layout(True)).layout().assign(layout)
    view.cellview(0).cell = view.cellview(0).layout().top_cell()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, (name, color) in enumerate(COLORS.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = color
        node.frame_color = 0x000000 if name == "macro" else color
        node.dither_pattern = 5 if name.startswith("blockage") else 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.max_hier()
    view.save_image(png, width, height)


if __name__ == "__main__":
    main(*sys.argv[1:3])
