"""KLayout picture of the placement from place_dump.py, one colour per unit (klayout -b -rd boxes= -rd image= -rd width=)."""

import pya

COLOURS = {
    "macro": 0x808080,
    "blockage": 0xd0d0d0,
    "pin": 0x000000,
    "u_actuator": 0x1f77b4,
    "u_table_0": 0x1f77b4,
    "u_table_1": 0x1f77b4,
    "u_table_2": 0x1f77b4,
    "g_tap_3": 0x1f77b4,
    "u_engine": 0xd62728,
    "u_engine_port": 0xff9896,
    "u_capture": 0x2ca02c,
    "u_capture_port": 0x98df8a,
    "u_obs_fifo": 0x9467bd,
    "u_passthrough": 0xff7f0e,
    "u_regs": 0x8c564b,
    "u_clocks": 0xe377c2,
    "top": 0x17becf,
    "eco": 0xffd000,
}


def main():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sardoal_dpd")
    layers = {}
    die = None
    with open(boxes) as handle:
        for line in handle:
            kind, *values = line.split()
            x0, y0, x1, y1 = (float(value) for value in values)
            if kind == "die":
                die = pya.DBox(x0, y0, x1, y1)
                continue
            if kind not in layers:
                layers[kind] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
            top.shapes(layers[kind][1]).insert(pya.DBox(x0, y0, x1, y1))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(die)

    view = pya.LayoutView()
    index = view.show_layout(layout, True)
    view.clear_layers()
    order = ["blockage", "macro"] + [kind for kind in layers if kind not in ("blockage", "macro", "pin", "eco")] + ["pin", "eco"]
    for kind in order:
        if kind not in layers:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layers[kind][0]}/0@{index + 1}"
        colour = COLOURS.get(kind, 0x7f7f7f)
        properties.fill_color = colour
        properties.frame_color = 0x000000 if kind == "eco" else colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = pya.LayerPropertiesNode()
    frame.source = f"100/0@{index + 1}"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    # An optional window (-rd window="x0 y0 x1 y1" in um) shows part of the die.
    try:
        area = pya.DBox(*(float(value) for value in window.split()))
    except NameError:
        area = die.enlarged(2, 2)
    view.zoom_box(area)
    pixels = int(width)
    view.save_image(image, pixels, int(round(pixels * area.height() / area.width())))


main()
