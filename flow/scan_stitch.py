# ----------------------------------------------------------------------------
# scan_stitch.py  --  Scan chains stitched by location per clock
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

masters = {master.getName(): master
           for library in database.getLibs()
           for master in library.getMasters()}

chain_count = int(os.environ["SCAN_CHAINS"])
apb_chain = int(os.environ["SCAN_APB_CHAIN"])
port_buffer = masters[os.environ["SCAN_PORT_BUFFER"]]

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# A clock pin's net is traced back through clock gates, buffers and inverters
# to the clock port that drives it.
def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV", "CKINV", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


flops = {}
domain = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    port = clock_port(inst.findITerm("CLK").getNet())
    if port not in ("clk", "pclk"):
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {port}")
    flops[inst.getName()] = inst
    domain[inst.getName()] = port

# ----------------------------------------------------------------------------
# Stitching units
# ----------------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage and nothing else,
# so the two flip-flops stay together as one unit, first stage ahead.
units = {name: [name] for name in flops}
first_stage = re.compile(r"^(?P<prefix>.*_sync)\.first_stage(\$.*)?$")
pairs = 0
for name in list(flops):
    match = first_stage.match(name)
    if not match:
        continue
    second = [other for other in flops
              if re.match(re.escape(match.group("prefix")) + r"\.q(\$.*)?$", other)]
    if len(second) != 1 or domain[second[0]] != domain[name]:
        sys.exit(f"scan_stitch: no single second stage for {name}")
    units[name] = [name, second[0]]
    del units[second[0]]
    pairs += 1


def centre(name):
    box = flops[name].getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_x(name):
    bterm = block.findBTerm(name)
    pins = bterm.getBPins() if bterm else []
    if not pins:
        sys.exit(f"scan_stitch: port {name} has no pin")
    box = pins[0].getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Units are cut into strips of equal flip-flop count along x. Each strip is
# walked north along its west half and back south along its east half, so a
# chain starts and ends near the south edge where its ports are.
def strips(names, count):
    ordered = sorted(names, key=lambda name: centre(name)[0])
    total = sum(len(units[name]) for name in ordered)
    result = [[] for _ in range(count)]
    filled = 0
    for name in ordered:
        index = min(count - 1, filled * count // total)
        result[index].append(name)
        filled += len(units[name])
    return result


def walk(names):
    ordered = sorted(names, key=lambda name: centre(name)[0])
    half = len(ordered) // 2
    north = sorted(ordered[:half], key=lambda name: centre(name)[1])
    south = sorted(ordered[half:], key=lambda name: -centre(name)[1])
    return [flop for name in north + south for flop in units[name]]


core_units = [name for name in units if domain[name] == "clk"]
apb_units = [name for name in units if domain[name] == "pclk"]

core_chains = [chain for chain in range(chain_count) if chain != apb_chain]
core_chains.sort(key=lambda chain: port_x(f"scan_in[{chain}]")[0])

chains = {apb_chain: walk(apb_units)}
for chain, strip in zip(core_chains, strips(core_units, len(core_chains))):
    chains[chain] = walk(strip)

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def connect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


removed = 0
for chain, members in sorted(chains.items()):
    scan_in = block.findNet(f"scan_in[{chain}]")
    scan_out_port = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out_port is None:
        sys.exit(f"scan_stitch: scan ports of chain {chain} missing")

    # Input buffer at the port
    x, y = port_x(f"scan_in[{chain}]")
    buffer = odb.dbInst_create(block, port_buffer, f"scan_in_buffer_{chain}")
    buffer.setLocation(int(x * dbu), int(y * dbu))
    buffer.setPlacementStatus("PLACED")
    connect(buffer.findITerm("A"), scan_in)
    head = odb.dbNet_create(block, f"scan_in_buffered_{chain}")
    connect(buffer.findITerm("Y"), head)

    previous = head
    for name in members:
        inst = flops[name]
        connect(inst.findITerm("SI"), previous)
        previous = inst.findITerm("QN").getNet()

    # The RTL ties scan_out low, so a tie cell feeds the port's buffer. The
    # buffer now takes the last flip-flop and the tie cell goes.
    out_net = scan_out_port.getNet()
    driver = next((iterm for iterm in out_net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"scan_stitch: scan_out[{chain}] has no port buffer")
    tie_net = driver.getInst().findITerm("A").getNet()
    connect(driver.getInst().findITerm("A"), previous)
    if tie_net is not None and not any(iterm.isInputSignal() for iterm in tie_net.getITerms()):
        for iterm in list(tie_net.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
            removed += 1
        odb.dbNet_destroy(tie_net)

# Every scan flip-flop must now take SI from another flip-flop or a port
for name, inst in flops.items():
    source = inst.findITerm("SI").getNet()
    if source is not None and source == inst.findITerm("QN").getNet():
        sys.exit(f"scan_stitch: {name} was left out of every chain")

# ----------------------------------------------------------------------------
# Chain list and summary
# ----------------------------------------------------------------------------

# Every SDFH stage inverts (SI to QN), so a bit that passes k flip-flops
# leaves the chain inverted k times.
reports = os.environ["FLOW_REPORTS"]
with open(os.environ["CHAIN_FILE"], "w") as listing:
    listing.write("# Scan chain order, scan_in to scan_out. Generated by flow/scan_stitch.py.\n")
    listing.write("# Every stage inverts: SI is captured and driven out on QN.\n")
    listing.write(f"# {'chain':<6}{'position':>9}  {'clock':<6}instance\n")
    for chain, members in sorted(chains.items()):
        for position, name in enumerate(members):
            listing.write(f"{chain:<8}{position:>9}  {domain[name]:<6}{name}\n")

with open(os.path.join(reports, "scan_chains.txt"), "w") as summary:
    summary.write(f"{'chain':<7}{'clock':<7}{'length':>8}{'wire (um)':>12}\n")
    for chain, members in sorted(chains.items()):
        points = [port_x(f"scan_in[{chain}]")] + [centre(name) for name in members] \
            + [port_x(f"scan_out[{chain}]")]
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        summary.write(f"{chain:<7}{domain[members[0]]:<7}{len(members):>8}{wire:>12.0f}\n")
    summary.write(f"\n{len(flops)} scan flip-flops, {pairs} synchronizer pairs kept together, "
                  f"{removed} tie cells removed\n")
print(open(os.path.join(reports, "scan_chains.txt")).read())

odb.write_db(database, os.environ["OUTPUT_DB"])
