#!/usr/bin/env python3
"""Picture of a routed GDS with the platform's layer colours."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    properties = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout" / "asap7.lyp"
    if not properties.is_file():
        sys.exit(f"render_layout: {properties} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"render_layout: nothing drawn in {args.gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(str(properties))
    # Only the routing metals are drawn: the wells, implants and cell
    # boundaries cover the whole core and hide the wiring.
    metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = props.source_layer in metals
        view.set_layer_properties(node, props)
        node.next()
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"render_layout: {args.out}")


if __name__ == "__main__":
    main()
