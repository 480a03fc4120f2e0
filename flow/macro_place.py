# ----------------------------------------------------------------------------
# macro_place.py  --  Data and tag macro placement from the data flow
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


def microns(value):
    return value / dbu


def units(value):
    return int(round(value * dbu))


def name_pattern(template, fields):
    # g_group[G].g_slice[S] -> a regular expression with one group a letter;
    # a database name may carry a backslash before each bracket.
    pattern = re.escape(template)
    pattern = pattern.replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    for letter, field in fields.items():
        pattern = pattern.replace(letter, f"(?P<{field}>\\d+)", 1)
    return re.compile(pattern)


# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

data_pattern = name_pattern(os.environ["DATA_MACRO_NAME"], {"G": "group", "S": "slice"})
tag_pattern = name_pattern(os.environ["TAG_MACRO_NAME"], {"H": "half"})

data = {}
tags = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "fakeram_256x128":
        match = data_pattern.search(inst.getName())
        if not match:
            sys.exit(f"macro_place: {inst.getName()} does not name its group and slice")
        data[(int(match["group"]), int(match["slice"]))] = inst
    elif master == "fakeram7_64x256":
        match = tag_pattern.search(inst.getName())
        if not match:
            sys.exit(f"macro_place: {inst.getName()} does not name its half")
        tags[int(match["half"])] = inst
    elif inst.getMaster().isBlock():
        sys.exit(f"macro_place: unexpected macro {inst.getName()} ({master})")

expected_data = {(group, slice_) for group in (0, 1) for slice_ in range(4)}
if set(data) != expected_data or set(tags) != {0, 1}:
    sys.exit(f"macro_place: found data {sorted(data)} and tags {sorted(tags)}")

data_master = data[(0, 0)].getMaster()
tag_master = tags[0].getMaster()
data_width, data_height = microns(data_master.getWidth()), microns(data_master.getHeight())
tag_width, tag_height = microns(tag_master.getWidth()), microns(tag_master.getHeight())

# ----------------------------------------------------------------------------
# Channel widths from pin counts
# ----------------------------------------------------------------------------

halo = float(os.environ["MACRO_HALO"])
route_share = float(os.environ["CHANNEL_ROUTE_SHARE"])
buffers_per_pin = int(os.environ["HOLD_BUFFERS_PER_PIN"])
buffer_density = float(os.environ["HOLD_BUFFER_DENSITY"])
lowest, highest = os.environ["SIGNAL_LAYERS"].split()

# Signals leave the pins on M4 and turn onto the vertical layers to run along
# the channel into the central band.
signal_layers = []
inside = False
for layer in tech.getLayers():
    if layer.getName() == lowest:
        inside = True
    if inside and layer.getType() == "ROUTING":
        signal_layers.append(layer)
    if layer.getName() == highest:
        break
vertical_tracks = sum(dbu / layer.getPitch() for layer in signal_layers
                      if layer.getDirection() == "VERTICAL" and layer.getName() != lowest)

hold_buffer = next(master for library in database.getLibs() for master in library.getMasters()
                   if master.getName() == "BUFx2_ASAP7_75t_L")
buffer_area = microns(hold_buffer.getWidth()) * microns(hold_buffer.getHeight())


def pin_counts(master):
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
    inputs = [mterm for mterm in signals if mterm.getIoType() == "INPUT" and mterm.getName() != "clk"]
    return len(signals), len(inputs)


def channel_width(masters):
    pins = sum(pin_counts(master)[0] for master in masters)
    inputs = sum(pin_counts(master)[1] for master in masters)
    height = min(microns(master.getHeight()) for master in masters)
    routing = pins / (vertical_tracks * route_share)
    buffering = inputs * buffers_per_pin * buffer_area / (height * buffer_density)
    return 2 * halo + max(routing, buffering), pins, inputs, routing, buffering


pair_channel, pair_pins, pair_inputs, pair_routing, pair_buffering = \
    channel_width([data_master, data_master])
tag_channel, tag_pins, tag_inputs, tag_routing, tag_buffering = channel_width([tag_master])

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# West to east: the tag column with its pins facing east, the compare channel,
# then slices 0 and 1 facing each other across a pin channel, back to back
# with slices 2 and 3 facing each other across the next.
core = block.getCoreArea()
core_x0, core_y0 = microns(core.xMin()), microns(core.yMin())
core_x1, core_y1 = microns(core.xMax()), microns(core.yMax())
core_width, core_height = core_x1 - core_x0, core_y1 - core_y0

row_width = tag_width + tag_channel + 4 * data_width + 2 * pair_channel
free_width = core_width - row_width
band_height = core_height - 2 * data_height
if free_width < 0 or band_height < 0:
    sys.exit(f"macro_place: the macros need {row_width:.1f} x {2 * data_height:.1f} um "
             f"(pair channel {pair_channel:.1f} um, tag channel {tag_channel:.1f} um), "
             f"the core is {core_width:.1f} x {core_height:.1f} um")

west_region = free_width * float(os.environ["WEST_REGION_SHARE"])

# x goes up to the M5 track grid, so a vertical track crosses every pin stub.
m5_pitch = microns(tech.findLayer("M5").getPitch())


def grid(x):
    return round(math.ceil(x / m5_pitch - 1e-9) * m5_pitch, 3)


tag_x = grid(core_x0 + west_region)
slice_x = {0: grid(tag_x + tag_width + tag_channel)}
slice_x[1] = grid(slice_x[0] + data_width + pair_channel)
slice_x[2] = grid(slice_x[1] + data_width)
slice_x[3] = grid(slice_x[2] + data_width + pair_channel)

# ----------------------------------------------------------------------------
# Rows and orientations
# ----------------------------------------------------------------------------

# Group 1 is flush with the north edge and group 0 with the south edge, too
# close to the edge for rows with taps. The south row is mirrored about X, so
# both rows have their read-data pins (the low end of the pin edge) toward the
# central band. Even slices are mirrored about Y to face their odd partner.
NORTH = {True: "MY", False: "R0"}
SOUTH = {True: "R180", False: "MX"}

m4 = tech.findLayer("M4")
m4_pitch = microns(m4.getPitch())
m4_offset = 0.012


def on_track(y, height, orient, downward):
    # Pin centres sit 0.06 um above the master's lower edge; in a row mirrored
    # about X that becomes 0.06 um below its upper edge. The pin rows must land
    # on M4 tracks, so y moves to the nearest legal value toward the core.
    pin_offset = 0.060 if orient in ("R0", "MY") else height - 0.060
    steps = (y + pin_offset - m4_offset) / m4_pitch
    steps = math.floor(steps + 1e-9) if downward else math.ceil(steps - 1e-9)
    return round(steps * m4_pitch + m4_offset - pin_offset, 3)




placements = []
for (group, slice_), inst in sorted(data.items()):
    orient = (NORTH if group == 1 else SOUTH)[slice_ % 2 == 0]
    if group == 1:
        y = on_track(core_y1 - data_height, data_height, orient, downward=True)
    else:
        y = on_track(core_y0, data_height, orient, downward=False)
    placements.append((inst, slice_x[slice_], y, orient))

# The two tag macros meet at the core's horizontal centre line, T[1] above
# and T[0] below, with their read-data pins at the shared edge. Every lookup
# compares all eight ways, so both tag words reach the compare logic in the
# channel beside them over the same short distance.
centre = (core_y0 + core_y1) / 2
for half, inst in sorted(tags.items()):
    orient = "MY" if half == 1 else "R180"
    if half == 1:
        y = on_track(centre, tag_height, orient, downward=False)
    else:
        y = on_track(centre - tag_height, tag_height, orient, downward=True)
    placements.append((inst, tag_x, y, orient))

# ----------------------------------------------------------------------------
# Place, fix and add keep-outs
# ----------------------------------------------------------------------------

for inst, x, y, orient in placements:
    inst.setOrient(orient)
    inst.setLocation(units(x), units(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, units(halo), units(halo), units(halo), units(halo))

    box = inst.getBBox()
    if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
            or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
        sys.exit(f"macro_place: {inst.getName()} lies outside the core")

odb.dbDoubleProperty_create(block, "pair_channel_um", pair_channel)
odb.dbDoubleProperty_create(block, "tag_channel_um", tag_channel)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [
    f"{'vertical tracks per um':<28}{vertical_tracks:10.1f}",
    f"{'pair channel':<28}{pair_channel:10.2f} um  ({pair_pins} pins, {pair_inputs} inputs: "
    f"{pair_routing:.1f} um routing, {pair_buffering:.1f} um hold buffers, {halo} um halo each side)",
    f"{'tag channel':<28}{tag_channel:10.2f} um  ({tag_pins} pins, {tag_inputs} inputs: "
    f"{tag_routing:.1f} um routing, {tag_buffering:.1f} um hold buffers)",
    f"{'west region':<28}{west_region:10.2f} um",
    f"{'east region':<28}{free_width - west_region:10.2f} um",
    f"{'central band':<28}{band_height:10.2f} um",
    "",
    f"{'instance':<56}{'x':>10}{'y':>10}  orient",
]
for inst, x, y, orient in placements:
    lines.append(f"{inst.getName():<56}{x:10.3f}{y:10.3f}  {orient}")
report = "\n".join(lines)
print(report)
with open(os.path.join(os.environ["FLOW_REPORTS"], "macro_place.txt"), "w") as handle:
    handle.write(report + "\n")

odb.write_db(database, os.environ["OUTPUT_DB"])
