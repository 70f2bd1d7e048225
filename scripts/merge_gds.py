#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# GDS of the routed block from its DEF and the kit's cells
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="rim_top")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in
                        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")]
    config.read_lef_with_def = False

    # Cells and macros come from the kit's layouts, never from their LEF views
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
                                 os.path.join(PLATFORM, "gds", SRAM + ".gds")]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: no cell {args.top} in {args.def_file}")
        return 1

    # Every placed master must have come with its layout
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_empty()})
    if empty:
        print(f"merge_gds: masters without layout: {' '.join(empty[:10])}")
        return 1

    # No time stamps, so that the checksum of a rebuild is repeatable
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"wrote {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
