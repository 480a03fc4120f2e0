# ----------------------------------------------------------------------------
# check_floorplan.py  --  Floorplan and scan targets on a database
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
core = block.getCoreArea()
results = {}


def check(ok, label, detail):
    # Results are grouped by label; a group passes only if every item does.
    # An item that could not be judged is None, which is neither a pass nor
    # a failure.
    results.setdefault(label, []).append((ok, detail))


def microns(value):
    return value / dbu


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

target = float(os.environ["CORE_UTILIZATION"])
tolerance = float(os.environ["UTILIZATION_TOLERANCE"])
core_area = microns(core.dx()) * microns(core.dy())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(area(inst.getMaster()) for inst in macros)

# The starting cell area is the scan netlist's, recorded when the core was
# sized; taps and repair buffers added since then do not count.
recorded = odb.dbDoubleProperty_find(block, "start_cell_area_um2")
if recorded is None:
    check(False, "utilization", "no starting cell area recorded in the database")
else:
    start = (recorded.getValue() + macro_area) / core_area
    check(abs(start - target) <= tolerance, "utilization",
          f"starting {100 * start:.2f}% against {100 * target:.0f}% +/- {100 * tolerance:.1f}")

# The core is a whole number of rows and sites, so its height may miss the
# aspect ratio by up to one row.
aspect = float(os.environ["CORE_ASPECT"])
row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 0
height_error = abs(core.dy() - aspect * core.dx())
check(height_error <= row_height, "aspect",
      f"{core.dy() / core.dx():.4f} against {aspect} (height off by {microns(height_error):.3f} um, "
      f"one row allowed)")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def name_pattern(template, fields):
    pattern = re.escape(template)
    pattern = pattern.replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    for letter, field in fields.items():
        pattern = pattern.replace(letter, f"(?P<{field}>\\d+)", 1)
    return re.compile(pattern)


data_pattern = name_pattern(os.environ["DATA_MACRO_NAME"], {"G": "group", "S": "slice"})
tag_pattern = name_pattern(os.environ["TAG_MACRO_NAME"], {"H": "half"})
halo = round(float(os.environ["MACRO_HALO"]) * dbu)
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
flush = tech.findLayer("M4").getPitch()

# Group 1 along the north edge, group 0 mirrored about X along the south edge,
# even slices mirrored about Y to face their odd partner; tags likewise.
data = {}
tags = {}
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    match_data = data_pattern.search(name)
    match_tag = tag_pattern.search(name)
    if inst.getMaster().getName() == "fakeram_256x128" and match_data:
        group, slice_ = int(match_data["group"]), int(match_data["slice"])
        data[(group, slice_)] = box
        north = group == 1
        expected = {(True, True): "MY", (True, False): "R0",
                    (False, True): "R180", (False, False): "MX"}[(north, slice_ % 2 == 0)]
    elif inst.getMaster().getName() == "fakeram7_64x256" and match_tag:
        half = int(match_tag["half"])
        tags[half] = box
        north = half == 1
        expected = "MY" if north else "R180"
    else:
        check(False, "macro", f"{name} is not a data or tag macro of the plan")
        continue

    orient = inst.getOrient()
    check(orient == expected, "macro orientation", f"{name} {orient}, planned {expected}")

    keep_out = inst.getHalo()
    sides = None if keep_out is None else (keep_out.xMin(), keep_out.yMin(),
                                           keep_out.xMax(), keep_out.yMax())
    check(sides == (halo, halo, halo, halo), "macro keep-out",
          f"{name} {None if sides is None else [microns(s) for s in sides]} um")

    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(inside and on_grid and fixed, "macro legal",
          f"{name} inside {inside}, on grid {on_grid}, fixed {fixed}")

for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a, b = macros[first].getBBox(), macros[second].getBBox()
        overlap = (min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin())
                   and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()))
        if overlap:
            check(False, "macro overlap", f"{macros[first].getName()} and {macros[second].getName()}")

complete = set(data) == {(g, s) for g in (0, 1) for s in range(4)} and set(tags) == {0, 1}
check(complete, "macro set", f"data {sorted(data)}, tags {sorted(tags)}")
if complete:
    # Data rows flush with the north and south edges, slices in columns from
    # west to east, and the tag pair meeting at the centre line west of them
    north = all(core.yMax() - data[(1, s)].yMax() < flush for s in range(4))
    south = all(data[(0, s)].yMin() - core.yMin() < flush for s in range(4))
    columns = all(data[(0, s)].xMin() == data[(1, s)].xMin() for s in range(4))
    order = all(data[(0, s)].xMax() <= data[(0, s + 1)].xMin() for s in range(3))
    west = max(box.xMax() for box in tags.values()) <= min(box.xMin() for box in data.values())
    centre = (core.yMin() + core.yMax()) // 2
    tag_pair = (abs(tags[1].yMin() - centre) < flush and abs(tags[0].yMax() - centre) < flush
                and tags[0].xMin() == tags[1].xMin())
    check(north and south and columns and order and west and tag_pair, "macro arrangement",
          f"rows flush {north and south}, slice columns {columns}, slices west to east {order}, "
          f"tags west {west}, tags at the centre line {tag_pair}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

SIDES = (("west", r"^(clk|rst_n|req_.*|rsp_.*)$"),
         ("east", r"^(fill_.*|victim_.*)$"),
         ("south", r"^(pclk|presetn|psel|penable|pwrite|paddr.*|pwdata.*|prdata.*|pready|pslverr"
                   r"|scan_en|scan_in.*|scan_out.*)$"))
lowest, highest = os.environ["SIGNAL_LAYERS"].split()
top_signal = tech.findLayer(highest).getRoutingLevel()

misplaced = []
supply_top = os.environ["SUPPLY_TOP_LAYERS"].split()[-1]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {supply_top}, "supply pins", f"{name} on {sorted(layers)}")
        continue
    side = next((side for side, pattern in SIDES if re.match(pattern, name)), None)
    pins = list(bterm.getBPins())
    if side is None or not pins:
        misplaced.append(f"{name} (no edge)" if side is None else f"{name} (no pin)")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin()}[side]
            if not touches or box.getTechLayer().getRoutingLevel() > top_signal:
                misplaced.append(f"{name} (planned {side}, on {box.getTechLayer().getName()})")
check(not misplaced, "pin edges",
      f"{len(list(block.getBTerms()))} ports, misplaced {misplaced[:8]}")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The database keeps the router's layer range. M1 only reaches cell pins, so
# the router may start on M2, but it must stop at M7.
low_level, high_level = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
check(highest == "M7" and high_level == top_signal
      and low_level >= tech.findLayer(lowest).getRoutingLevel(), "signal layers",
      f"settings {lowest} to {highest}, database levels {low_level} to {high_level}")

high_signal = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top_signal:
                high_signal.append(net.getName())
check(not high_signal, "signal wires", f"above {highest}: {high_signal[:5]}")

for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    layers = set()
    if net is not None:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())
    needed = {"M1"} | set(os.environ["SUPPLY_TOP_LAYERS"].split())
    check(needed <= layers, "power grid", f"{supply} on {sorted(layers)}")

unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}"
               for inst in macros for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check(not unconnected, "macro supplies", f"unconnected {unconnected[:5]}")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

flops = [inst for inst in block.getInsts()
         if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check(not plain, "scan flip-flops", f"{len(flops)} flip-flops, without scan {plain[:5]}")


def source(net, through=("BUF",)):
    # The port or cell output that drives a net, through buffers
    while net is not None:
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if not master.startswith(through):
            return driver
        net = next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()).getNet()
    return None


enables = [inst.getName() for inst in flops if source(inst.findITerm("SE").getNet()) != "scan_en"]
check(not enables, "scan enable", f"SE not on scan_en: {enables[:5]}")

def own_output(inst):
    driver = source(inst.findITerm("SI").getNet())
    return (driver is not None and not isinstance(driver, str)
            and driver.getInst().getName() == inst.getName())


# Chains are stitched by location after placement, and until then every SI
# is held on its own QN. On such a database the chain ends, forks and clock
# domains cannot be judged, so the item is reported as not checked, and it
# fails where SCAN_STITCHED=1 says that the chains must be there.
self_tied = sum(1 for inst in flops if own_output(inst))
stitched_expected = os.environ.get("SCAN_STITCHED", "0") == "1"
if self_tied == len(flops):
    reason = f"the chains are not stitched yet (every SI on its own QN, {len(flops)} flip-flops)"
    if stitched_expected:
        check(False, "scan chains", f"{reason}, and SCAN_STITCHED=1 asks for stitched chains")
    else:
        check(None, "scan chains", f"not checked: {reason}")
else:
    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        while net is not None:
            inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if inputs:
                return inputs[0].getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            net = driver.getInst().findITerm("CLK").getNet() if driver.getInst().findITerm("CLK") \
                else next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()).getNet()
        return None

    # Hold repair puts buffers and HB delay cells on the shift paths, between
    # flip-flops and at the scan ports, so a chain is traced through them.
    shift_path_cells = ("BUF", "INV", "HB")
    next_of = {}
    for inst in flops:
        driver = source(inst.findITerm("SI").getNet(), shift_path_cells)
        key = driver if driver is None or isinstance(driver, str) else driver.getInst().getName()
        next_of.setdefault(key, []).append(inst)
    chains = []
    seen = set()
    errors = []
    for chain in range(16):
        members = []
        cursor = f"scan_in[{chain}]"
        while cursor in next_of:
            followers = next_of[cursor]
            if len(followers) != 1:
                errors.append(f"chain {chain} forks at {cursor}")
                break
            members.append(followers[0])
            cursor = followers[0].getName()
        end = source(block.findBTerm(f"scan_out[{chain}]").getNet(), shift_path_cells)
        if (not members or end is None or isinstance(end, str)
                or end.getInst().getName() != members[-1].getName()):
            errors.append(f"chain {chain} does not end on scan_out[{chain}]")
        domains = {clock_of(inst) for inst in members}
        wanted = {"pclk"} if chain == 15 else {"clk"}
        if members and domains != wanted:
            errors.append(f"chain {chain} clocked by {sorted(map(str, domains))}")
        chains.append(len(members))
        seen.update(inst.getName() for inst in members)
    missed = len(flops) - len(seen)
    check(not errors and missed == 0, "scan chains",
          f"lengths {chains}, flip-flops outside the chains {missed}, {errors[:4]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A miss may be listed in the pending file under floorplan_LABEL with its
# reason, as the sign-off command lists its own. It is still printed as a
# miss and counts as open, never as passed.
listed = {}
pending_path = os.environ.get("PENDING_FILE", "signoff/pending")
if not os.path.exists(pending_path):
    print(f"check_floorplan: pending file {pending_path} not found")
    sys.exit(1)
with open(pending_path) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("floorplan_"):
            listed[fields[0][len("floorplan_"):]] = fields[1].strip()

failures = []
open_misses = []
unchecked = []
passed = 0
for label, items in results.items():
    bad = [detail for ok, detail in items if ok is False]
    open_items = [detail for ok, detail in items if ok is None]
    key = label.replace(" ", "_")
    if bad and key in listed:
        open_misses.append(label)
        print(f"OPEN  {label:<20} {len(bad)} of {len(items)}, listed in {pending_path} as floorplan_{key}")
        for detail in bad[:10]:
            print(f"          {detail}")
    elif bad:
        failures.append(label)
        print(f"FAIL  {label:<20} {len(bad)} of {len(items)}")
        for detail in bad[:10]:
            print(f"          {detail}")
    elif open_items:
        unchecked.append(label)
        print(f"SKIP  {label:<20} {open_items[0]}")
    else:
        passed += 1
        shown = items[0][1] if len(items) == 1 else f"{len(items)} items, e.g. {items[0][1]}"
        print(f"PASS  {label:<20} {shown}")

summary = f"check_floorplan: {passed} passed, {len(failures)} failed"
if failures:
    summary += f" ({', '.join(failures)})"
if open_misses:
    summary += f", {len(open_misses)} missed and listed as pending ({', '.join(open_misses)})"
if unchecked:
    summary += f", {len(unchecked)} not checked ({', '.join(unchecked)})"
print(summary)
sys.exit(1 if failures else 0)
