# ---------------------------------------------------------------------------
# stream_gds.py  Merge the routed DEF with the cell layouts
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

PIN_DATATYPE  = 251
PIN_COPY      = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^fakeram")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options give the layer map. Its LEF paths are
    # relative to where the flow ran, so the LEFs are named here in full,
    # or the DEF's vias would be lost.
    technology = ElementTree.parse(args.lyt).getroot()
    layer_map  = technology.find("reader-options/lefdef/layer-map").text
    options    = kdb.LoadLayoutOptions()
    config     = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = float(technology.find("reader-options/lefdef/dbu").text)
    config.layer_map = kdb.LayerMap.from_string(layer_map.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))
    config.create_other_layers = False
    config.produce_pins = True
    config.pins_datatype = PIN_DATATYPE
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the abstracts read from LEF
    cell_layouts = kdb.Layout()
    for path in args.gds:
        cell_layouts.read(path)
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = cell_layouts.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    # Missing layouts
    allow_empty = re.compile(args.allow_empty)
    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and not allow_empty.search(cell.name)]
    if missing:
        print("stream_gds: no layout for " + ", ".join(sorted(missing)[:20]), file=sys.stderr)
        return 1

    # Pin shapes are copied to datatype 20 so that wires at the next level
    # find them on either datatype.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, PIN_COPY)
        top.shapes(target).insert(top.shapes(index))
        copied += top.shapes(index).size()

    layout.write(args.out)
    print(f"stream_gds: {replaced} cell layouts, {copied} pin shapes copied, top {top.name}, written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
