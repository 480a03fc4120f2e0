# ----------------------------------------------------------------------------
# break_chain.py  --  Netlist copy with two scan inputs swapped
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report", help="chain order written by the stitching step")
parser.add_argument("output")
parser.add_argument("--first", default="3:500", help="chain:position of one flip-flop")
parser.add_argument("--second", default="8:300", help="chain:position of the other")
arguments = parser.parse_args()

chains = {}
for line in open(arguments.report):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#"):
        chains.setdefault(int(fields[0]), []).append(fields[3])


def flop(place):
    chain, position = (int(value) for value in place.split(":"))
    try:
        return chains[chain][position]
    except (KeyError, IndexError):
        sys.exit(f"break_chain: no flip-flop at chain {chain} position {position}")


text = open(arguments.netlist).read()


def scan_input(name):
    # The instance is one escaped identifier ended by a space, then its pins
    escaped = "\\" + name.replace("\\", "") + " "
    match = re.compile(re.escape(escaped) + r"\s*\((.*?)\);", re.S).search(text)
    if match is None:
        sys.exit(f"break_chain: instance {escaped} not in {arguments.netlist}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.start(1), match.end(1))
    if pin is None:
        sys.exit(f"break_chain: {escaped} has no SI pin")
    return pin


first, second = flop(arguments.first), flop(arguments.second)
first_pin, second_pin = scan_input(first), scan_input(second)
edits = sorted([(first_pin.span(1), second_pin.group(1)), (second_pin.span(1), first_pin.group(1))])
broken = text[:edits[0][0][0]] + edits[0][1] + text[edits[0][0][1]:edits[1][0][0]] + edits[1][1] \
    + text[edits[1][0][1]:]

with open(arguments.output, "w") as handle:
    handle.write(broken)
print(f"break_chain: SI of {first} ({arguments.first}) and {second} ({arguments.second}) swapped: "
      f"{first_pin.group(1).strip()} <-> {second_pin.group(1).strip()}")
