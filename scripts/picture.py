#!/usr/bin/env python3
# ============================================================================
# picture.py
# PNG of a placed DEF
# ============================================================================
"""Draw a placed DEF with its macros, cells and pins into a PNG."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in
                        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * view.box().height() / max(view.box().width(), 1))
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
