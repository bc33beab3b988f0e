# Integration figures of the final run

import argparse
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
arguments = parser.parse_args()

top = "globeflower_hbs"
tile = "splat_tile"
corners = ("ss", "tt", "ff")
# Port groups by interface, as the top's constraints budget them
interfaces = [
    ("Candidate input", r"cand_valid|cand_data\[\d+\]"),
    ("Candidate ready", r"cand_ready"),
    ("Drain output", r"drain_valid|drain_data\[\d+\]|drain_last"),
    ("Drain ready", r"drain_ready"),
    ("AXI4-Lite inputs", r"axi_(awvalid|awaddr\[\d+\]|wvalid|wdata\[\d+\]|wstrb\[\d+\]|bready|arvalid|araddr\[\d+\]|rready)"),
    ("AXI4-Lite outputs", r"axi_(awready|wready|bvalid|bresp\[\d+\]|arready|rvalid|rdata\[\d+\]|rresp\[\d+\])"),
    ("Scan inputs", r"scan_in\[\d+\]"),
    ("Scan outputs", r"scan_out\[\d+\]"),
    ("Resets", r"rst_core_n|rst_cfg_n"),
]


def stop(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    with open(path) as file:
        return file.read()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    print("\n".join(lines) + "\n")


# Read the insertion delay of each clock from a timing model
# The model gives the earliest and latest arrival at the level's registers, without derates.
def insertion_delays(path):
    text = read(path)
    delays = {}
    for pin in re.finditer(r'pin\("(\w+)"\)\s*\{', text):
        body = text[pin.end():text.find('pin("', pin.end()) if text.find('pin("', pin.end()) > 0 else len(text)]
        for kind in ("min", "max"):
            found = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*'
                              r'cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\);', body)
            if found:
                delays.setdefault(pin.group(1), {})[kind] = float(found.group(1))
    if not delays:
        stop(f"{path} states no clock insertion delay")
    return delays


print(f"Figures from the final run in {arguments.build}, written by checks/integration_figures.py\n")

rows = []
for level in (top, tile):
    for corner in corners:
        path = os.path.join(arguments.build, level, "views", f"{level}_{corner}.lib")
        for clock, delays in sorted(insertion_delays(path).items()):
            if set(delays) != {"min", "max"}:
                stop(f"{path}: {clock} lacks its earliest or latest insertion delay")
            rows.append((f"``{level}``", f"``{clock}``", corner.upper(), f"{delays['min']:.1f}", f"{delays['max']:.1f}"))
print("Clock insertion delay, rising edge, from the clock pin to the registers (ps)\n")
table(("Level", "Clock", "Corner", "Earliest", "Latest"), rows)


# Read the port slacks that the stand-alone SDC reproduced
def port_slacks(path):
    slacks = {}
    for line in read(path).splitlines():
        words = line.split()
        if words and words[0] == "port" and len(words) == 4:
            slacks[words[1]] = (words[2], words[3])
        elif words and words[0] not in ("worst_setup", "worst_hold"):
            stop(f"unparsed line in {path}: {line}")
    return slacks


# Leave out the inputs that the function never reads
# Such a port has no timed path, and the timer gives it the negative of its input delay as slack. The sign-off configuration lists them.
with open(os.path.join("signoff", f"{top}.toml"), "rb") as file:
    allowed = tomllib.load(file).get("allow", [])
unread = {name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])}

# Take the scan ports from mode shift, where scan_en is 1
slacks = {mode: (port_slacks(os.path.join(arguments.build, top, "handoff", f"{top}_{mode}_ss.sdc.slack")),
                 port_slacks(os.path.join(arguments.build, top, "handoff", f"{top}_{mode}_ff.sdc.slack")))
          for mode in ("func", "shift")}
rows = []
for name, pattern in interfaces:
    mode = "shift" if name.startswith("Scan") else "func"
    setup, hold = slacks[mode]
    ports = [port for port in setup if re.fullmatch(pattern, port)]
    if not ports:
        stop(f"no port of {top} matches {name}")
    timed = [port for port in ports if port not in unread]
    worst_setup = min((float(setup[port][0]) for port in timed if setup[port][0] != "INF"), default=None)
    worst_hold = min((float(hold[port][1]) for port in timed if port in hold and hold[port][1] != "INF"), default=None)
    rows.append((name, mode, len(ports), len(ports) - len(timed), "untimed" if worst_setup is None else f"{worst_setup:.1f}",
                 "untimed" if worst_hold is None else f"{worst_hold:.1f}"))
print("Port margin, the worst slack within the budgets (ps), without the unread inputs\n")
table(("Interface", "Mode", "Ports", "Unread", "Setup at SS", "Hold at FF"), rows)

# Read the outline from the abstract
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read(os.path.join(arguments.build, top, "views", f"{top}.lef")), re.M)
if size is None:
    stop(f"the abstract of {top} gives no size")
print(f"Outline of ``{top}``: {float(size.group(1)):.3f} x {float(size.group(2)):.3f} um\n")

# Read the scan chains of both levels
tile_chains = [re.match(r"chain (\d+): (\d+) flops", line) for line in read(os.path.join(arguments.build, tile, "scan_chains.txt")).splitlines()]
tile_chains = [int(found.group(2)) for found in tile_chains if found]
if len(tile_chains) != 4:
    stop(f"{tile}/scan_chains.txt lists {len(tile_chains)} chains, not 4")
print(f"Scan chains of ``{tile}``: {', '.join(str(count) for count in tile_chains)} flops\n")
rows = []
for line in read(os.path.join(arguments.build, top, "scan_chains.txt")).splitlines():
    found = re.match(r"chain (\d+): (\d+) spine flops, (\S+) segments 0 to 3, (\d+) spine flops \((\d+) on clk_cfg, (\d+) um\)", line)
    if found:
        spine = int(found.group(2)) + int(found.group(4))
        rows.append((found.group(1), f"``{found.group(3)}``", spine, spine + sum(tile_chains), found.group(5), found.group(6)))
if len(rows) != 16:
    stop(f"{top}/scan_chains.txt lists {len(rows)} chains, not 16")
print("Scan chains of the top, each through one tile's four segments\n")
table(("Chain", "Tile", "Spine flops", "Flops", "On clk_cfg", "Spine wire (um)"), rows)
