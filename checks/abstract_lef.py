# Abstract against the final database

import os
import re
import sys
import time

import klayout.db as kdb
import odb

database_path = os.environ["INPUT"]
lef_path = os.environ["LEF"]
def_path = os.environ["DEF"]
blocked_layers = os.environ["BLOCKED_LAYERS"].split()
open_layers = os.environ.get("OPEN_LAYERS", "").split()
started = time.time()
failures = 0


def progress(message):
    print(f"abstract_lef {os.path.basename(lef_path)}: {time.time() - started:4.0f} s  {message}", flush=True)


def judge(passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} abstract_lef {message}", flush=True)
    if not passed:
        failures += 1
    return passed


def stop(message):
    print(f"FAIL abstract_lef {message}", flush=True)
    sys.exit(1)


for path in (database_path, lef_path, def_path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")


# Read the abstract
# Only the statements that the writer produces are accepted, so that a shape in an unread form fails the check instead of going uncompared.
def read_lef(path):
    with open(path) as file:
        text = re.sub(r"#.*", "", file.read())
    statements = [statement.split() for statement in text.split(";")]
    macro = None
    pins = {}
    obstructions = {}
    units = None
    pin = None
    layer = None
    section = None
    for words in statements:
        while words:
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                words = []
            elif keyword == "UNITS":
                words = words[1:]
            elif keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(float(words[2]))
                words = []
            elif keyword == "END" and len(words) >= 2 and words[1] in ("UNITS", "LIBRARY"):
                words = words[2:]
            elif keyword == "MACRO":
                macro = {"name": words[1], "size": None, "foreign": None, "origin": (0.0, 0.0), "class": None}
                words = words[2:]
            elif keyword == "FOREIGN":
                macro["foreign"] = (words[1], float(words[2]), float(words[3]))
                words = []
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
                words = []
            elif keyword == "CLASS":
                macro["class"] = words[1]
                words = []
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
                words = []
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
                words = words[2:]
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
                words = []
            elif keyword == "USE":
                pin["use"] = words[1]
                words = []
            elif keyword == "PORT":
                section = "port"
                words = words[1:]
            elif keyword == "OBS":
                section = "obs"
                words = words[1:]
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
                words = []
            elif keyword == "RECT" and section in ("port", "obs") and len(words) == 5:
                box = tuple(float(value) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
                words = []
            elif keyword == "END" and section == "port" and len(words) >= 1:
                section = "pin"
                words = words[1:]
            elif keyword == "END" and section == "obs":
                section = None
                words = words[1:]
            elif keyword == "END" and section == "pin" and len(words) >= 2 and words[1] in pins:
                section = None
                pin = None
                words = words[2:]
            elif keyword == "END" and macro and len(words) >= 2 and words[1] == macro["name"]:
                words = words[2:]
            else:
                stop(f"unparsed LEF statement in {path}: {' '.join(words)}")
    if macro is None or units is None:
        stop(f"{path} holds no macro or no database units")
    return macro, pins, obstructions, units


macro, lef_pins, lef_obstructions, lef_units = read_lef(lef_path)
progress(f"read macro {macro['name']}: {len(lef_pins)} pins, obstructions on {len(lef_obstructions)} layers")

# Read the final database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
progress(f"read {block.getName()} from {database_path}")


def to_dbu(box):
    # Turn a LEF rectangle in microns into database units from the die corner
    return tuple(round(value * lef_units) for value in box)


def from_die(x_min, y_min, x_max, y_max):
    return (x_min - die.xMin(), y_min - die.yMin(), x_max - die.xMin(), y_max - die.yMin())


# Check the macro
judge(lef_units == dbu, f"database units {lef_units} per micron, database {dbu}")
judge(macro["name"] == block.getName(), f"macro {macro['name']}, database {block.getName()}")
judge(macro["class"] == "BLOCK", f"macro class {macro['class']}")
judge(macro["origin"] == (0.0, 0.0) and macro["foreign"] is not None and macro["foreign"][1:] == (0.0, 0.0),
      f"origin {macro['origin']} and foreign offset {macro['foreign'][1:] if macro['foreign'] else None} at 0 0")
size = tuple(round(value * lef_units) for value in macro["size"])
judge(size == (die.dx(), die.dy()), f"size {macro['size'][0]} x {macro['size'][1]} um, die {die.dx() / dbu} x {die.dy() / dbu} um")

# Check the pin names, directions and uses
terms = {term.getName(): term for term in block.getBTerms()}
missing = sorted(set(terms) - set(lef_pins))
extra = sorted(set(lef_pins) - set(terms))
judge(not missing, f"every port of the database is a pin ({len(missing)} missing{': ' + ' '.join(missing[:5]) if missing else ''})")
judge(not extra, f"every pin is a port of the database ({len(extra)} extra{': ' + ' '.join(extra[:5]) if extra else ''})")
wrong_direction = [name for name in sorted(set(terms) & set(lef_pins)) if lef_pins[name]["direction"] != terms[name].getIoType()]
judge(not wrong_direction, f"pin directions match ({len(wrong_direction)} differ{': ' + ' '.join(wrong_direction[:5]) if wrong_direction else ''})")
wrong_use = [name for name in sorted(set(terms) & set(lef_pins)) if lef_pins[name]["use"] != terms[name].getSigType()]
judge(not wrong_use, f"pin uses match ({len(wrong_use)} differ{': ' + ' '.join(wrong_use[:5]) if wrong_use else ''})")

# Check every pin's layers and boxes
pin_regions = {}
differ = []
for name in sorted(set(terms) & set(lef_pins)):
    expected = sorted((box.getTechLayer().getName(), from_die(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      for bpin in terms[name].getBPins() for box in bpin.getBoxes())
    found = sorted((layer, to_dbu(box)) for layer, box in lef_pins[name]["shapes"])
    if expected != found:
        differ.append(f"{name} (abstract {found[:2]}, database {expected[:2]})")
    for layer, box in expected:
        pin_regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))
shapes = sum(len(lef_pins[name]["shapes"]) for name in lef_pins)
judge(not differ, f"pin layers and boxes match the database, {shapes} shapes ({len(differ)} pins differ{': ' + '; '.join(differ[:3]) if differ else ''})")

# Collect the level's own metal by layer
# Signal and clock wires, supply straps and the metal of every via count. Routing obstructions do not, since they are no metal.
metal = {}


def add_metal(layer, box):
    metal.setdefault(layer.getName(), kdb.Region()).insert(kdb.Box(*from_die(*box)))


def add_via(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            add_metal(layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


wires = 0
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                add_via(via, x, y)
            else:
                add_metal(sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = shape.getBox()
                via_box = via.getBBox()
                add_via(via, box.xMin() - via_box.xMin(), box.yMin() - via_box.yMin())
            else:
                box = shape.getBox()
                add_metal(shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            wires += 1

# Add the router's patches from the final DEF
# The wire path iterator skips the RECT patches that detailed routing adds for minimum area, though they are metal, so the DEF written beside the database gives them.
patches = 0
in_nets = False
with open(def_path) as file:
    for line in file:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        if not in_nets or "RECT" not in words:
            continue
        found = re.search(r"(\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+| \+ SHAPE \w+| \+ MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
        layer = tech.findLayer(found.group(1)) if found else None
        if layer is None:
            stop(f"unparsed patch in {def_path}: {line.strip()}")
        x, y, x1, y1, x2, y2 = (int(found.group(index)) for index in range(2, 8))
        add_metal(layer, (x + x1, y + y1, x + x2, y + y2))
        patches += 1
progress(f"read {patches} patches from {os.path.basename(def_path)}")
areas = ", ".join(f"{name} {region.merged().area() / dbu / dbu:.0f}" for name, region in sorted(metal.items()))
progress(f"collected the metal of {len(block.getNets())} nets and {wires} routed shapes, in um2: {areas}")

# Collect the routing obstructions that the floorplan keeps free
kept = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is not None and layer.getName() in open_layers:
        kept.setdefault(layer.getName(), kdb.Region()).insert(kdb.Box(*from_die(box.xMin(), box.yMin(), box.xMax(), box.yMax())))


def micron2(region):
    return region.area() / dbu / dbu


def where(region):
    boxes = [polygon.bbox() for polygon in list(region.each())[:3]]
    boxes = [f"({box.left / dbu:.3f}, {box.bottom / dbu:.3f})-({box.right / dbu:.3f}, {box.top / dbu:.3f})" for box in boxes]
    return f", at {' '.join(boxes)}" if boxes else ""


# Check the obstructions layer by layer
die_region = kdb.Region(kdb.Box(0, 0, die.dx(), die.dy()))
routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
unknown = sorted(set(lef_obstructions) - set(routing_layers))
judge(not unknown, f"obstructions lie on routing layers only ({' '.join(unknown) if unknown else 'none elsewhere'})")
for name in routing_layers:
    obstruction = kdb.Region()
    for box in lef_obstructions.get(name, []):
        obstruction.insert(kdb.Box(*to_dbu(box)))
    obstruction.merge()
    pins = pin_regions.get(name, kdb.Region()).merged()
    own = metal.get(name, kdb.Region()).merged()
    if name in blocked_layers:
        judge((die_region - obstruction).is_empty(),
              f"{name} is blocked over the whole outline ({micron2(die_region - obstruction):.3f} um2 open)")
    elif name in open_layers:
        uncovered = own - obstruction - pins
        judge(uncovered.is_empty(), f"{name} obstructions cover the level's own metal ({micron2(uncovered):.3f} um2 uncovered{where(uncovered)})")
        closed = obstruction - own - pins
        judge(closed.is_empty(), f"{name} obstructions stand only on the level's own metal ({micron2(closed):.3f} um2 elsewhere{where(closed)})")
        if name in kept:
            tracks = kept[name].merged()
            blocked_tracks = tracks & obstruction
            judge(blocked_tracks.is_empty(),
                  f"{name} tracks that the floorplan keeps free stay open ({micron2(blocked_tracks):.3f} of {micron2(tracks):.3f} um2 obstructed)")
    else:
        judge(obstruction.is_empty(), f"{name} has no obstruction ({micron2(obstruction):.3f} um2)")
        stray = own - pins
        judge(stray.is_empty(), f"{name} holds no metal of the level but its pins ({micron2(stray):.3f} um2 beside the pins)")

progress(f"done, {failures} failures")
sys.exit(1 if failures else 0)
