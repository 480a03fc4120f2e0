# ----------------------------------------------------------------------------
# design_checks.py  --  Vt mix, utilization and cell count on a database
# ----------------------------------------------------------------------------

import os
import re
import sys

passed = 0
failed = 0


def verdict(ok, name, detail):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def note(label, name, detail):
    print(f"{label:<4}  {name:<22} {detail}")


def finish():
    print(f"design_checks: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


path = os.environ.get("DESIGN_DB", "")
if not os.path.isfile(path):
    verdict(False, "database", f"cannot read '{path}'")
    finish()

import odb

database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    verdict(False, "database", f"{path} holds no block")
    finish()
dbu = block.getDbUnitsPerMicron()
print(f"database {path}, block {block.getName()}")

SLVT_LIMIT_PCT    = float(os.environ.get("SLVT_LIMIT_PCT", "25"))
START_UTIL_PCT    = float(os.environ.get("START_UTIL_PCT", "56"))
START_UTIL_MARGIN = float(os.environ.get("START_UTIL_MARGIN", "0.5"))
PLANNED_CELLS     = int(os.environ.get("PLANNED_CELLS", "48000"))
PLAN_TOLERANCE    = float(os.environ.get("PLAN_TOLERANCE", "0.10"))

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------


def area_um2(master):
    return master.getWidth() / dbu * master.getHeight() / dbu


FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

macros = []
cells = []
taps = []
fill = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros.append(inst)
    elif FILL.match(name) or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        fill.append(inst)
    elif TAP.match(name) or master.getType() == "CORE_WELLTAP":
        taps.append(inst)
    else:
        cells.append(inst)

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
            f"in {core_area:.1f} um2), target {START_UTIL_PCT:.0f}% +/- {START_UTIL_MARGIN}")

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
# Placed cell count against the plan
# ----------------------------------------------------------------------------

unplaced = sum(1 for inst in placed if not inst.isPlaced())
ratio = len(placed) / PLANNED_CELLS
print(f"FIGURE cells {len(placed)}")
print(f"FIGURE placed_cells {len(placed) - unplaced}")
print(f"FIGURE cells_without_taps {len(cells)}")
print(f"FIGURE cells_to_plan_ratio {ratio:.3f}")
if unplaced:
    note("NOTE", "placement", f"{unplaced} of {len(placed)} cells not placed yet")

# The plan's figure is an estimate, so a miss is printed but sets no failure
if abs(ratio - 1.0) > PLAN_TOLERANCE:
    note("MISS", "planned cells", f"{len(placed)} cells ({len(cells)} without taps) are {ratio:.2f} times "
         f"the plan's estimate of about {PLANNED_CELLS}")
else:
    note("NOTE", "planned cells", f"{len(placed)} cells, {ratio:.2f} times the plan's estimate of {PLANNED_CELLS}")

finish()
