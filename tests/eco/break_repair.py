#!/usr/bin/env python3
"""Write a broken copy of the sizing ECO round's repair wrapper.

Usage: break_repair.py MODE INPUT OUTPUT

MODE drop takes out the line that sets the resizer's parasitics source to
placement ahead of repair_design; MODE estimate puts a placement estimate of
every net in its place, which replaces the extracted parasitics of the nets
that repair_design leaves. The input must hold that line exactly once.
"""
import sys

LINE = "est::set_parasitics_src placement"
ESTIMATE = "estimate_parasitics -placement"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("drop", "estimate"):
        sys.exit(__doc__)
    mode, source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")
    found = [index for index, line in enumerate(lines) if line.strip() == LINE]
    if len(found) != 1:
        sys.exit(f"break_repair: {source} holds '{LINE}' {len(found)} times, not once")
    index = found[0]
    if mode == "drop":
        del lines[index]
    else:
        lines[index] = lines[index].replace(LINE, ESTIMATE)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"break_repair: {mode} at line {index + 1} of {source}, written to {target}")


if __name__ == "__main__":
    main()
