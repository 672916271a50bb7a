#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NAME = "bench_figures"

# figure, README row, unit
ROWS = [
    ("bench_dispatch_rate_pct", "dispatch rate on the sustained workload", "%"),
    ("bench_load_return_rate_pct", "load-return rate on the sustained workload", "%"),
    ("bench_latency_cycles", "latency, issue to lanes", " cycles"),
]


def fail(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report.get("checks", {}).get("bench", {}).get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        return None
    return value


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("report", type=Path, nargs="?", default=Path("build/signoff/poyang_rf/report.json"))
    arguments = parser.parse_args()

    if not arguments.report.exists():
        fail(f"missing report {arguments.report}")
    try:
        report = json.loads(arguments.report.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"could not read {arguments.report}: {error}")
    if not isinstance(report, dict):
        fail(f"{arguments.report} is not a signoff report")

    # The limits are signoff's own: its goals check judges these figures, and
    # its items give the bounds for the README.
    goals = report.get("checks", {}).get("goals", {})
    bounds = {}
    for item in goals.get("items", []):
        match = re.search(r"\((at (?:least|most) [\d.]+)\)", item.get("text", ""))
        if match:
            bounds[item.get("name")] = match.group(1)

    values = {}
    missing = []
    for name, row, unit in ROWS:
        value = figure(report, name)
        if value is None:
            missing.append(name)
            continue
        values[name] = value
        bound = bounds.get(name, "see the limits file")
        print(f"| {row} | {bound}{unit if name in bounds else ''} | {value:g}{unit} | bench `+test=workload` |")
    if missing:
        fail(f"{arguments.report} has no figure {', '.join(missing)}")

    status = goals.get("status", "not run")
    print(f"{NAME}: PASS dispatch {values['bench_dispatch_rate_pct']:g}%, "
          f"load return {values['bench_load_return_rate_pct']:g}%, "
          f"latency {values['bench_latency_cycles']:g} cycles, read from {arguments.report}; "
          f"signoff's goals check: {status}")


if __name__ == "__main__":
    main()
