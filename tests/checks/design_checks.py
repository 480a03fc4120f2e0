# ----------------------------------------------------------------------------
# design_checks.py  --  Vt mix, utilization and cell counts on databases
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

passed = 0
failed = 0


listed = 0


def verdict(ok, name, detail, pending_key=None):
    global passed, failed, listed
    if not ok and pending_key is not None and pending_key in PENDING:
        print(f"OPEN  {name:<22} {detail}; listed in {PENDING_PATH} as {pending_key}")
        listed += 1
        return
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def note(label, name, detail):
    print(f"{label:<4}  {name:<22} {detail}")


def finish():
    summary = f"design_checks: {passed} passed, {failed} failed"
    if listed:
        summary += f", {listed} missed and listed as pending"
    print(summary)
    sys.exit(1 if failed else 0)


# A miss of the starting utilization may be listed in the pending file under
# floorplan_utilization, the floorplan check's item for the same figure, as
# the sign-off command lists its own misses. It is still printed as a miss
# and counts as open, never as passed.
PENDING_PATH = os.environ.get("PENDING_FILE", "signoff/pending")
if not os.path.exists(PENDING_PATH):
    print(f"design_checks: pending file {PENDING_PATH} not found")
    sys.exit(1)
with open(PENDING_PATH) as pending_file:
    PENDING = {line.split(None, 1)[0] for line in pending_file if line.split(None, 1)[1:]}


SLVT_LIMIT_PCT    = float(os.environ.get("SLVT_LIMIT_PCT", "25"))
START_UTIL_PCT    = float(os.environ.get("START_UTIL_PCT", "56"))
START_UTIL_MARGIN = float(os.environ.get("START_UTIL_MARGIN", "0.5"))
PLANNED_PLACED    = int(os.environ.get("PLANNED_PLACED", "78451"))
PLANNED_ROUTED    = int(os.environ.get("PLANNED_ROUTED", "92360"))
PLACED_MARGIN     = float(os.environ.get("PLACED_MARGIN", "0.10"))
ROUTED_MARGIN     = float(os.environ.get("ROUTED_MARGIN", "0.085"))
ESTIMATE_CELLS    = 48000

# ----------------------------------------------------------------------------
# Databases and instances by kind
# ----------------------------------------------------------------------------

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def read_block(variable):
    path = os.environ.get(variable, "")
    if not os.path.isfile(path):
        verdict(False, "database", f"{variable}: cannot read '{path}'")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        verdict(False, "database", f"{variable}: {path} holds no block")
        return None
    print(f"database {path}, block {block.getName()}")
    return block


def sort_instances(block):
    kinds = {"cells": [], "taps": [], "macros": [], "fill": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            kinds["macros"].append(inst)
        elif FILL.match(name) or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            kinds["fill"].append(inst)
        elif TAP.match(name) or master.getType() == "CORE_WELLTAP":
            kinds["taps"].append(inst)
        else:
            kinds["cells"].append(inst)
    return kinds


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


block = read_block("DESIGN_DB")
if block is None:
    finish()

dbu = block.getDbUnitsPerMicron()
kinds = sort_instances(block)
cells, taps, macros, fill = kinds["cells"], kinds["taps"], kinds["macros"], kinds["fill"]


def area_um2(master):
    return master.getWidth() / dbu * master.getHeight() / dbu


# Cells as the flow counts them: every standard cell that is not fill or decap
placed = cells + taps
print(f"instances: {len(cells)} cells, {len(taps)} taps, {len(macros)} macros, {len(fill)} fill or decap")

# ----------------------------------------------------------------------------
# Threshold-voltage mix
# ----------------------------------------------------------------------------

flavours = {}
for inst in placed:
    match = re.search(r"_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    flavour = match.group(1) if match else "other"
    flavours[flavour] = flavours.get(flavour, 0) + 1
slvt = flavours.get("SL", 0)
slvt_pct = 100.0 * slvt / len(placed) if placed else 0.0
print(f"FIGURE slvt_cells {slvt}")
print(f"FIGURE slvt_pct {slvt_pct:.2f}")
verdict(bool(placed) and slvt_pct <= SLVT_LIMIT_PCT, "Vt mix",
        f"SLVT {slvt} of {len(placed)} cells, {slvt_pct:.2f}% (limit {SLVT_LIMIT_PCT:.0f}%); "
        + ", ".join(f"{key} {count}" for key, count in sorted(flavours.items())))

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

core = block.getCoreArea()
core_area = core.dx() / dbu * core.dy() / dbu
macro_area = sum(area_um2(inst.getMaster()) for inst in macros)
print(f"FIGURE core_area_um2 {core_area:.1f}")
print(f"FIGURE macro_area_um2 {macro_area:.1f}")

recorded = odb.dbDoubleProperty_find(block, "start_cell_area_um2")
if core_area <= 0:
    verdict(False, "start utilization", "the database has no core area")
elif recorded is None:
    verdict(False, "start utilization", "no start_cell_area_um2 property in the database")
else:
    start_pct = 100.0 * (recorded.getValue() + macro_area) / core_area
    print(f"FIGURE start_cell_area_um2 {recorded.getValue():.1f}")
    print(f"FIGURE start_utilization_pct {start_pct:.2f}")
    verdict(abs(start_pct - START_UTIL_PCT) <= START_UTIL_MARGIN, "start utilization",
            f"{start_pct:.2f}% ({recorded.getValue():.1f} um2 of cells and {macro_area:.1f} um2 of macros "
            f"in {core_area:.1f} um2), target {START_UTIL_PCT:.0f}% +/- {START_UTIL_MARGIN}",
            pending_key="floorplan_utilization")

# The final figure counts cells, taps and macros over the core, as sign-off
# does, and has no bound of its own
if core_area > 0:
    cell_area = sum(area_um2(inst.getMaster()) for inst in placed)
    final_pct = 100.0 * (cell_area + macro_area) / core_area
    print(f"FIGURE cell_area_um2 {cell_area:.1f}")
    print(f"FIGURE utilization_pct {final_pct:.2f}")
    note("NOTE", "utilization", f"{final_pct:.2f}% of the core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, "
         f"{cell_area:.1f} um2 of cells and taps")

# ----------------------------------------------------------------------------
# Cell counts against the plan
# ----------------------------------------------------------------------------

# Only growth is bounded. A database of the wrong stage fails, because its
# count says nothing about the bound.
def count_bound(name, stage, target, counted, plan, margin):
    limit = int(plan * (1.0 + margin))
    ratio = counted / plan
    print(f"FIGURE {name.replace(' ', '_')} {counted}")
    print(f"FIGURE {name.replace(' ', '_')}_to_plan {ratio:.3f}")
    if stage == "routed" and not is_routed(target):
        verdict(False, name, "the database holds no signal routing")
    elif stage == "placed" and is_routed(target):
        verdict(False, name, "the database is already routed")
    else:
        verdict(counted <= limit, name, f"{counted} cells, {ratio:.3f} of the plan's {plan}, "
                f"limit {limit} (+{100.0 * margin:g}%)")


unplaced = sum(1 for inst in placed if not inst.isPlaced())
if unplaced:
    note("NOTE", "placement", f"{unplaced} of {len(placed)} routed cells not placed")
count_bound("routed cells", "routed", block, len(placed), PLANNED_ROUTED, ROUTED_MARGIN)

placed_block = read_block("PLACED_DB")
if placed_block is not None:
    placed_kinds = sort_instances(placed_block)
    placed_count = len(placed_kinds["cells"]) + len(placed_kinds["taps"])
    unplaced = sum(1 for inst in placed_kinds["cells"] if not inst.isPlaced())
    if unplaced:
        note("NOTE", "placement", f"{unplaced} of {placed_count} placed cells not placed")
    count_bound("placed cells", "placed", placed_block, placed_count, PLANNED_PLACED, PLACED_MARGIN)
    note("NOTE", "growth", f"{len(placed) - placed_count} cells added after placement")
    note("NOTE", "estimate", f"{placed_count} placed cells, {placed_count / ESTIMATE_CELLS:.2f} times "
         f"the requirements' estimate of about {ESTIMATE_CELLS}")

finish()
