# Top floorplan

import math
import os
import re

import odb
from openroad import Design, Tech

top_name = os.environ["DESIGN"]
tile_master_name = os.environ["TILE"]
results = os.environ["RESULTS"]

# Plan targets
channel_um = float(os.environ["CHANNEL"])
east_margin_um = float(os.environ["EAST_MARGIN"])
max_channel_um = 12.0
spine_utilization = float(os.environ["SPINE_UTILIZATION"]) / 100
tile_halo_um = 1.08
core_margin_um = 1.08
pin_layer_name = "M4"
pin_pitch_tracks = 2
keep_out_layer_name = "M7"
keep_out_period_tracks = 3
west_pins = ["cand_*", "axi_*", "clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n",
             "scan_in*", "scan_en"]
east_pins = ["drain_*", "scan_out*"]

tech = Tech()
design = Design(tech)


# Run a Tcl command and stop on its error
# evalTclString returns an error's message instead of raising it.
def tcl(command):
    failed = design.evalTclString(f"catch {{{command}}} ::floorplan_result")
    result = design.evalTclString("set ::floorplan_result")
    if failed != "0":
        raise SystemExit(f"floorplan: {command.split()[0]} failed: {result}")
    return result


# Read the kit, the tile views and the netlist
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["TILE_LEF"]]:
    tcl(f"read_lef {lef}")
tcl("source flow/top/libraries_top.tcl")
tcl(f"read_verilog {results}/synth.v")
tcl(f"link_design {top_name}")
tcl("source flow/setup.tcl")
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()

# Check the constraints once they exist
if os.path.exists(os.environ["SDC"]):
    tcl(f"read_constraints {os.environ['SDC']}")
    tcl("check_constraints")
else:
    print(f"No {os.environ['SDC']} yet, so the floorplan is not checked against constraints")


def um(value):
    return int(round(value * dbu))


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


def initialize(width, height):
    margin = um(core_margin_um)
    tcl(
        f"initialize_floorplan -site asap7sc7p5t "
        f"-die_area {{0 0 {width / dbu} {height / dbu}}} "
        f"-core_area {{{margin / dbu} {margin / dbu} {(width - margin) / dbu} {(height - margin) / dbu}}}")
    tcl("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")


# Find the tiles and the site
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == tile_master_name]
if len(tiles) != 16:
    raise SystemExit(f"expected 16 {tile_master_name} instances, found {len(tiles)}")
tile_master = tiles[0].getMaster()
site = next(s for lib in design.getDb().getLibs() for s in lib.getSites()
            if s.getName() == "asap7sc7p5t")
site_width = site.getWidth()
row_height = site.getHeight()
tile_width = tile_master.getWidth()
tile_height = tile_master.getHeight()
print(f"Tile abstract {tile_width / dbu:.3f} x {tile_height / dbu:.3f} um, "
      f"site {site_width / dbu:.3f} x {row_height / dbu:.3f} um")


# Read each tile's row and column from its tie-offs
def tie_value(inst, pin_name):
    net = inst.findITerm(pin_name).getNet()
    if net is None:
        raise SystemExit(f"{inst.getName()}/{pin_name} is unconnected")
    for iterm in net.getITerms():
        master_name = iterm.getInst().getMaster().getName()
        if master_name.startswith("TIEHI"):
            return 1
        if master_name.startswith("TIELO"):
            return 0
    raise SystemExit(f"{inst.getName()}/{pin_name} is not tied off")


tile_at = {}
for inst in tiles:
    row = tie_value(inst, "tile_row[0]") + 2 * tie_value(inst, "tile_row[1]")
    column = tie_value(inst, "tile_col[0]") + 2 * tie_value(inst, "tile_col[1]")
    if (row, column) in tile_at:
        raise SystemExit(f"two tiles at row {row} column {column}")
    tile_at[(row, column)] = inst

# Size the spine for the top's final cell area
# The scan swap grows every flop to its scan twin, and repair, port buffers, the clock tree and hold buffers add about 15% more.
cell_area = 0
scan_growth = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("CORE"):
        continue
    area = master.getWidth() * master.getHeight()
    cell_area += area
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if match:
        twin = design.getDb().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        scan_growth += twin.getWidth() * twin.getHeight() - area
final_area = (cell_area + scan_growth) * 1.15
channel = um(channel_um)
max_channel = um(max_channel_um)
margin = channel
east_margin = um(east_margin_um)
estimated_width = snap_up(margin + east_margin + 4 * tile_width + 3 * channel, site_width)
spine_height = snap_up(final_area / (spine_utilization * estimated_width), row_height)
print(f"Top cells {cell_area / dbu / dbu:.0f} um2, scan swap +{scan_growth / dbu / dbu:.0f} um2, "
      f"final estimate {final_area / dbu / dbu:.0f} um2")
print(f"Spine {spine_height / dbu:.2f} um tall for {spine_utilization:.0%} final utilization")

# Read the track grids from a provisional outline
initialize(2 * estimated_width, 2 * estimated_width)


# Sample one of the tile's signal pins on each routing direction
def pin_samples(master):
    samples = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                samples.setdefault(layer.getDirection(), (
                    layer, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return samples


tile_pins = pin_samples(tile_master)
vertical_layer, pin_x, _ = tile_pins["VERTICAL"]
horizontal_layer, _, pin_y = tile_pins["HORIZONTAL"]
vertical_tracks = set(block.findTrackGrid(vertical_layer).getGridX())
horizontal_tracks = set(block.findTrackGrid(horizontal_layer).getGridY())


# Snap a tile onto the site and row grid with its pins on track
# A mirrored tile needs a row offset of its own to put its pins on track. Valid rows repeat only every few microns, so a tile that would pass its limit takes the nearest valid row below instead.
def snap_tile(x, y, orientation, y_limit=None, nearest=False):
    x = snap_up(x, site_width)
    local_y = pin_y if orientation == "R0" else tile_height - pin_y
    for step in range(64):
        if x + step * site_width + pin_x in vertical_tracks:
            x += step * site_width
            break
    else:
        raise SystemExit("no site column puts the tile's pins on track")
    rows = [snap_up(y, row_height) + step * row_height for step in range(64)]
    rows += [snap_up(y, row_height) - step * row_height for step in range(1, 64)]
    valid = [row for row in rows if row + local_y in horizontal_tracks]
    if not valid:
        raise SystemExit("no row puts the tile's pins on track")
    if nearest:
        return x, min(valid, key=lambda row: (abs(row - y), row))
    above = [row for row in valid if row >= y and (y_limit is None or row <= y_limit)]
    y = min(above) if above else max(row for row in valid if row < y)
    return x, y


# Stack the rows from the south, with the spine between rows 1 and 2
# Rows 0 and 1 lie north of the spine upright, rows 2 and 3 south of it mirrored, so that every tile's south-edge pins face the spine.
orientation_of_row = {0: "R0", 1: "R0", 2: "MX", 3: "MX"}
column_x = []
x = margin
for column in range(4):
    x, _ = snap_tile(x, 0, "R0")
    column_x.append(x)
    x += tile_width + channel
row_y = {}
_, row_y[3] = snap_tile(0, channel, "MX")
row_above_3 = row_y[3] + tile_height
_, row_y[2] = snap_tile(0, row_above_3 + channel, "MX", row_above_3 + max_channel)
spine_bottom = row_y[2] + tile_height
# Take the valid row nearest to the estimate
# Valid rows for row 1 repeat every 2.16 um. Run top-narrow-trunk took the next one above its 33.75 um estimate, 35.64 um, and its spine ended at 41.7% utilization against the 55% planned, so the row below the estimate serves as well.
_, row_y[1] = snap_tile(0, spine_bottom + spine_height, "R0", nearest=True)
spine_top = row_y[1]
row_above_1 = row_y[1] + tile_height
_, row_y[0] = snap_tile(0, row_above_1 + channel, "R0", row_above_1 + max_channel)
die_width = snap_up(column_x[3] + tile_width + east_margin, site_width)
die_height = snap_up(row_y[0] + tile_height + channel, row_height)
aspect = max(die_width, die_height) / min(die_width, die_height)
print(f"Outline {die_width / dbu:.3f} x {die_height / dbu:.3f} um, aspect {aspect:.3f}, "
      f"spine {spine_bottom / dbu:.3f} to {spine_top / dbu:.3f} um")
if aspect > 1.1:
    raise SystemExit("outline aspect ratio above 1.1")

# Create the die, the rows and the tracks
initialize(die_width, die_height)

# Place the tiles
for (row, column), inst in sorted(tile_at.items()):
    x, y = column_x[column], row_y[row]
    tcl(
        f"place_macro -macro_name {{{inst.getName()}}} "
        f"-location {{{x / dbu} {y / dbu}}} -orientation {orientation_of_row[row]}")
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        raise SystemExit(f"{inst.getName()} moved off the grid to ({box.xMin()}, {box.yMin()})")
    print(f"Tile row {row} column {column} {inst.getName()} {inst.getOrient()} at "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# Clear the margins north and south of the tile array
# Top cells belong in the spine and the channels, so those margins get neither rows nor cells. The west and east margins stay open, since they carry the west tiles' tie-offs and the drain chains down to the spine's east end.
die = block.getDieArea()
array_bottom = row_y[3]
array_top = row_y[0] + tile_height
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= array_bottom or box.yMin() >= array_top:
        odb.dbRow_destroy(row)
odb.dbBlockage_create(block, 0, 0, die.xMax(), array_bottom)
odb.dbBlockage_create(block, 0, array_top, die.xMax(), die.yMax())

# Add the taps, cutting the rows under the tiles
tcl(
    f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L "
    f"-endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {tile_halo_um} -halo_width_y {tile_halo_um}")

# Keep one M7 track in three free for the image bus
keep_out_layer = db_tech.findLayer(keep_out_layer_name)
track_xs = block.findTrackGrid(keep_out_layer).getGridX()
half_width = keep_out_layer.getWidth() // 2
for x in track_xs[::keep_out_period_tracks]:
    odb.dbObstruction_create(block, keep_out_layer, x - half_width, die.yMin(),
                             x + half_width, die.yMax())
print(f"{len(track_xs[::keep_out_period_tracks])} of {len(track_xs)} "
      f"{keep_out_layer_name} tracks kept out")

# Route the top on M2 to M7, clocks on M4 to M7
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")

# Place the ports beside the spine
pin_layer = db_tech.findLayer(pin_layer_name)
pin_pitch = pin_pitch_tracks * pin_layer.getPitch()


def matching_ports(patterns):
    regex = re.compile("|".join(p.replace("*", ".*") + "$" for p in patterns))
    return [bterm.getName() for bterm in block.getBTerms() if regex.match(bterm.getName())]


def pin_region(count):
    length = max(spine_top - spine_bottom, count * pin_pitch)
    middle = (spine_bottom + spine_top) // 2
    return (middle - length // 2) / dbu, (middle + length // 2) / dbu


west_names = matching_ports(west_pins)
east_names = matching_ports(east_pins)
unassigned = set(bterm.getName() for bterm in block.getBTerms()) - set(west_names) - set(east_names)
if unassigned:
    raise SystemExit(f"ports without a side: {sorted(unassigned)}")
west_low, west_high = pin_region(len(west_names))
east_low, east_high = pin_region(len(east_names))
print(f"{len(west_names)} west pins in y {west_low:.2f} to {west_high:.2f}, "
      f"{len(east_names)} east pins in y {east_low:.2f} to {east_high:.2f}")
tcl(
    f"set_io_pin_constraint -region left:{west_low}-{west_high} "
    f"-pin_names {{{' '.join(west_names)}}}")
tcl(
    f"set_io_pin_constraint -region right:{east_low}-{east_high} "
    f"-pin_names {{{' '.join(east_names)}}}")
tcl(
    f"place_pins -hor_layers {pin_layer_name} -ver_layers M5 "
    f"-min_distance {pin_pitch_tracks} -min_distance_in_tracks")

# Report the floorplan and write it
with open(os.path.join(results, "floorplan.txt"), "w") as report:
    report.write(f"outline_um {die.xMax() / dbu:.3f} {die.yMax() / dbu:.3f}\n")
    report.write(f"aspect {aspect:.3f}\n")
    report.write(f"spine_um {spine_bottom / dbu:.3f} {spine_top / dbu:.3f}\n")
    report.write(f"top_cell_area_um2 {cell_area / dbu / dbu:.1f}\n")
    report.write(f"final_area_um2 {final_area / dbu / dbu:.1f}\n")
design.writeDb(os.environ["OUTPUT"])
print(f"Wrote {os.environ['OUTPUT']}")
