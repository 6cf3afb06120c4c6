"""Draws the streamed GDS of the level into a PNG.

Usage: gds_image.py GDS LYP PNG [WIDTH]

Only the metal layers from M2 up are shown, each in a colour of its own, so
that the signal routing stands out under the power straps of M8 and M9.
"""
import sys

import klayout.lay as lay

# Signal layers filled, the power straps above them in outline
COLOURS = {"M2": 0x3060ff, "M3": 0xff4040, "M4": 0x30c030, "M5": 0xffc000,
           "M6": 0xff40ff, "M7": 0x00d0d0, "M8": 0xa0a0a0, "M9": 0xffffff}
OUTLINED = ("M8", "M9")


def main(gds, lyp, png, width=2400):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        words = (props.name or "").split()
        layer = next((word for word in words if word in COLOURS), None)
        visible = "drawing" in words and layer is not None
        props.visible = visible
        if visible:
            props.fill_color = COLOURS[layer]
            props.frame_color = COLOURS[layer]
            props.dither_pattern = 1 if layer in OUTLINED else 0
            shown += 1
        view.set_layer_properties(iterator, props)
        iterator.next()
    if shown == 0:
        raise SystemExit(f"{lyp}: none of the layers {list(COLOURS)} was found")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height}, {shown} layers shown")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], *(int(arg) for arg in sys.argv[4:5]))
