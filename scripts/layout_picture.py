"""Draws the layout picture of runs/ from a dump of flow/scripts/layout_dump.tcl, with a legend of units and
colours to the right of the die."""
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "frame": 0x000000, "macro": 0xC8C8C8, "link0": 0x1F77B4, "link1": 0x6BAED6, "u_tracks": 0xD62728,
    "u_clusters": 0x2CA02C, "u_history": 0x9467BD, "u_readout": 0xFF7F0E, "u_l1": 0xE377C2, "u_config": 0x8C564B,
    "u_voter": 0xBCBD22, "top": 0x7F7F7F, "blockage0": 0xFF0000, "blockage1": 0xFFD000, "pin": 0x000000,
}

LABELS = {
    "macro": "SRAM macro", "link0": "u_link0, 2, 4, 6, 8", "link1": "u_link1, 3, 5, 7, 9", "u_tracks": "u_tracks",
    "u_clusters": "u_clusters", "u_history": "u_history", "u_readout": "u_readout", "u_l1": "u_l1",
    "u_config": "u_config", "u_voter": "u_voter", "top": "top level, clock trees",
    "blockage0": "keep-out", "blockage1": "soft blockage (macro channel)",
}


def legend(top, layers, text_layer, die):
    """a box and a name for each colour, in a column to the right of the die"""
    x0, y0, x1, y1 = die
    size = (y1 - y0) // 30
    left = x1 + size
    # an empty area that the view's fit keeps, since texts have no extent
    top.shapes(text_layer).insert(db.Box(left, y1 - size * 2 * len(LABELS), left + size * 12, y1))
    for row, (name, label) in enumerate(LABELS.items()):
        top_y = y1 - row * size * 2
        top.shapes(layers[name]).insert(db.Box(left, top_y - size, left + size, top_y))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(left + size * 3 // 2, top_y - size // 2)))


def main(dump, png, width=1600, height=1000):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLORS)}
    text_layer = layout.layer(len(COLORS) + 1, 0)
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
                legend(top, layers, text_layer, (x0, y0, x1, y1))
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
    node = lay.LayerPropertiesNode()
    node.source = f"{len(COLORS) + 1}/0"
    node.frame_color = 0xFFFFFF
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.1")
    view.zoom_fit()
    view.max_hier()
    view.save_image(png, width, height)


if __name__ == "__main__":
    main(*sys.argv[1:3])
