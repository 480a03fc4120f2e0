# ----------------------------------------------------------------------------
# pin_place.py  --  Port placement by edge and byte lane
# ----------------------------------------------------------------------------

import math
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
halo = int(round(float(os.environ["MACRO_HALO"]) * dbu))
south_pitch = int(round(float(os.environ["SOUTH_PIN_PITCH"]) * dbu))

ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bits(base):
    # Every bit of a bus (or the scalar port) in index order
    found = []
    for name in ports:
        match = re.fullmatch(re.escape(base) + r"(?:\[(\d+)\])?", name)
        if match:
            found.append((int(match.group(1) or 0), name))
    if not found:
        sys.exit(f"pin_place: no port {base}")
    return [name for _, name in sorted(found)]


def byte(base, lane):
    return [f"{base}[{8 * lane + i}]" for i in range(8)]


# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------

# West and east edges run south to north. The data buses are interleaved by
# byte lane, so each lane's input and output enter side by side, with the
# control ports in the middle of the edge.
west_control = (["clk", "rst_n"] + bits("req_valid") + bits("req_ready") + bits("req_op")
                + bits("req_addr") + bits("rsp_valid") + bits("rsp_ready") + bits("rsp_hit")
                + bits("rsp_state"))
west = []
for lane in range(64):
    if lane == 32:
        west += west_control
    west += byte("rsp_data", lane) + byte("req_wdata", lane) + [f"req_be[{lane}]"]

east_control = (bits("fill_valid") + bits("fill_ready") + bits("fill_addr") + bits("fill_state")
                + bits("victim_valid") + bits("victim_ready") + bits("victim_addr")
                + bits("victim_dirty"))
east = []
for lane in range(64):
    if lane == 32:
        east += east_control
    east += byte("fill_data", lane) + byte("victim_data", lane)

# The south edge runs west to east: APB, then the scan ports chain by chain.
south = (["pclk", "presetn"] + bits("psel") + bits("penable") + bits("pwrite") + bits("paddr")
         + bits("pwdata") + bits("prdata") + bits("pready") + bits("pslverr") + ["scan_en"])
for chain in range(len(bits("scan_in"))):
    south += [f"scan_in[{chain}]", f"scan_out[{chain}]"]

edges = {"west": west, "east": east, "south": south}
placed = [name for names in edges.values() for name in names]
missing = sorted(set(ports) - set(placed))
unknown = sorted(set(placed) - set(ports))
doubled = sorted({name for name in placed if placed.count(name) > 1})
if missing or unknown or doubled:
    sys.exit(f"pin_place: ports without an edge {missing[:10]}, unknown {unknown[:10]}, "
             f"doubled {doubled[:10]}")

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# West and east pins are on M4 (horizontal), south pins on M5 (vertical), each
# on a routing track of its layer.
m4 = tech.findLayer("M4")
m5 = tech.findLayer("M5")
track_offset = {"M4": 12, "M5": 12}


def pin_length(layer):
    width = layer.getWidth()
    return max(4 * width, int(math.ceil(layer.getArea() * dbu * dbu / width)))


def on_track(value, layer):
    pitch = layer.getPitch()
    offset = track_offset[layer.getName()]
    return offset + int(round((value - offset) / pitch)) * pitch


def add_pin(name, layer, x_min, y_min, x_max, y_max):
    bterm = ports[name]
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x_min, y_min, x_max, y_max)
    pin.setPlacementStatus("FIRM")


def spread_vertical(names, x_min, x_max, layer):
    # Even spread over the core's height, each pin on its own track
    span = core.yMax() - core.yMin()
    step = span / (len(names) + 1)
    half = layer.getWidth() // 2
    previous = None
    for index, name in enumerate(names):
        y = on_track(core.yMin() + step * (index + 1), layer)
        if previous is not None and y <= previous:
            y = previous + layer.getPitch()
        if y + half > core.yMax():
            sys.exit(f"pin_place: too many pins for the edge at {name}")
        add_pin(name, layer, x_min, y - half, x_max, y + half)
        previous = y


length4 = pin_length(m4)
spread_vertical(west, die.xMin(), die.xMin() + length4, m4)
spread_vertical(east, die.xMax() - length4, die.xMax(), m4)

# South pins fill the stretches of the edge that no macro covers, from the
# west, so the APB block sits below the tag column and its channel.
blocked = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() - halo <= core.yMin():
            blocked.append((box.xMin() - halo, box.xMax() + halo))

length5 = pin_length(m5)
half5 = m5.getWidth() // 2
x = on_track(core.xMin() + south_pitch, m5)
for name in south:
    while any(low <= x <= high for low, high in blocked):
        x = on_track(max(high for low, high in blocked if low <= x <= high) + south_pitch, m5)
    if x + half5 > core.xMax():
        sys.exit(f"pin_place: the south edge is full at {name}")
    add_pin(name, m5, x - half5, die.yMin(), x + half5, die.yMin() + length5)
    x = on_track(x + south_pitch, m5)

print(f"pin_place: {len(west)} pins west, {len(east)} east, {len(south)} south")
odb.write_db(database, os.environ["OUTPUT_DB"])
