#!/usr/bin/env python3
"""Approved cell list of sky130_fd_sc_hd and its dont-use complement."""

import argparse
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"

FOUR_SERIES = re.compile(r"^(nand4|nor4|and4|or4)(b|bb)?_\d+$|^(a41|o41|a2111|o2111)")
DELAY = re.compile(r"^(dlygate|dlymetal|clkdlybuf|clkdlyinv)")


def liberty_cells(path):
    text = Path(path).read_text()
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    if not starts:
        sys.exit(f"cell_list: no cells in {path}")
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        cells[match.group(1)] = {
            "flip_flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
            "latch": re.search(r"^\s*latch\s*\(", body, re.M) is not None,
        }
    return cells


def physical_cells(path):
    text = Path(path).read_text()
    found = re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(WELLTAP|SPACER)\s*;", text, re.M)
    return {name for name, _ in found if name.startswith(PREFIX)}


def removal_reason(name, kind):
    short = name[len(PREFIX):]
    if short.startswith("lpflow_"):
        return "lpflow"
    if kind["flip_flop"] and short.endswith("_1"):
        return "drive-1 flip-flop"
    if FOUR_SERIES.match(short):
        return "four series transistors"
    if DELAY.match(short):
        return "delay cell"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    views = [liberty_cells(path) for path in args.liberty]
    for path, view in zip(args.liberty[1:], views[1:]):
        if set(view) != set(views[0]):
            sys.exit(f"cell_list: {path} does not hold the same cells as {args.liberty[0]}")
    cells = {name: kind for name, kind in views[0].items() if name.startswith(PREFIX)}

    # taps and fill have no Liberty view, so they come from the LEF before removal
    for name in physical_cells(args.lef) - set(cells):
        cells[name] = {"flip_flop": False, "latch": False}

    approved = []
    removed = []
    for name in sorted(cells):
        reason = removal_reason(name, cells[name])
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name, _ in removed))
    (out / "removed.tsv").write_text("".join(f"{name}\t{reason}\n" for name, reason in removed))

    counts = {}
    for _, reason in removed:
        counts[reason] = counts.get(reason, 0) + 1
    summary = ", ".join(f"{count} {reason}" for reason, count in sorted(counts.items()))
    print(f"cell_list: {len(approved)} approved, {len(removed)} removed ({summary})")


if __name__ == "__main__":
    main()
