# ----------------------------------------------------------------------------
# break_reset.py  --  Netlist copy with one flop cut from its reset
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="rsp_valid", help="output port whose flip-flop loses its reset")
parser.add_argument("--reset", default="rst_n")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}

cells = {}
driver = {}
for match in INSTANCE.finditer(text):
    kind, name, body = match.groups()
    if kind in ("module", "input", "output", "inout", "wire", "reg", "assign"):
        continue
    pins = dict(PIN.findall(body))
    cells[name] = (kind, pins, match.span(3))
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = name

# ----------------------------------------------------------------------------
# Flip-flop behind the port
# ----------------------------------------------------------------------------

net = arguments.port
flop = None
for _ in range(8):
    name = driver.get(net)
    if name is None:
        break
    kind, pins, _ = cells[name]
    if kind.startswith(("DFF", "SDF")):
        flop = name
        break
    if not kind.startswith(("BUF", "INV", "HB")):
        break
    net = pins["A"]
if flop is None:
    sys.exit(f"break_reset: no flip-flop found behind {arguments.port}")

# ----------------------------------------------------------------------------
# Reset pin in its input cone
# ----------------------------------------------------------------------------


def inactive_value(net, depth=0):
    # The level of a net while the reset is released, if it only follows it
    if net == arguments.reset:
        return 1
    name = driver.get(net)
    if name is None or depth > 6:
        return None
    kind, pins, _ = cells[name]
    if kind.startswith(("BUF", "HB")):
        return inactive_value(pins["A"], depth + 1)
    if kind.startswith("INV"):
        value = inactive_value(pins["A"], depth + 1)
        return None if value is None else 1 - value
    return None


target = None
frontier = [cells[flop][1]["D"]]
seen = set()
while frontier and target is None:
    net = frontier.pop(0)
    name = driver.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    kind, pins, _ = cells[name]
    if kind.startswith(("DFF", "SDF", "fakeram")):
        continue
    for pin, source in pins.items():
        if pin not in OUTPUTS and inactive_value(source) is not None:
            target = (name, pin, source, inactive_value(source))
            break
        if pin not in OUTPUTS:
            frontier.append(source)
if target is None:
    sys.exit(f"break_reset: {arguments.reset} not found in the input cone of {flop}")

# ----------------------------------------------------------------------------
# Tie that pin to the released level
# ----------------------------------------------------------------------------

name, pin, source, value = target
start, end = cells[name][2]
body = text[start:end]
edited = re.sub(r"\." + pin + r"\s*\(\s*" + re.escape(source) + r"\s*\)", f".{pin}(1'b{value})", body, count=1)
if edited == body:
    sys.exit(f"break_reset: could not rewrite {name}.{pin}")
with open(arguments.output, "w") as handle:
    handle.write(text[:start] + edited + text[end:])
print(f"break_reset: {flop} (drives {arguments.port}) cut from {arguments.reset}: "
      f"{cells[name][0]} {name} pin {pin} tied to 1'b{value} instead of {source}")
