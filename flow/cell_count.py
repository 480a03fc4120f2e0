# ----------------------------------------------------------------------------
# cell_count.py  --  Cell counts by kind and threshold voltage
# ----------------------------------------------------------------------------
# Reads a Verilog netlist with python3, or a database under openroad -python.

import re
import sys
from collections import Counter

KINDS = ("logic", "flip-flop", "clock gate", "buffer", "inverter", "tie", "tap", "filler", "macro")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def kind_of(master):
    if master.startswith("fakeram"):
        return "macro"
    name = master.split("_ASAP7")[0]
    for prefix, kind in (("DFF", "flip-flop"), ("SDF", "flip-flop"), ("ICG", "clock gate"),
                         ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                         ("TIE", "tie"), ("TAPCELL", "tap"), ("FILLER", "filler"), ("DECAP", "filler")):
        if name.startswith(prefix):
            return kind
    return "logic"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(match.group(1), "other") if match else "macro"


def masters_from_verilog(path):
    text = open(path).read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\(", text, re.M)


def masters_from_database(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


def table(masters, title):
    kinds = Counter(kind_of(m) for m in masters)
    flavours = Counter(flavour_of(m) for m in masters if kind_of(m) != "macro")
    by_both = Counter((kind_of(m), flavour_of(m)) for m in masters if kind_of(m) != "macro")
    cells = sum(n for k, n in kinds.items() if k != "macro")
    columns = ["LVT", "SLVT", "RVT"]
    lines = [title, "",
             f"{'kind':<12}{'count':>9}" + "".join(f"{c:>9}" for c in columns)]
    for kind in KINDS:
        if kinds[kind] == 0:
            continue
        row = f"{kind:<12}{kinds[kind]:>9}"
        if kind != "macro":
            row += "".join(f"{by_both[(kind, c)]:>9}" for c in columns)
        lines.append(row)
    lines.append(f"{'cells':<12}{cells:>9}" + "".join(f"{flavours[c]:>9}" for c in columns))
    share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    lines += ["", f"SLVT share    {share:.1f}% of {cells} cells (limit 25%)", ""]
    return "\n".join(lines), share


def main():
    path, title = sys.argv[1], sys.argv[2]
    masters = masters_from_database(path) if path.endswith(".odb") else masters_from_verilog(path)
    text, share = table(masters, title)
    print(text)
    if share > 25.0:
        print("cell_count: SLVT share over 25%", file=sys.stderr)
        sys.exit(1)


main()
