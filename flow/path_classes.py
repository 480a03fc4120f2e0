# ----------------------------------------------------------------------------
# path_classes.py  --  Class tables of the stages as one summary
# ----------------------------------------------------------------------------
# python3 flow/path_classes.py DIRECTORY STAGE [STAGE ...]
#
# DIRECTORY holds flow/path_classes.tcl's tables of every STAGE, given in
# flow order with the routed stage last, each run with CLASS_WATCH naming the
# class tables of all of them. Writes DIRECTORY/class_slacks.tsv and prints
# the summary.

import csv
import os
import sys

PIECES = ["slack", "period", "launch_clock", "capture_clock", "skew", "nominal_skew", "external", "clock_to_output",
          "logic", "wire", "uncertainty", "setup", "output_delay", "crpr", "common_late",
          "common_early", "ocv_launch", "ocv_capture", "common_cell"]


def read_table(path, columns):
    if not os.path.exists(path):
        raise SystemExit(f"path_classes.py: {path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        raise SystemExit(f"path_classes.py: {path} has no column {', '.join(missing)}")
    return rows


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: python3 flow/path_classes.py DIRECTORY STAGE [STAGE ...]")
    directory, stages = sys.argv[1], sys.argv[2:]
    final = stages[-1]

    classes = {}
    watched = {}
    for stage in stages:
        classes[stage] = read_table(f"{directory}/{stage}_classes.tsv",
                                    ["class", "endpoints", "worst_ps", "startpoint", "endpoint"] + PIECES)
        for row in read_table(f"{directory}/{stage}_watched.tsv",
                              ["class_stage", "class", "startpoint", "endpoint"]):
            watched[(stage, row["class_stage"], row["class"])] = row

    # Headline figures
    for stage in stages:
        with open(f"{directory}/{stage}_summary.txt") as handle:
            print(handle.read().rstrip())
        print()

    # Slack of every class's worst path at every stage
    output = open(f"{directory}/class_slacks.tsv", "w", newline="")
    writer = csv.writer(output, delimiter="\t", lineterminator="\n")
    writer.writerow(["class_stage", "class", "endpoints", "worst_ps", "startpoint", "endpoint"] +
                    [f"{stage}_ps" for stage in stages])
    for class_stage in reversed(stages):
        rows = []
        for row in classes[class_stage]:
            slacks = []
            for stage in stages:
                key = (stage, class_stage, row["class"])
                if key not in watched:
                    raise SystemExit(f"path_classes.py: {stage}_watched.tsv lacks {class_stage}'s class "
                                     f"{row['class']}")
                slacks.append(watched[key].get("slack") or "no path")
            writer.writerow([class_stage, row["class"], row["endpoints"], row["worst_ps"],
                             row["startpoint"], row["endpoint"]] + slacks)
            rows.append([row["class"], row["endpoints"], row["worst_ps"]] + slacks)
        total = sum(int(row["endpoints"]) for row in classes[class_stage])
        print(f"Classes of {class_stage}: {total} failing setup endpoints at SS in {len(rows)} classes. "
              "Slack in ps of each class's worst path (same start and end pins) at every stage.\n")
        if rows:
            print_table(["class", "endpoints", "worst"] + stages, rows)
    output.close()

    # Pieces of the worst paths
    columns = ["slack", "skew", "nominal_skew", "launch_clock", "capture_clock", "external", "clock_to_output", "logic",
               "wire", "setup", "output_delay", "crpr", "common_late", "ocv_launch", "ocv_capture",
               "common_cell"]
    for stage in stages:
        rows = [[row["class"]] + [row[column] for column in columns] for row in classes[stage]]
        if not rows:
            continue
        print(f"Worst path of each class at {stage} in ps: skew is capture minus launch clock arrival "
              "with the derates and nominal_skew without them, external the input delay with the port's "
              "driver, logic the cell arcs and wire the net arcs of the data path, common_late the shared "
              "clock path, ocv the derate's share of the unshared launch and capture clock paths.\n")
        print_table(["class"] + columns, rows)

    # Common clock path of the 20 worst paths
    for stage in stages:
        rows = read_table(f"{directory}/{stage}_common_clock.tsv",
                          ["rank", "slack_ps", "startpoint", "endpoint", "common_cell", "common_late_ps",
                           "crpr_ps", "skew_ps", "nominal_skew_ps"])
        print(f"Common clock path of the {len(rows)} worst setup paths at {stage}, ps\n")
        print_table(["rank", "slack", "startpoint", "endpoint", "last shared cell", "shared", "crpr", "skew",
                     "nominal skew"],
                    [[row["rank"], row["slack_ps"], row["startpoint"], row["endpoint"], row["common_cell"],
                      row["common_late_ps"], row["crpr_ps"], row["skew_ps"], row["nominal_skew_ps"]] for row in rows])

    # Pins over the slew limit
    nets = read_table(f"{directory}/{final}_slew_nets.tsv",
                      ["net", "pins_over", "worst_slew_ps", "clock", "driver", "driver_master", "driver_unit",
                       "register_units", "hpwl_um", "routed_um", "west_loads", "east_loads"])
    print(f"Nets with a pin over the slew limit at SS ({final}): {len(nets)}, "
          f"{sum(int(row['pins_over']) for row in nets)} pins\n")
    if nets:
        print_table(["net", "pins", "worst", "clock", "driver", "master", "unit", "registers reached", "hpwl",
                     "routed", "west", "east"],
                    [[row["net"], row["pins_over"], row["worst_slew_ps"], row["clock"], row["driver"],
                      row["driver_master"], row["driver_unit"], row["register_units"], row["hpwl_um"],
                      row["routed_um"], row["west_loads"], row["east_loads"]] for row in nets])


main()
