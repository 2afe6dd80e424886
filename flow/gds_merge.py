# GDS of a routed DEF with the cells' own layouts, for KLayout:
#   klayout -zz -r flow/gds_merge.py -rd def_path=D.def -rd out=O.gds -rd platform=P -rd top=T
#     [-rd allow_empty=REGEX]
import glob
import os
import re
import sys

import pya


def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)


def_path = os.path.abspath(def_path)
out_path = os.path.abspath(out)
platform_dir = os.path.abspath(platform)
empty_pattern = re.compile(globals().get("allow_empty", "fakeram.*"))

# Technology and LEFs by absolute path, so the result does not depend on the
# folder of the DEF
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform_dir, "asap7_tech_7lm.lef")]
lef_files += sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_path} has no cell {top}")

# Cell abstracts from the LEFs give way to the layouts in the cell GDS. Vias
# and the top stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "*.gds"))):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Every cell that the top places must have a layout, but for the SRAMs,
# which the kit ships without one
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if empty_pattern.fullmatch(cell.name):
        print(f"gds_merge: {cell.name} has no layout, as allowed")
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells without a layout: {' '.join(sorted(missing)[:10])}")

# Block pins are drawn only on the pin purpose (datatype 251). Their metal is
# copied to the drawing layer, so that a wire of the top level which ends on
# a pin lands on metal.
pin_count = 0
for info in list(merged.layer_infos()):
    if info.datatype != 251:
        continue
    pins = merged_top.shapes(merged.layer(info))
    drawing = merged_top.shapes(merged.layer(info.layer, 0))
    for shape in pins.each():
        if shape.is_box() or shape.is_polygon():
            drawing.insert(shape)
            pin_count += 1
print(f"gds_merge: {pin_count} pin shapes copied to their drawing layers")

# Written aside and moved into place, so that a failed run leaves no GDS
partial_path = out_path[: -len(".gds")] + ".partial.gds"
merged.write(partial_path)
os.replace(partial_path, out_path)
layers = sorted({(info.layer, info.datatype) for info in merged.layer_infos()})
print(f"gds_merge: wrote {out_path}, layers " + " ".join(f"{l}/{d}" for l, d in layers))
