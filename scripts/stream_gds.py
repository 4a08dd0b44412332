# GDS stream
# Usage: klayout -zz -r scripts/stream_gds.py -rd def_file=DEF -rd gds=GDS
import os
import re
import sys
import pya

design = "wave_packer"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_32x46.lef",
)]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]

# The memory is a model without layout, so its cell stays empty.
allowed_empty = re.compile(r"fake.*")

# Read the DEF with the platform's layer map
# The LEF paths are given in full. KLayout reads a .lyt's LEF paths from the
# DEF's folder, and a DEF read from elsewhere silently loses its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the cell abstracts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' layout
for name in cell_gds:
    print(f"stream: reading {name}")
    layout.read(name)

# Copy the design's tree alone
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout, as allowed")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# Check the signal vias
# Each via that the DEF's nets name must be a cell with layout in the stream,
# since KLayout drops a via whose LEF it does not find with a warning only.
used = {}
with open(def_file) as text:
    in_nets = False
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for name in re.findall(r"\)\s+([A-Za-z_]\w*)", line):
                if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                    used[name] = used.get(name, 0) + 1
streamed = {cell.name: cell for cell in stream.each_cell()}
for name, count in sorted(used.items()):
    cell = streamed.get("VIA_" + name)
    if cell is None or cell.is_empty():
        print(f"stream: ERROR via {name} ({count} uses) is missing from the stream")
        errors += 1
print(f"stream: {sum(used.values())} signal vias of {len(used)} kinds")
if not used:
    print("stream: ERROR the DEF has no signal vias")
    errors += 1

instances = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
print(f"stream: {instances} cell instances in {design}")

if errors:
    print(f"stream: FAIL, {errors} errors")
    sys.exit(1)
stream.write(gds)
print(f"stream: wrote {gds}")
