"""Usage: merge_gds.py PLATFORM_DIR DEF GDS"""

import glob
import os
import sys

import klayout.db as db


def main(platform_dir, def_file, gds_file):
    tech = db.Technology()
    tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a LEF that is not
    # found only costs a warning and the vias, so every path is given in full here.
    lef_dir = os.path.join(platform_dir, "lef")
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
        + [os.path.join(lef_dir, "fakeram7_256x256.lef")]
    )
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"{def_file}: no top cell")

    # cell layouts
    libraries = []
    cells = {}
    for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        libraries.append(db.Layout())
        libraries[-1].read(path)
        for cell in libraries[-1].each_cell():
            cells.setdefault(cell.name, cell)

    filled = 0
    black_boxes = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        source = cells.get(cell.name)
        if source is None:
            black_boxes.append(cell.name)
            continue
        cell.copy_tree(source)
        filled += 1
    # The SRAM ships an abstract only, so it stays an empty cell of its own name.
    unknown = [name for name in black_boxes if not name.startswith("fakeram")]
    if unknown:
        sys.exit(f"no layout for cells {unknown[:10]}")

    # Port shapes arrive on the pin datatype only, which the rule deck does not read as metal:
    # they are copied to the drawing datatype of their layer.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251 or info.layer < 19 or info.layer > 90:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

    layout.write(gds_file)
    print(f"{gds_file}: {filled} cell layouts merged, {len(black_boxes)} black boxes {sorted(set(black_boxes))}, "
          f"{copied} pin shapes copied to datatype 0")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
