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

STAGES = ["final", "eco", "detailed_route", "global_route", "cts"]
BARS = [
    ("setup_slack", ["setup_wns_slow", "setup_wns_fast"], lambda value: value >= 0, "ps"),
    ("hold_slack", ["hold_wns_slow", "hold_wns_fast"], lambda value: value >= 0, "ps"),
    ("overflow", ["overflow_places"], lambda value: value == 0, ""),
    ("router_drc", ["drc_violations"], lambda value: value == 0, ""),
    ("antenna", ["antenna_violations"], lambda value: value == 0, ""),
    ("unrouted_nets", ["unrouted_nets"], lambda value: value == 0, ""),
    ("unplaced_instances", ["unplaced_instances"], lambda value: value == 0, ""),
    ("unconnected_supply_pins", ["unconnected_supply_pins"], lambda value: value == 0, ""),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/intra_sao")
    parser.add_argument("--stage", help="judge this stage rather than the last one reached")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    stages = [arguments.stage] if arguments.stage else STAGES
    found = next((stage for stage in stages if (build / stage / "summary.txt").exists()), None)
    if not found:
        print(f"FAIL summary: no stage summary under {build} ({', '.join(stages)})")
        return 1
    # Each figure comes from the latest stage that reports it (overflow, for one, from global routing).
    figures = {}
    for stage in reversed(stages[stages.index(found):]):
        if (build / stage / "summary.txt").exists():
            figures.update(read_summary(build / stage / "summary.txt"))
    routed = found in ("final", "eco", "detailed_route")
    print(f"stage {found}")
    failed = 0
    for bar, keys, good, unit in BARS:
        if bar in ROUTED_ONLY and not routed:
            print(f"N/A  {bar}: the stage {found} is not routed")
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
