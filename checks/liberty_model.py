# Timing model against the timing of its level

import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--measured", required=True)
parser.add_argument("--tolerance", type=float, default=3.0)
arguments = parser.parse_args()
failures = 0


def judge(passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} liberty_model {message}", flush=True)
    if not passed:
        failures += 1


def stop(message):
    print(f"FAIL liberty_model {message}", flush=True)
    sys.exit(1)


# Read the Liberty groups and attributes
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        node = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while position < len(tokens) and tokens[position] not in (";", "}") and tokens[position + 1] not in (":", "("):
                    value += " " + tokens[position]
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attributes"][key] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"][key] = values
            else:
                stop(f"unparsed Liberty text near '{' '.join(tokens[position - 1:position + 4])}'")
        return node

    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(" or tokens[3:5] != [")", "{"]:
        stop(f"{arguments.model} does not begin with a library group")
    position = 5
    return group("library", [tokens[2]])


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, values, point):
    # Interpolate a table in one variable, and extrapolate from its end segments
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


with open(arguments.model) as file:
    library = parse_liberty(file.read())
cells = [group for group in library["groups"] if group["name"] == "cell"]
if len(cells) != 1:
    stop(f"{arguments.model} holds {len(cells)} cells, not one")
cell = cells[0]
templates = {group["arguments"][0]: group for group in library["groups"] if group["name"] == "lu_table_template"}


def pins_of(group):
    for child in group["groups"]:
        if child["name"] == "pin":
            yield child
        elif child["name"] == "bus":
            yield from pins_of(child)


# Collect the model's arcs
model = {}
for pin in pins_of(cell):
    name = pin["arguments"][0]
    for timing in (child for child in pin["groups"] if child["name"] == "timing"):
        kind = timing["attributes"].get("timing_type")
        related = timing["attributes"].get("related_pin", "")
        tables = {child["name"]: child for child in timing["groups"]}
        if kind in ("setup_rising", "hold_rising"):
            for rf in ("rise", "fall"):
                table = tables.get(f"{rf}_constraint")
                if table is None:
                    continue
                if table["arguments"] != ["scalar"]:
                    stop(f"{name} {kind} {rf}: a constraint table in {table['arguments']}, not a scalar")
                model[(kind.split("_")[0], name, rf, related)] = ("scalar", numbers(table["attributes"]["values"])[0])
        elif kind == "rising_edge":
            for rf in ("rise", "fall"):
                table = tables.get(f"cell_{rf}")
                if table is None:
                    continue
                template = templates.get(table["arguments"][0])
                variable = template["attributes"].get("variable_1") if template else None
                if variable != "total_output_net_capacitance" or "variable_2" in template["attributes"]:
                    stop(f"{name} clock-to-output {rf}: a table in {variable}, not in the output load alone")
                axis = numbers(table["attributes"].get("index_1", template["attributes"].get("index_1")))
                own = float(pin["attributes"].get("capacitance", 0.0))
                model[("clock_to_output", name, rf, related)] = ("table", (axis, numbers(table["attributes"]["values"]), own))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for rf in ("rise", "fall"):
                table = tables.get(f"cell_{rf}")
                if table is not None:
                    model[(kind.split("_")[0] + "_clock_tree", name, rf, name)] = ("scalar", numbers(table["attributes"]["values"])[0])
        else:
            stop(f"{name}: arc {kind} from {related or 'no pin'} is not one that this check compares")
print(f"liberty_model: {arguments.model} holds {len(model)} arcs of cell {cell['arguments'][0]}")

# Read the measured figures
measured = {}
loads = {}
problems = []
with open(arguments.measured) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold") and len(words) == 5:
            measured[(words[0], words[1], words[2], words[4])] = float(words[3])
        elif words[0] == "clock_to_output" and len(words) == 6:
            measured[("clock_to_output", words[1], words[2], words[4])] = float(words[3])
            loads[words[1]] = float(words[5])
        elif words[0] == "clock_tree" and len(words) == 6:
            measured[("min_clock_tree", words[1], words[2], words[1])] = float(words[3])
            measured[("max_clock_tree", words[1], words[2], words[1])] = float(words[4])
        elif words[0] in ("clock_tree", "unconstrained"):
            problems.append(line.strip())
        else:
            stop(f"unparsed line in {arguments.measured}: {line.strip()}")
judge(not problems, f"every output and clock is timed ({'; '.join(problems) if problems else 'none left out'})")
if not measured:
    stop(f"{arguments.measured} holds no figure")

# Compare arc by arc
only_model = sorted(set(model) - set(measured))
only_measured = sorted(set(measured) - set(model))
judge(not only_model, f"every model arc has a path in the timing run ({len(only_model)} without{': ' + ', '.join(' '.join(key) for key in only_model[:4]) if only_model else ''})")
judge(not only_measured, f"every timed port path has a model arc ({len(only_measured)} without{': ' + ', '.join(' '.join(key) for key in only_measured[:4]) if only_measured else ''})")
worst = {}
for key in sorted(set(model) & set(measured)):
    kind, value = model[key]
    if kind == "table":
        # Read the table at the port load plus the pin's own capacitance
        # The timer counts an output pin's capacitance into the net that it drives, so a user of the model reads the
        # table there and not at the port load alone.
        axis, values, own = value
        value = interpolate(axis, values, loads[key[1]] + own)
    difference = value - measured[key]
    group = key[0]
    if group not in worst or abs(difference) > abs(worst[group][0]):
        worst[group] = (difference, key, value, measured[key])
    worst.setdefault(group + " count", [0])[0] += 1
for group in ("setup", "hold", "clock_to_output", "min_clock_tree", "max_clock_tree"):
    if group not in worst:
        judge(False, f"{group}: no arc compared")
        continue
    difference, key, value, figure = worst[group]
    judge(abs(difference) <= arguments.tolerance,
          f"{group}: {worst[group + ' count'][0]} arcs within {arguments.tolerance:g} ps of the timing run, "
          f"largest difference {difference:+.2f} ps at {key[1]} {key[2]} (model {value:.2f} ps, run {figure:.2f} ps)")

sys.exit(1 if failures else 0)
