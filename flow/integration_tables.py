# ----------------------------------------------------------------------------
# integration_tables.py  --  Figure tables of the integration notes
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="run name that the figures come from, such as r08")
parser.add_argument("--top", default="l2c_bank")
parser.add_argument("--views", default="build/views")
parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
parser.add_argument("--report", default="build/signoff/l2c_bank/report.json")
parser.add_argument("--output", default="doc/integration_figures.inc")
args = parser.parse_args()

EDGE_NAMES = {"W": "West", "E": "East", "S": "South", "N": "North"}
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_list(names):
    # Bit names folded into bus ranges, such as req_addr[29:0]
    bits = defaultdict(list)
    order = []
    for name in names:
        base, index = split_bit(name)
        if base not in bits:
            order.append(base)
        bits[base].append(index)
    words = []
    for base in order:
        indices = bits[base]
        if indices == [None]:
            words.append(f"``{base}``")
            continue
        indices = sorted(indices, reverse=True)
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] - 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        words.extend(f"``{base}[{high}]``" if high == low else f"``{base}[{high}:{low}]``" for high, low in runs)
    return ", ".join(words)


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            marker = "   * -" if column == 0 else "     -"
            lines.append(f"{marker} {cell}".rstrip())
    return "\n".join(lines)


def section(name, text):
    return f".. begin {name}\n\n{text}\n\n.. end {name}\n"


# ----------------------------------------------------------------------------
# Pins from the abstract
# ----------------------------------------------------------------------------

lef = read(f"{args.views}/{args.top}.lef")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef)
if not size:
    fail("the abstract has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

pins = {}
supplies = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
    name, body = match.groups()
    use = re.search(r"USE (\w+)", body).group(1)
    layers = re.findall(r"LAYER (\S+) ;", body)
    rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
    if use in ("POWER", "GROUND"):
        supplies[name] = (sorted(set(layers)), rects)
        continue
    x0, y0, x1, y1 = rects[0]
    if x0 <= 0.001:
        edge, place = "W", (y0 + y1) / 2
    elif x1 >= width - 0.001:
        edge, place = "E", (y0 + y1) / 2
    elif y0 <= 0.001:
        edge, place = "S", (x0 + x1) / 2
    elif y1 >= height - 0.001:
        edge, place = "N", (x0 + x1) / 2
    else:
        fail(f"pin {name} is not on the outline")
    pins[name] = (edge, layers[0], place)
if not pins:
    fail("the abstract has no signal pins")

groups = defaultdict(list)
for name, (edge, layer, place) in pins.items():
    groups[(edge, layer)].append((place, name))

rows = []
for edge in "WESN":
    for layer in sorted(layer for pin_edge, layer in groups if pin_edge == edge):
        members = sorted(groups[(edge, layer)])
        places = [place for place, name in members]
        steps = [after - before for before, after in zip(places, places[1:])]
        pitch = f"{min(steps):.3f} / {(places[-1] - places[0]) / len(steps):.3f}" if steps else ""
        names = sorted((name for place, name in members), key=lambda name: (split_bit(name)[0], split_bit(name)[1] or 0))
        rows.append([EDGE_NAMES[edge], layer, f"{len(members):,}", pitch, bus_list(names)])
for name, (layers, rects) in sorted(supplies.items()):
    centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in rects)
    steps = [after - before for before, after in zip(centres, centres[1:])]
    pitch = f"{min(steps):.3f} / {(centres[-1] - centres[0]) / len(steps):.3f}" if steps else ""
    strap = min(x1 - x0 for x0, y0, x1, y1 in rects)
    rows.append(["Over the core", ", ".join(layers), f"{len(rects)} straps", pitch,
                 f"``{name}``, straps {strap:.3f} um wide"])
pin_table = list_table([11, 8, 9, 15, 57], ["Edge", "Layer", "Pins", "Pitch, least / mean (um)", "Ports"], rows)

# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

report = json.loads(read(args.report))
figures = report.get("figures", {})


def figure(key):
    if key not in figures:
        fail(f"the sign-off report has no figure {key}")
    return figures[key]


def check_item(group, name):
    item = next((item for item in report.get("checks", {}).get(group, {}).get("items", []) if item["name"] == name), None)
    if not item:
        fail(f"the sign-off report has no item {group}/{name}")
    return item["text"]


def clock_tree_paths(library, clock):
    block = re.search(r'pin\("?' + clock + r'"?\)\s*\{(.*?)\n    \}', library, re.S)
    if not block:
        fail(f"the timing view has no clock pin {clock}")
    found = {}
    for kind, value in re.findall(r"timing_type : (m\w+_clock_tree_path);\s*cell_rise\(scalar\) \{\s*values\(\"([\d.]+)\"\)",
                                  block.group(1)):
        found[kind.split("_")[0]] = float(value)
    if set(found) != {"min", "max"}:
        fail(f"the timing view gives no clock tree path for {clock}")
    return found


# ----------------------------------------------------------------------------
# Clock insertion from the timing views and sign-off
# ----------------------------------------------------------------------------

rows = []
libraries = {corner: read(f"{args.views}/{args.top}_{corner}.lib") for corner in ("slow", "fast")}
for clock in ("clk", "pclk"):
    for corner, process in (("slow", "SS"), ("fast", "FF")):
        paths = clock_tree_paths(libraries[corner], clock)
        mean = 1000 * figure(f"clock_arrival_{clock}_func_{process}_ns")
        rows.append([f"``{clock}``", process, f"{paths['min']:.1f}", f"{paths['max']:.1f}", f"{mean:.1f}"])
clock_table = list_table([14, 12, 24, 24, 26],
                         ["Clock", "Corner", "Liberty, earliest (ps)", "Liberty, latest (ps)", "Sign-off, mean at registers (ps)"],
                         rows)

# ----------------------------------------------------------------------------
# Port budgets from the constraints view and the port slack
# ----------------------------------------------------------------------------

sdc = read(f"{args.views}/{args.top}_func.sdc")
budgets = {}
for value, clock, names in re.findall(
        r"^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -max .*\[get_ports \{([^}]+)\}\]$", sdc, re.M):
    for name in names.split():
        budgets[name] = (clock, float(value))

slack_rows = read(f"{args.views}/reports/ports_func.tsv").splitlines()
if not slack_rows or slack_rows[0].split("\t")[:2] != ["port", "direction"]:
    fail("the port slack table has no header")
columns = slack_rows[0].split("\t")[2:]

interfaces = defaultdict(list)
untimed = []
for line in slack_rows[1:]:
    name, direction, *slacks = line.split("\t")
    if name not in budgets or all(slack == "-" for slack in slacks):
        untimed.append(name)
        continue
    clock, budget = budgets[name]
    interfaces[(pins[name][0], direction, clock, budget)].append((name, slacks))
if not interfaces:
    fail("no port has a budget and a slack")


def worst(members, column):
    values = [float(slacks[column]) for name, slacks in members if slacks[column] != "-"]
    return f"{min(values):.1f}" if values else "none"


rows = []
for (edge, direction, clock, budget), members in sorted(interfaces.items(), key=lambda item: ("WESN".index(item[0][0]), item[0][1:])):
    names = sorted((name for name, slacks in members), key=lambda name: (split_bit(name)[0], split_bit(name)[1] or 0))
    rows.append([bus_list(names), EDGE_NAMES[edge], direction, f"``{clock}``", f"{budget:,.0f}"] +
                [worst(members, columns.index(column)) for column in ("setup_slow", "hold_slow", "hold_fast")])
budget_table = list_table([34, 8, 8, 8, 10, 11, 11, 10],
                          ["Ports", "Edge", "Dir", "Clock", "Budget, max (ps)", "Setup slack SS (ps)",
                           "Hold slack SS (ps)", "Hold slack FF (ps)"], rows)
untimed_names = sorted(untimed, key=lambda name: (split_bit(name)[0], split_bit(name)[1] or 0))


shift_setup = float(check_item("slack", "output_setup/shift/SS").split()[0])
shift_hold = float(check_item("slack", "output_hold/shift/FF").split()[0])
skew = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", check_item("clocks", "port_skew/func/SS/clk"))
if not skew:
    fail("the port skew of clk at SS cannot be read")
budget_text = (f"{budget_table}\n\nPorts without a timed path in the functional mode: {bus_list(untimed_names) or 'none'}. "
               f"In the scan shift mode, sign-off gives {1000 * shift_setup:,.1f} ps of setup slack at SS and "
               f"{1000 * shift_hold:.1f} ps of hold slack at FF on the worst output. At SS the port registers of "
               f"``clk`` lie up to {1000 * float(skew.group(1)):.1f} ps from the mean clock arrival, where sign-off "
               f"allows {1000 * float(skew.group(2)):.1f} ps.")

# ----------------------------------------------------------------------------
# Power and static IR drop from sign-off
# ----------------------------------------------------------------------------

def check_status(group):
    check = report.get("checks", {}).get(group)
    if not check or "status" not in check:
        fail(f"the sign-off report has no check {group}")
    return check["status"]


def not_measured(group):
    # A power or IR drop check that did not pass gives no figure: the table
    # says so, with the reason that sign-off gave, and never a zero
    items = report["checks"][group].get("items", [])
    if not items:
        fail(f"the sign-off check {group} is {check_status(group)} and names no item")
    reason = items[0]["text"].split("; see ")[0]
    return (f"Not measured in run {args.run}: sign-off's ``{group}`` check is {check_status(group)} "
            f"({items[0]['name']}: {reason}).")


if check_status("power") == "pass":
    workload = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", check_item("power", "total"))
    if not workload:
        fail("the power total does not name its run, mode and corner")
    rows = [[label, f"{figure(key):.2f}"] for label, key in (
        ("Macros", "macro_power_mw"), ("Clock network", "clock_power_mw"), ("Sequential cells", "sequential_power_mw"),
        ("Combinational cells", "combinational_power_mw"), ("Total", "power_mw"))]
    power_table = list_table([60, 40], ["Group", "Power (mW)"], rows)
    power_text = (f"The power was computed at the {workload.group(3)} corner in the ``{workload.group(2)}`` mode, with the "
                  f"activity of the bench run ``{workload.group(1)}`` on the final netlist, which lasts "
                  f"{figure('workload_ns'):,.0f} ns and takes {figure('workload_energy_nj'):.0f} nJ.\n\n{power_table}")
else:
    power_text = not_measured("power")

if check_status("ir") == "pass":
    rows = []
    for item in report["checks"]["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if match and text:
            rows.append([f"``{match.group(1)}``", f"{float(text.group(1)):.2f}", text.group(3), text.group(2)])
    if not rows:
        fail("the sign-off report has no IR drop per rail")
    ir_table = list_table([25, 25, 25, 25], ["Rail", "Drop (%)", "Drop (mV)", "Limit (%)"], rows)
else:
    ir_table = not_measured("ir")

# ----------------------------------------------------------------------------
# Macros from the final DEF
# ----------------------------------------------------------------------------

def_text = []
try:
    with open(args.def_file) as handle:
        for line in handle:
            def_text.append(line)
            if line.startswith("END COMPONENTS"):
                break
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")
units = next((int(line.split()[3]) for line in def_text if line.startswith("UNITS DISTANCE MICRONS")), None)
if not units:
    fail("the DEF gives no distance units")

rows = []
for line in def_text:
    match = re.match(r"\s*- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
    if not match:
        continue
    instance, cell, x, y, orientation = match.groups()
    instance = instance.replace("\\", "")
    data = re.search(r"g_group\[(\d+)\]\.g_slice\[(\d+)\]", instance)
    tag = re.search(r"g_macro\[(\d+)\]", instance)
    if data:
        group, slice_index = int(data.group(1)), int(data.group(2))
        key = (0, group, slice_index)
        label = f"``D[{group}][{slice_index}]``"
        ways = f"{4 * group} to {4 * group + 3}"
        word = f"Frame bytes {16 * slice_index} to {16 * slice_index + 15}"
    elif tag:
        half = int(tag.group(1))
        key = (1, half, 0)
        label = f"``T[{half}]``"
        ways = f"{4 * half} to {4 * half + 3}"
        word = f"Tag entries of ways {4 * half} to {4 * half + 3}"
    else:
        fail(f"macro {instance} is neither a data nor a tag macro")
    rows.append((key, [label, f"``{instance}``", f"``{cell}``", ways, word,
                       f"{int(x) / units:.3f}, {int(y) / units:.3f}", DEF_ORIENTATIONS[orientation]]))
if len(rows) != 10:
    fail(f"the DEF holds {len(rows)} memory macros, not 10")
macro_table = list_table([9, 33, 14, 8, 16, 12, 8],
                         ["Macro", "Instance", "Cell", "Ways", "Word holds", "Lower left (um)", "Orientation"],
                         [row for key, row in sorted(rows)])

# ----------------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------------

heading = (f".. Generated by flow/integration_tables.py from the views, the final DEF and the\n"
           f"   sign-off report of run {args.run}. Do not edit: run the generator again.\n")
if "verdict" not in report:
    fail("the sign-off report has no verdict")
definitions = (f".. |run| replace:: {args.run}\n"
               f".. |verdict| replace:: SIGNOFF {report['verdict']}\n"
               f".. |outline| replace:: {width:.3f} x {height:.3f} um")
parts = [heading,
         section("run", definitions),
         section("pins", pin_table),
         section("clocks", clock_table),
         section("budgets", budget_text),
         section("power", power_text),
         section("ir", ir_table),
         section("macros", macro_table)]
with open(args.output, "w") as handle:
    handle.write("\n".join(parts))
print(f"integration_tables: wrote {args.output} from run {args.run}")
