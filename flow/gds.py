# =============================================================================
# gds.py -- stream the final DEF with the kit's cell layouts
# =============================================================================
#
# Run in KLayout: klayout -zz -r flow/gds.py -rd def=DEF -rd lef="LEF ..."
#                 -rd gds="GDS ..." -rd top=NAME -rd out=GDS

import sys

import klayout.db as db

# =============================================================================
# Layers
# =============================================================================

# GDS layer of each routing and cut layer of the LEF
metal_layers = {
    "li1":  67,
    "met1": 68,
    "met2": 69,
    "met3": 70,
    "met4": 71,
    "met5": 72,
}
cut_layers = {
    "mcon": (67, 44),
    "via":  (68, 44),
    "via2": (69, 44),
    "via3": (70, 44),
    "via4": (71, 44),
}
drawing_type = 20
pin_type     = 16
label_type   = 5

entries = []
for name, layer in metal_layers.items():
    entries.append(f"{name}.drawing : {layer}/{drawing_type}")
    entries.append(f"{name}.pin : {layer}/{pin_type}")
    entries.append(f"{name}.label : {layer}/{label_type}")
for name, (layer, datatype) in cut_layers.items():
    entries.append(f"{name}.drawing : {layer}/{datatype}")


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Cell layouts
# =============================================================================

cell_layouts = []
for path in gds.split():
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# =============================================================================
# DEF
# =============================================================================

config = db.LEFDEFReaderConfiguration()
config.layer_map = db.LayerMap.from_string("\n".join(entries))
config.create_other_layers = False
config.lef_files = lef.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layouts = cell_layouts
# The SRAM LEF has no FOREIGN statement, so every macro is taken by its name.
config.macro_resolution_mode = 2
config.dbu = 0.001

config.produce_routing = True
config.routing_suffix = ".drawing"
config.routing_datatype = drawing_type
config.produce_special_routing = True
config.special_routing_suffix = ".drawing"
config.special_routing_datatype = drawing_type
config.produce_via_geometry = True
config.via_geometry_suffix = ".drawing"
config.via_geometry_datatype = drawing_type
config.produce_pins = True
config.pins_suffix = ".pin"
config.pins_datatype = pin_type
config.produce_labels = True
config.labels_suffix = ".label"
config.labels_datatype = label_type
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_fills = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(globals()["def"], options)

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF holds no cell named {top}")

# Every instantiated cell must have come with its layout, not as an empty
# placeholder from its LEF.
empty = sorted({layout.cell(instance.cell_index).name
                for instance in top_cell.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    fail("no layout for " + ", ".join(empty))

# =============================================================================
# Pins
# =============================================================================

# The decks take metal from the drawing datatype, so the port shapes on the
# pin datatype are copied there too.
copied = 0
for name, layer in metal_layers.items():
    source = layout.find_layer(layer, pin_type)
    if source is None:
        continue
    target = layout.layer(layer, drawing_type)
    shapes = top_cell.shapes(source)
    copied += shapes.size()
    top_cell.shapes(target).insert(shapes)
if copied == 0:
    fail("the DEF has no pin shapes")

# =============================================================================
# Output
# =============================================================================

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out)
print(f"gds: {out}, {layout.cells()} cells, {copied} pin shapes copied to datatype {drawing_type}")
