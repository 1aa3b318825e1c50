# =====================================================================
# gds.py : final GDS from the routed DEF and the cell layouts
# =====================================================================
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import sys

import pya

PLATFORM = "/opt/orfs/flow/platforms/asap7"
DESIGN = "sundance_scd"
SRAMS = ["fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64"]
CELL_GDS = [
    f"{PLATFORM}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{PLATFORM}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# ---------------------------------------------------------------------
# Reader options
# ---------------------------------------------------------------------
# The technology lists its LEF relative to the DEF's folder, so a DEF
# streamed from elsewhere loses every via without an error. All LEF
# paths are given here in full instead.
technology = pya.Technology()
technology.load(f"{PLATFORM}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{PLATFORM}/lef/{name}.lef" for name in SRAMS]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(DESIGN)
if top is None:
    sys.exit(f"gds.py: {def_file} has no cell {DESIGN}")

# ---------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------
# The LEF abstracts are cleared and the cell GDS fills them by name.
# Vias that the DEF reader makes stay. The SRAMs have no layout in the
# platform and remain empty boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in CELL_GDS:
    layout.read(path)

empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.name not in SRAMS and cell.cell_index() != top.cell_index()
)
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = [name for name in empty if name in used]
if missing:
    sys.exit(f"gds.py: {len(missing)} cells have no layout, such as {missing[0]}")

# ---------------------------------------------------------------------
# Write the top alone
# ---------------------------------------------------------------------
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds.py: wrote {gds_file} with {len(used)} masters")
