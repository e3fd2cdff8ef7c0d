#!/usr/bin/env python3
# ============================================================================
# gds.py  Stream the routed DEF and the kit cells to GDS
# ============================================================================
"""KLayout script: klayout -zz -r scripts/gds.py -rd def=... -rd gds=... ...

The LEF files are passed as absolute paths, since the kit's layer
properties resolve relative ones from the DEF's folder.
"""

import sys

import pya

arguments = globals()
top = arguments["top"]
options_layout = pya.LoadLayoutOptions()
lefdef = options_layout.lefdef_config
lefdef.map_file = arguments["layer_map"]
lefdef.lef_files = arguments["lefs"].split()
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 2
lefdef.produce_labels = True
lefdef.labels_suffix = ".LABEL"
lefdef.labels_datatype = 1
lefdef.produce_lef_pins = True
lefdef.produce_via_geometry = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
lefdef.dbu = 0.001

# Routed design
layout = pya.Layout()
layout.read(arguments["def"], options_layout)

# Cell views from the kit
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments["cells"].split():
    layout.read(path)

# Top cell and its tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is an orphan")
        errors += 1

result.write(arguments["gds"])
print(f"gds: wrote {arguments['gds']} with {result.cells()} cells")
sys.exit(1 if errors else 0)
