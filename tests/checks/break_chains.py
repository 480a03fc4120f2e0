# ----------------------------------------------------------------------------
# break_chains.py  --  Database copy with a forked and a mixed chain
# ----------------------------------------------------------------------------

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()

chains = {}
with open(os.environ["CHAIN_REPORT"]) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            chains.setdefault(int(fields[0]), []).append(fields[3])


def flop(chain, position):
    inst = block.findInst(chains[chain][position])
    if inst is None:
        sys.exit(f"break_chains: {chains[chain][position]} is not in {os.environ['INPUT_DB']}")
    return inst


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def port_buffer_input(chain):
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    return driver.getInst().findITerm("A")


apb_chain = int(os.environ["SCAN_APB_CHAIN"])
fork_chain = 3
mixed_chain = 0

# Fork: the flip-flop at position 5 of one chain takes its SI from position 3,
# which then drives two SI pins, and position 4 drives none
reconnect(flop(fork_chain, 5).findITerm("SI"), flop(fork_chain, 3).findITerm("QN").getNet())

# Two clock domains: the last pclk flip-flop leaves its chain, which now ends
# on the one before it, and is appended to a clk chain
moved = flop(apb_chain, -1)
reconnect(port_buffer_input(apb_chain), flop(apb_chain, -2).findITerm("QN").getNet())
reconnect(moved.findITerm("SI"), flop(mixed_chain, -1).findITerm("QN").getNet())
reconnect(port_buffer_input(mixed_chain), moved.findITerm("QN").getNet())

odb.write_db(database, os.environ["OUTPUT_DB"])
print(f"break_chains: chain {fork_chain} forks at {chains[fork_chain][3]}, "
      f"{moved.getName()} moved from chain {apb_chain} to the end of chain {mixed_chain}")
