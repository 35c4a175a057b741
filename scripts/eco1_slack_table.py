"""Slack of the ECO of release 1.1 against sign-off's, by kind of check, mode and corner.

Reads the flow's own figures (build/eco1/slack/{before,after}_{func,shift}.txt, written by make eco1-slack from
flow/ihp/eco1_slack.tcl: release 1.0's database before the ECO, the ECO's after it) and the slack items of sign-off's
report.json for release 1.0 (signoff/memc.toml) and release 1.1 (signoff/memc_eco1.toml). Prints one table as
reStructuredText and fails if a figure is missing, or if the flow's reading differs from sign-off's by more than
the tolerance (20 ps) anywhere.

    python3 scripts/eco1_slack_table.py [--slack build/eco1/slack] [--before build/signoff/memc/report.json]
                                        [--after build/signoff/memc_eco1/report.json] [--tolerance 0.020]
"""
import argparse
import json
import pathlib
import sys

KINDS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def flow_figures(folder, state):
    figures = {}
    for mode in MODES:
        path = folder / f"{state}_{mode}.txt"
        if not path.is_file():
            raise SystemExit(f"ECO1 SLACK FAIL: no {path} (make eco1-slack)")
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:3] != ["memc", "eco1", "slack"] or len(words) < 7:
                raise SystemExit(f"ECO1 SLACK FAIL: line not understood in {path}: {line}")
            _, _, _, line_mode, kind, corner, slack = words[:7]
            figures[(line_mode, kind, corner)] = float(slack)
    return figures


def signoff_figures(path):
    if not path.is_file():
        raise SystemExit(f"ECO1 SLACK FAIL: no sign-off report {path}")
    report = json.loads(path.read_text())
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        raise SystemExit(f"ECO1 SLACK FAIL: {path} has no slack items")
    figures = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        figures[(mode, kind, corner)] = float(item["text"].split()[0])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", default="build/eco1/slack")
    parser.add_argument("--before", default="build/signoff/memc/report.json")
    parser.add_argument("--after", default="build/signoff/memc_eco1/report.json")
    parser.add_argument("--tolerance", type=float, default=0.020)
    options = parser.parse_args()
    folder = pathlib.Path(options.slack)
    flow = {"before": flow_figures(folder, "before"), "after": flow_figures(folder, "after")}
    signoff = {"before": signoff_figures(pathlib.Path(options.before)),
               "after": signoff_figures(pathlib.Path(options.after))}
    rows = []
    failures = []
    worst = 0.0
    for mode in MODES:
        for kind in KINDS:
            for corner, corner_name in CORNERS.items():
                row = [mode, kind, corner]
                for state in ("before", "after"):
                    ours = flow[state].get((mode, kind, corner))
                    theirs = signoff[state].get((mode, kind, corner_name))
                    if ours is None or theirs is None:
                        failures.append(f"{state} {mode} {kind} {corner}: figure missing "
                                        f"(flow {ours}, sign-off {theirs})")
                        row += ["-", "-"]
                        continue
                    difference = ours - theirs
                    worst = max(worst, abs(difference))
                    if abs(difference) > options.tolerance:
                        failures.append(f"{state} {mode} {kind} {corner}: flow {ours:+.4f} ns, sign-off "
                                        f"{theirs:+.4f} ns, {difference * 1000:+.1f} ps apart")
                    row += [f"{ours:+.4f}", f"{theirs:+.4f}"]
                row.append(f"{(flow['after'].get((mode, kind, corner), 0.0) - flow['before'].get((mode, kind, corner), 0.0)) * 1000:+.1f}")
                rows.append(row)
    header = ["mode", "check", "corner", "1.0 flow", "1.0 sign-off", "1.1 flow", "1.1 sign-off", "ECO change (ps)"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    for failure in failures:
        print(f"ECO1 SLACK FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"ECO1 SLACK PASS: {len(rows) * 2} figures, the flow within {worst * 1000:.1f} ps of sign-off "
          f"(tolerance {options.tolerance * 1000:.0f} ps)")


if __name__ == "__main__":
    main()
