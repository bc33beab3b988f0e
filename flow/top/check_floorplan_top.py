# Top floorplan check

import bisect
import os
import re
import sys

import odb

if not os.path.isfile(os.environ["INPUT"]):
    print(f"FAIL {os.environ['INPUT']} does not exist")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tile_master_name = os.environ.get("TILE", "splat_tile")
spine_utilization_limit = float(os.environ["SPINE_UTILIZATION"])
stage = os.environ.get("STAGE", "place")
if stage not in ("place", "final"):
    sys.exit(f"check_floorplan_top: unknown stage {stage}")
print(f"check_floorplan_top: {os.environ['INPUT']} ({stage})")

max_channel_um = 12.0
max_aspect = 1.1
pin_reach_um = 10.0
top_signal_layer = "M7"
keep_out_layer_name = "M7"
west_pins = r"cand_.*|axi_.*|clk_core|clk_cfg|rst_core_n|rst_cfg_n|scan_in.*|scan_en"
east_pins = r"drain_.*|scan_out.*"

failures = []
passes = 0


def check(condition, message):
    global passes
    if condition:
        passes += 1
        print(f"PASS {message}")
    else:
        failures.append(message)
        print(f"FAIL {message}")


def microns(value):
    return value / dbu


# Find the tiles by their tie-offs
def tie_value(inst, pin_name):
    net = inst.findITerm(pin_name).getNet()
    for iterm in net.getITerms() if net else []:
        master_name = iterm.getInst().getMaster().getName()
        if master_name.startswith("TIEHI"):
            return 1
        if master_name.startswith("TIELO"):
            return 0
    return None


tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != tile_master_name:
        continue
    bits = [tie_value(inst, name) for name in
            ("tile_row[0]", "tile_row[1]", "tile_col[0]", "tile_col[1]")]
    if None in bits:
        check(False, f"{inst.getName()} has its row and column tied off")
        continue
    tiles[(bits[0] + 2 * bits[1], bits[2] + 2 * bits[3])] = inst
check(len(tiles) == 16, f"16 tiles at distinct rows and columns, found {len(tiles)}")
if len(tiles) != 16:
    sys.exit(f"check_floorplan_top: {passes} passed, {len(failures)} failed")

# Check orientation and order
# Rows 0 and 1 stand north of the spine upright and rows 2 and 3 south of it mirrored.
for (row, column), inst in sorted(tiles.items()):
    expected = "R0" if row < 2 else "MX"
    check(inst.getOrient() == expected and inst.isFixed(),
          f"tile row {row} column {column} is fixed in {expected}, found {inst.getOrient()} "
          f"{inst.getPlacementStatus()}")
boxes = {key: inst.getBBox() for key, inst in tiles.items()}
for row in range(4):
    check(len({boxes[(row, column)].yMin() for column in range(4)}) == 1,
          f"tiles of row {row} share one height")
for column in range(4):
    check(len({boxes[(row, column)].xMin() for row in range(4)}) == 1,
          f"tiles of column {column} share one position")

# Check the channels
for column in range(3):
    gap = microns(boxes[(0, column + 1)].xMin() - boxes[(0, column)].xMax())
    check(0 < gap <= max_channel_um,
          f"channel between columns {column} and {column + 1} is {gap:.3f} um, at most {max_channel_um}")
for north, south in ((0, 1), (2, 3)):
    gap = microns(boxes[(north, 0)].yMin() - boxes[(south, 0)].yMax())
    check(0 < gap <= max_channel_um,
          f"channel between rows {north} and {south} is {gap:.3f} um, at most {max_channel_um}")
spine_bottom = boxes[(2, 0)].yMax()
spine_top = boxes[(1, 0)].yMin()
check(spine_top > spine_bottom,
      f"spine between rows 1 and 2 is {microns(spine_top - spine_bottom):.3f} um tall")
array = [min(box.xMin() for box in boxes.values()), min(box.yMin() for box in boxes.values()),
         max(box.xMax() for box in boxes.values()), max(box.yMax() for box in boxes.values())]
check(die.xMin() <= array[0] and array[2] <= die.xMax() and die.yMin() <= array[1]
      and array[3] <= die.yMax(), "tiles lie inside the die")

# Check that the margins beyond the array are blocked for cells
def blocked(x_low, y_low, x_high, y_high):
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if (not blockage.isSoft() and box.xMin() <= x_low and box.yMin() <= y_low
                and box.xMax() >= x_high and box.yMax() >= y_high):
            return True
    return y_low >= y_high


check(blocked(die.xMin(), die.yMin(), die.xMax(), array[1])
      and blocked(die.xMin(), array[3], die.xMax(), die.yMax()),
      "margins north and south of the tile array are blocked for cells")

# Check the outline
aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
check(aspect <= max_aspect,
      f"outline {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um has aspect {aspect:.3f}, "
      f"at most {max_aspect}")


# Check that the tiles' pins sit on the top's tracks
def on_track(inst):
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                centre = odb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                transform.apply(centre)
                grid = block.findTrackGrid(layer)
                if layer.getDirection() == "VERTICAL":
                    if centre.getX() not in grid.getGridX():
                        return f"{mterm.getName()} off the {layer.getName()} tracks"
                elif centre.getY() not in grid.getGridY():
                    return f"{mterm.getName()} off the {layer.getName()} tracks"
                break
    return None


for (row, column), inst in sorted(tiles.items()):
    problem = on_track(inst)
    check(problem is None, f"tile row {row} column {column} has its pins on track"
          + (f" ({problem})" if problem else ""))

# Check the pin sides
pin_low = spine_bottom - int(pin_reach_um * dbu)
pin_high = spine_top + int(pin_reach_um * dbu)
misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if re.fullmatch(west_pins, name):
        edge = die.xMin()
    elif re.fullmatch(east_pins, name):
        edge = die.xMax()
    else:
        misplaced.append(f"{name} has no side")
        continue
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(f"{name} is not placed")
        continue
    for bpin in pins:
        box = bpin.getBBox()
        touches_edge = box.xMin() == edge or box.xMax() == edge
        near_spine = pin_low <= box.yMin() and box.yMax() <= pin_high
        layer = bpin.getBoxes()[0].getTechLayer()
        if not touches_edge or not near_spine:
            misplaced.append(f"{name} at ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f})")
        elif layer.getRoutingLevel() > tech.findLayer(top_signal_layer).getRoutingLevel():
            misplaced.append(f"{name} on {layer.getName()}")
check(not misplaced, "west and east pins sit on their edges beside the spine"
      + (f" ({len(misplaced)} misplaced, first {misplaced[0]})" if misplaced else ""))

# Check the routing layers
max_level = block.getMaxRoutingLayer()
top_layer = tech.findLayer(top_signal_layer)
set_layer = tech.findRoutingLayer(max_level)
check(max_level == top_layer.getRoutingLevel(),
      f"signals route up to {top_signal_layer}, set to {set_layer.getName() if set_layer else 'no layer'}")

# Check the M7 keep-out over the whole die
keep_out_layer = tech.findLayer(keep_out_layer_name)
tracks = block.findTrackGrid(keep_out_layer).getGridX()
half_width = keep_out_layer.getWidth() // 2
kept = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() != keep_out_layer:
        continue
    if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
        kept.add((box.xMin() + box.xMax()) // 2)
kept_indices = [index for index, x in enumerate(tracks) if x in kept]
phases = {index % 3 for index in kept_indices}
check(len(phases) == 1 and len(kept_indices) == len(range(next(iter(phases), 0), len(tracks), 3)),
      f"one {keep_out_layer_name} track in three is kept out over the whole die "
      f"({len(kept_indices)} of {len(tracks)} tracks)")
intruders = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer() != keep_out_layer:
                continue
            if any(box.xMin() < x + half_width and box.xMax() > x - half_width for x in kept
                   if box.xMin() - half_width <= x <= box.xMax() + half_width):
                intruders += 1
check(intruders == 0, f"no supply strap covers a kept {keep_out_layer_name} track ({intruders} do)")


# Collect a routed wire's shapes on one layer
# A via contributes its pad on the layer, placed at the via's origin.
def wire_boxes(wire, layer):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                if shape.getTechLayer() == layer:
                    boxes.append((shape.xMin(), shape.xMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, _ = shape.getViaXY()
            for box in via.getBoxes():
                if box.getTechLayer() == layer:
                    boxes.append((x + box.xMin(), x + box.xMax()))
    return boxes


# Check that no routed signal or clock wire or via sits on a kept M7 track
kept_spans = sorted((box.xMin(), box.xMax()) for box in
                    (obstruction.getBBox() for obstruction in block.getObstructions())
                    if box.getTechLayer() == keep_out_layer
                    and box.yMin() <= die.yMin() and box.yMax() >= die.yMax())
kept_lows = [low for low, _ in kept_spans]
routed_nets = 0
keep_out_shapes = 0
crossing_nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed_nets += 1
    for low, high in wire_boxes(net.getWire(), keep_out_layer):
        keep_out_shapes += 1
        nearest = bisect.bisect_left(kept_lows, high) - 1
        if nearest >= 0 and kept_spans[nearest][1] > low:
            crossing_nets.append(f"{net.getName()} at x {microns(low):.3f} um")
if stage == "final":
    check(routed_nets > 0, f"the final database is routed ({routed_nets} signal and clock nets have wires)")
check(not crossing_nets,
      f"no routed signal or clock wire or via sits on a kept {keep_out_layer_name} track "
      f"({len(crossing_nets)} of {keep_out_shapes} {keep_out_layer_name} shapes on {routed_nets} routed nets do"
      + (f", first {crossing_nets[0]})" if crossing_nets else ")"))

# Check the spine's utilization against the flow's target
# Fill and decap close the gaps of a finished top, so they are left out.
spine_rows = 0
for row in block.getRows():
    box = row.getBBox()
    if box.yMin() >= spine_bottom and box.yMax() <= spine_top:
        spine_rows += box.dx() * box.dy()
spine_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("CORE") or master.getType() == "CORE_SPACER":
        continue
    centre = inst.getLocation()[1] + master.getHeight() // 2
    if spine_bottom < centre < spine_top:
        spine_cells += master.getWidth() * master.getHeight()
utilization = 100 * spine_cells / spine_rows if spine_rows else 100
check(utilization <= spine_utilization_limit,
      f"spine utilization {utilization:.1f}%, at most the planned {spine_utilization_limit:.0f}%")

print(f"check_floorplan_top: {passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
