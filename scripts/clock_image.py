"""Picture of the clock network alone over the floorplan, from scripts/clock_dump.tcl."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Level: (layer number, colour, line width in um)
LEVELS = {
    "port": (1, 0x000000, 0.8),
    "trunk": (2, 0xd62728, 0.8),
    "column": (3, 0xff7f0e, 0.6),
    "tap": (4, 0x2ca02c, 0.5),
    "gate": (5, 0x1f77b4, 0.4),
    "driver": (6, 0x9467bd, 0.4),
    "buffer": (7, 0x8c564b, 0.3),
    "leaf": (8, 0xb0b0b0, 0.15),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("image")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    outline = layout.layer(100, 0)
    macros = layout.layer(101, 0)
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in LEVELS.items()}
    counts = {}
    with open(arguments.dump) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("die", "macro"):
                    box = db.DBox(*(float(value) for value in words[1:5]))
                    target = outline if words[0] == "die" else macros
                    shape = db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                      db.DPoint(box.left, box.top), box.p1], 0.5) if words[0] == "die" else box
                    top.shapes(target).insert(shape)
                elif words[0] == "edge" and words[1] in LEVELS:
                    x0, y0, x1, y1 = (float(value) for value in words[2:6])
                    width = LEVELS[words[1]][2]
                    top.shapes(layers[words[1]]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))
                    counts[words[1]] = counts.get(words[1], 0) + 1
                else:
                    raise ValueError(words[0])
            except (ValueError, TypeError, IndexError):
                sys.exit(f"clock_image: cannot read line {number} of {arguments.dump}: {line.strip()}")
    if not counts:
        sys.exit(f"clock_image: no clock edge in {arguments.dump}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    view.clear_layers()
    for layer_index, colour, frame in ((outline, 0x000000, 0x000000), (macros, 0xdddddd, 0x999999)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for name in ("leaf", "buffer", "driver", "gate", "tap", "column", "trunk", "port"):
        number, colour, _ = LEVELS[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.image, 1800, 500)
    print(f"clock_image: {sum(counts.values())} edges ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}) to {arguments.image}")


if __name__ == "__main__":
    main()
