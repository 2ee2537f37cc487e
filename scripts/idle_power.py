#!/usr/bin/env python3
"""Standard-cell power at idle over that at full load, from two sign-off reports."""

import argparse
import json
import math
import os
import re
import sys

TARGET = 15.0
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOLERANCE = 0.01


class ReportError(Exception):
    pass


def figure(report, name, required=True):
    entry = report["power"]["figures"].get(name)
    if entry is None:
        if required:
            raise ReportError(f"the power check gives no {name}")
        return None
    if not isinstance(entry, dict) or "value" not in entry:
        raise ReportError(f"{name} is {entry!r}, not an entry with a value")
    value = entry["value"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise ReportError(f"{name} is {value!r}, not a power")
    summary = report["figures"].get(name)
    if summary is not None and summary != value:
        raise ReportError(f"{name} is {value} in the power check but {summary} among the report's figures")
    return float(value)


def read_report(path, run, macros, macro_mw):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read {path} ({error})")
    if not isinstance(report, dict):
        raise ReportError(f"{path} is not a report")
    for key, kind in (("checks", dict), ("figures", dict), ("not_run", list), ("inputs", dict), ("top", str)):
        if not isinstance(report.get(key), kind):
            raise ReportError(f"{path} has no '{key}' of the expected form")
    if "power" in report["not_run"] or "power" not in report["checks"]:
        raise ReportError(f"the power check did not run in {path}")
    power = report["checks"]["power"]
    if not isinstance(power, dict) or not isinstance(power.get("figures"), dict):
        raise ReportError(f"the power check in {path} has no figures")
    if power.get("status") != "pass":
        raise ReportError(f"the power check in {path} is '{power.get('status')}', so its activity is not trusted")
    result = {"power": power, "figures": report["figures"], "inputs": report["inputs"], "top": report["top"]}

    # total less macros and pads, checked against the sum of the cell groups
    total = figure(result, "power_mw")
    macro = figure(result, "macro_power_mw")
    pad = figure(result, "pad_power_mw", required=False) or 0.0
    cells = total - macro - pad
    grouped = sum(figure(result, name) for name in GROUPS)
    if abs(cells - grouped) > TOLERANCE * max(cells, grouped, 1e-6):
        raise ReportError(f"power_mw less macro and pad power is {cells:.4f} mW, but the cell groups add up to {grouped:.4f} mW")
    if macro < macros * macro_mw * (1 - TOLERANCE):
        raise ReportError(f"macro_power_mw is {macro:.3f}, less than {macros} macros at {macro_mw} mW")

    # the bench run that the power check simulated, where the report names one
    texts = [str(item.get("text", "")) + " " + str(item.get("name", "")) for item in power.get("items", []) if isinstance(item, dict)]
    texts += [str(note) for note in power.get("notes", [])]
    named = set(re.findall(r"test=\w+", " ".join(texts)))
    if named and run not in named:
        raise ReportError(f"the power check in {path} names {', '.join(sorted(named))}, not {run}")
    result["run"] = run if named else None
    result["cells"] = cells
    result["total"] = total
    result["macro"] = macro
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="report.json of the run whose power workload is the full load")
    parser.add_argument("idle", help="report.json of the run whose power workload is the idle run")
    parser.add_argument("--full-run", default="test=workload")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--macros", type=int, default=6)
    parser.add_argument("--macro-mw", type=float, default=5.0)
    args = parser.parse_args()

    try:
        if os.path.realpath(args.full) == os.path.realpath(args.idle):
            raise ReportError(f"{args.full} is given for both runs")
        full = read_report(args.full, args.full_run, args.macros, args.macro_mw)
        idle = read_report(args.idle, args.idle_run, args.macros, args.macro_mw)
        if full["top"] != idle["top"]:
            raise ReportError(f"the reports are of {full['top']} and {idle['top']}")
        changed = sorted(name for name in full["inputs"].keys() & idle["inputs"].keys()
                         if full["inputs"][name] != idle["inputs"][name])
        if changed:
            raise ReportError(f"the two runs read different files: {', '.join(changed[:5])}")
        if full["cells"] <= 0:
            raise ReportError("standard-cell power at full load is zero")
    except (ReportError, AttributeError, TypeError) as error:
        sys.exit(f"idle_power: FAIL, {error}")

    for label, report in (("full load", full), ("idle", idle)):
        run = report["run"] or "run not named in the report"
        print(f"idle_power: {label} ({run}): {report['total']:.3f} mW, of which macros {report['macro']:.3f} mW, "
              f"standard cells {report['cells']:.3f} mW")
    ratio = 100.0 * idle["cells"] / full["cells"]
    print(f"METRIC idle_power_ratio_pct {ratio:.2f}")
    if ratio > TARGET:
        print(f"idle_power: FAIL, {ratio:.2f}% is over {TARGET:.0f}%")
        sys.exit(1)
    print(f"idle_power: PASS, {ratio:.2f}% is at most {TARGET:.0f}%")


if __name__ == "__main__":
    main()
