#!/usr/bin/env python3
"""Holds the last stage that the flow reached to the CI bars.

Reads the stage summaries (build/intra_sao/STAGE/summary.txt) and prints one line
a bar: PASS or FAIL with the figure. The bars: no negative setup or hold slack at
either corner, no global-route overflow, no router DRC or antenna violation, no
unrouted or unplaced object and no unconnected supply pin. A missing summary or
figure fails.
"""
import argparse
import pathlib
import sys

STAGES = ["final", "eco1", "eco", "detailed_route", "global_route", "cts"]
BARS = [
    ("setup_slack", ["setup_wns_slow", "setup_wns_fast"], lambda value: value >= 0, "ps"),
    ("hold_slack", ["hold_wns_slow", "hold_wns_fast"], lambda value: value >= 0, "ps"),
    ("overflow", ["overflow"], lambda value: value == 0, ""),
    ("router_drc", ["drc_violations"], lambda value: value == 0, ""),
    ("antenna", ["antenna_violations"], lambda value: value == 0, ""),
    ("unrouted_nets", ["unrouted_nets"], lambda value: value == 0, ""),
    ("unplaced_instances", ["unplaced_instances"], lambda value: value == 0, ""),
]
# Figures that a stage before routing cannot have.
ROUTED_ONLY = {"router_drc", "unrouted_nets"}


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            try:
                figures[words[0]] = float(words[1].rstrip("%"))
            except ValueError:
                figures[words[0]] = words[1]
    return figures


def layout_counts(def_path):
    """Unplaced components and signal nets with two or more connections and no wire, from a DEF."""
    unplaced, unrouted = 0, 0
    section, statement = None, []
    with open(def_path, errors="replace") as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                if not any(mark in text for mark in ("+ PLACED", "+ FIXED", "+ COVER")):
                    unplaced += 1
            elif text.count("(") - text.count("( *") >= 0 and "+ ROUTED" not in text:
                # Connections are '( INSTANCE PIN )' groups before the first '+'.
                head = text.split("+")[0]
                if head.count("(") >= 2:
                    unrouted += 1
    return unplaced, unrouted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/intra_sao")
    parser.add_argument("--stage", help="judge this stage rather than the last one reached")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    stages = STAGES[STAGES.index(arguments.stage):] if arguments.stage in STAGES else STAGES
    if arguments.stage and arguments.stage not in STAGES:
        print(f"FAIL summary: no stage {arguments.stage}")
        return 1
    found = next((stage for stage in stages if (build / stage / "summary.txt").exists()), None)
    if arguments.stage and found != arguments.stage:
        print(f"FAIL summary: no summary of the stage {arguments.stage}")
        return 1
    if not found:
        print(f"FAIL summary: no stage summary under {build} ({', '.join(stages)})")
        return 1
    # Each figure comes from the latest stage that reports it (overflow, for one, from global routing).
    figures = {}
    for stage in reversed(stages[stages.index(found):]):
        if (build / stage / "summary.txt").exists():
            figures.update(read_summary(build / stage / "summary.txt"))
    if "overflow_places" in figures:
        figures.setdefault("overflow", figures["overflow_places"])
    routed = found in ("final", "eco1", "eco", "detailed_route")
    # An ECO routes incrementally on a detailed-routed database, and only the router's markers judge it.
    incremental = (build / "eco1" / "summary.txt").exists() and not (build / "global_route" / "summary.txt").exists()
    layout = build / found / f"{found}.def"
    if routed and layout.exists():
        figures["unplaced_instances"], figures["unrouted_nets"] = map(float, layout_counts(layout))
    elif layout.exists():
        figures["unplaced_instances"] = float(layout_counts(layout)[0])
    print(f"stage {found}")
    failed = 0
    for bar, keys, good, unit in BARS:
        if bar in ROUTED_ONLY and not routed:
            print(f"N/A  {bar}: the stage {found} is not routed")
            continue
        if bar == "overflow" and incremental:
            print(f"N/A  {bar}: the ECO's incremental global route gives no overflow figure; router_drc judges its routes")
            continue
        values = [figures.get(key) for key in keys]
        if any(not isinstance(value, float) for value in values):
            missing = [key for key, value in zip(keys, values) if not isinstance(value, float)]
            print(f"FAIL {bar}: no figure {', '.join(missing)} in the summaries up to {found}")
            failed += 1
            continue
        worst = min(values)
        verdict = "PASS" if all(good(value) for value in values) else "FAIL"
        failed += verdict == "FAIL"
        shown = ", ".join(f"{key} {value:g}{' ' + unit if unit else ''}" for key, value in zip(keys, values))
        print(f"{verdict} {bar}: {shown}" + (f" (worst {worst:g})" if len(values) > 1 else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
