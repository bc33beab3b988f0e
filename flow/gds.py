# Stream a routed level to GDS

import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
macro_lefs = [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()] + macro_lefs
macro_gds = os.environ.get("MACRO_GDS", "").split()

# Stop on a missing LEF
# The DEF reader looks for relative LEF paths beside the DEF and only warns when it finds none, so every path is made absolute and checked.
missing = [path for path in lefs if not os.path.isfile(path)]
if missing:
    raise RuntimeError(f"gds: LEF files not found: {' '.join(missing)}")
cell_gds = [os.path.join(platform, "gds", name) for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

# Read the DEF with the kit's layer map
# The kit's technology file names its LEFs relative to the DEF, so they are given here by full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top_index = layout.cell(design).cell_index()
print(f"gds: read {os.environ['INPUT']}")

# Empty the cells that came from LEF, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from the kit's layouts
for path in cell_gds:
    layout.read(path)
    print(f"gds: merged {path}")

# Fill the hardened blocks from their own streams
# A block's stream repeats the kit's cells, so its cells replace the ones already read rather than adding a second copy of every shape.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in macro_gds:
    layout.read(path, macro_options)
    print(f"gds: merged {path}")

# Stop on a hardened block placed outside the die or over another one
# The DEF reader places a flipped block by the outline that its LEF gives, so a block missing from the LEF lands one block height off.
with open(os.environ["INPUT"]) as def_file:
    header = def_file.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
die = pya.DBox(*corners)
macro_names = set()
for path in macro_lefs:
    with open(path) as lef:
        macro_names |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
blocks = [(instance.cell.name, instance.dbbox()) for instance in layout.cell(design).each_inst() if instance.cell.name in macro_names]
outside = [name for name, box in blocks if not die.contains(box.p1) or not die.contains(box.p2)]
overlaps = sum(1 for i, (_, box) in enumerate(blocks) for _, other in blocks[i + 1:] if (box & other).area() > 0)
print(f"gds: {len(blocks)} hardened blocks, {len(outside)} outside the die, {overlaps} overlapping pairs")
if outside or overlaps or len(blocks) != int(os.environ.get("MACRO_COUNT", len(blocks))):
    raise RuntimeError(f"gds: {len(blocks)} blocks placed, {len(outside)} outside the die and {overlaps} overlapping pairs")

# Copy the level and the cells it uses into a clean layout
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on a cell with no layout or a cell outside the level
# KLayout returns success after sys.exit, so a failure raises instead.
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"gds: {len(empty)} cells without layout ({' '.join(empty[:10])}), {len(orphans)} orphan cells")

# Count the pin shapes on the kit's pin datatype
pin_shapes = 0
for layer_index in stream.layer_indexes():
    if stream.get_info(layer_index).datatype == 251:
        pin_shapes += top.shapes(layer_index).size()
print(f"gds: {len(list(stream.each_cell())) - 1} cells, {pin_shapes} pin shapes")
if pin_shapes == 0:
    raise RuntimeError(f"gds: {design} has no pin shapes")

stream.write(os.environ["OUTPUT"])
print(f"gds: wrote {os.environ['OUTPUT']}")
