#!/usr/bin/env python3
"""Power of a routed database by group and kind, from sign-off's power report.

    scripts/measure_power.py REPORT CLOCK_LIST [--report-json FILE] [--clock-max-mw X]

REPORT is sign-off's power report of one leaf instance a row (power/instances.tsv: instance, cell, internal_w,
switching_w, leakage_w, total_w); CLOCK_LIST the names of the clock network's cells, one a line, as
scripts/measure_clock_tree.tcl -list writes them. Each instance goes to the first group that takes it:

    memories       cell RM_IHPSG13_*
    clock network  named in CLOCK_LIST
    registers      flops and latches: cell sg13g2_sdf*, sg13g2_df*, sg13g2_dl* (the delay cells sg13g2_dlygate*
                   are not latches)
    physical       fill, decap, taps and antenna diodes: cell sg13g2_fill*, sg13g2_decap*, *tap*, sg13g2_antenna*
    combinational  the rest, shown as hold cells (hold<N> or sg13g2_dlygate*), tie cells (sg13g2_tie*), repair
                   buffers (the resizer's and the flow's names, below) and other logic

Power is printed in mW by group and kind (internal, switching, leakage, total). With --report-json (sign-off's
report.json), the total must equal its power_mw within 0.01 mW, and so must each kind; the groups are printed
beside sign-off's clock, sequential, macro and combinational figures with the differences. With --clock-max-mw,
the clock network's power must not exceed X mW.

Exit status 1, with a line FAIL, on a missing or unreadable file, a header other than the one above, a line that
does not parse, a row whose total is not the sum of its kinds, an instance twice in the report, a name twice in
the list or not in the report, a listed cell that is a memory or a register, or a bound exceeded.
"""

import argparse
import json
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage", "total"]
TOLERANCE_MW = 0.01
# A row's total against the sum of its kinds: relative, and absolute in watts
ROW_RELATIVE = 1e-6
ROW_ABSOLUTE = 1e-15

MEMORY = re.compile(r"RM_IHPSG13_")
REGISTER = re.compile(r"sg13g2_(sdf|df|dl)")
DELAY = re.compile(r"sg13g2_dlygate")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)|tap", re.IGNORECASE)
TIE = re.compile(r"sg13g2_tie")
HOLD_NAME = re.compile(r"hold\d+$")
# Names of the resizer (repair_design, repair_timing, port buffers) and of the flow's long-net buffers
REPAIR_NAME = re.compile(
    r"(place|fanout|wire|max_cap|max_length|load_slew|rebuffer|split|clone|input|output)\d+$"
    r"|memc_long_net_buffer_\d+$")

GROUPS = ["memories", "clock network", "registers", "physical", "combinational"]
SUBGROUPS = ["hold cells", "tie cells", "repair buffers", "other logic"]
# Sign-off's figure beside each group
SIGNOFF_GROUPS = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("memories", "macro_power_mw"),
    ("combinational", "combinational_power_mw"),
]
SIGNOFF_KINDS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]


class Failure(Exception):
    pass


def read_list(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"clock network list {path} cannot be read: {error.strerror}")
    names = set()
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name or " " in name or "\t" in name:
            raise Failure(f"clock network list {path} line {number}: not one instance name: {line!r}")
        if name in names:
            raise Failure(f"clock network list {path} line {number}: {name} listed twice")
        names.add(name)
    if not names:
        raise Failure(f"clock network list {path} is empty")
    return names


def read_report(path):
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Failure(f"power report {path} cannot be read: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"power report {path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise Failure(f"power report {path} line {number}: {len(fields)} fields, not parsed: {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"power report {path} line {number}: a figure is not a number: {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"power report {path} line {number}: a figure is not finite: {line.rstrip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > max(ROW_ABSOLUTE, ROW_RELATIVE * abs(total)):
                raise Failure(f"power report {path} line {number}: total {total} is not the sum of its kinds")
            if fields[0] in rows:
                raise Failure(f"power report {path} line {number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"power report {path} has no rows")
    return rows


def classify(name, cell, clock):
    if MEMORY.match(cell):
        return "memories", None
    if name in clock:
        return "clock network", None
    if REGISTER.match(cell) and not DELAY.match(cell):
        return "registers", None
    if PHYSICAL.search(cell):
        return "physical", None
    if HOLD_NAME.match(name) or DELAY.match(cell):
        return "combinational", "hold cells"
    if TIE.match(cell):
        return "combinational", "tie cells"
    if REPAIR_NAME.match(name):
        return "combinational", "repair buffers"
    return "combinational", "other logic"


def add(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value * 1e3


def line(label, entry, digits=3):
    figures = " ".join(f"{value:11.{digits}f}" for value in entry[1:])
    return f"{label:<28} {entry[0]:8d} {figures}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="sign-off's power report (power/instances.tsv)")
    parser.add_argument("clock_list", help="clock network cells, one a line (scripts/measure_clock_tree.tcl -list)")
    parser.add_argument("--report-json", help="sign-off's report.json, whose figures the groups are set beside")
    parser.add_argument("--clock-max-mw", type=float, help="bound on the clock network's power in mW")
    args = parser.parse_args()

    failures = []
    rows = read_report(args.report)
    clock = read_list(args.clock_list)
    print(f"power report: {args.report} ({len(rows)} instances)")
    print(f"clock network list: {args.clock_list} ({len(clock)} instances)")

    missing = sorted(name for name in clock if name not in rows)
    if missing:
        raise Failure(f"{len(missing)} instances of the clock network list are not in the power report: {missing[:5]}")
    wrong = sorted(name for name in clock if MEMORY.match(rows[name][0])
                   or (REGISTER.match(rows[name][0]) and not DELAY.match(rows[name][0])))
    if wrong:
        raise Failure(f"{len(wrong)} instances of the clock network list are memories or registers: {wrong[:5]}")

    groups, subgroups, physical, clock_cells = {}, {}, {}, {}
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for name, (cell, values) in rows.items():
        group, subgroup = classify(name, cell, clock)
        add(groups, group, values)
        if subgroup:
            add(subgroups, subgroup, values)
        if group == "physical":
            add(physical, cell, values)
        if group == "clock network":
            add(clock_cells, cell, values)
        total[0] += 1
        for index, value in enumerate(values):
            total[index + 1] += value * 1e3

    empty = [0, 0.0, 0.0, 0.0, 0.0]
    print()
    print(f"{'group (mW)':<28} {'cells':>8} {'internal':>11} {'switching':>11} {'leakage':>11} {'total':>11}")
    for group in GROUPS:
        print(line(group, groups.get(group, empty)))
        if group == "combinational":
            for subgroup in SUBGROUPS:
                print(line("  " + subgroup, subgroups.get(subgroup, empty)))
    print(line("total", total))
    for group in ("memories", "clock network", "registers", "combinational"):
        if groups.get(group, empty)[0] == 0:
            failures.append(f"group {group} is empty")

    print()
    print(f"{'clock network by cell (mW)':<28} {'cells':>8} {'internal':>11} {'switching':>11} {'leakage':>11} {'total':>11}")
    for cell in sorted(clock_cells, key=lambda key: -clock_cells[key][4]):
        print(line(cell, clock_cells[cell]))

    print()
    print(f"{'physical cells (uW)':<28} {'cells':>8} {'internal':>11} {'switching':>11} {'leakage':>11} {'total':>11}")
    for cell in sorted(physical):
        entry = physical[cell]
        print(line(cell, [entry[0]] + [value * 1e3 for value in entry[1:]], 6))
    if not physical:
        print("none")

    if args.report_json:
        try:
            with open(args.report_json, encoding="utf-8") as handle:
                figures = json.load(handle)["figures"]
        except OSError as error:
            raise Failure(f"sign-off report {args.report_json} cannot be read: {error.strerror}")
        except (ValueError, KeyError, TypeError):
            raise Failure(f"sign-off report {args.report_json}: no JSON object with figures")
        print()
        print(f"against sign-off's figures ({args.report_json})")
        print(f"{'figure':<40} {'this script':>12} {'sign-off':>12} {'difference':>12}")
        for index, (kind, key) in enumerate(SIGNOFF_KINDS):
            if not isinstance(figures.get(key), (int, float)):
                raise Failure(f"sign-off report {args.report_json} has no figure {key}")
            mine = total[index + 1]
            label = f"{kind} ({key})"
            print(f"{label:<40} {mine:12.3f} {figures[key]:12.3f} {mine - figures[key]:+12.3f}")
            if abs(mine - figures[key]) > TOLERANCE_MW:
                failures.append(f"{kind} power {mine:.3f} mW, sign-off's {key} {figures[key]:.3f} mW: "
                                f"more than {TOLERANCE_MW} mW apart")
        for group, key in SIGNOFF_GROUPS:
            if not isinstance(figures.get(key), (int, float)):
                raise Failure(f"sign-off report {args.report_json} has no figure {key}")
            mine = groups.get(group, empty)[4]
            label = f"{group} ({key})"
            print(f"{label:<40} {mine:12.3f} {figures[key]:12.3f} {mine - figures[key]:+12.3f}")
        print("sign-off's groups are its own: the differences are shown, not checked")

    if args.clock_max_mw is not None:
        clock_mw = groups.get("clock network", empty)[4]
        verdict = "pass" if clock_mw <= args.clock_max_mw else "FAIL"
        print()
        print(f"clock network {clock_mw:.3f} mW, bound {args.clock_max_mw:.3f} mW: {verdict}")
        if clock_mw > args.clock_max_mw:
            failures.append(f"clock network power {clock_mw:.3f} mW exceeds the bound {args.clock_max_mw:.3f} mW")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"MEASURE FAIL: {len(failures)} failures")
        return 1
    print("MEASURE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        print("MEASURE FAIL: 1 failures")
        sys.exit(1)
