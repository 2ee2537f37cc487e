#!/usr/bin/env python3
"""Fail on any cell in a gate-level netlist that is not on the approved cell list."""

import argparse
import re
import sys
from pathlib import Path

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify",
}

TOKEN = re.compile(
    r"\\\S+"                       # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"    # identifier or keyword
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
    r"|\"[^\"]*\""
    r"|\S"
)


class ParseError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    if "/*" in text or "(*" in text:
        raise ParseError("unterminated comment or attribute")
    return TOKEN.findall(text)


def skip_group(words, index):
    """Index after the bracketed group that opens at words[index]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    closing = pairs[words[index]]
    depth = 0
    while index < len(words):
        if words[index] in pairs:
            depth += 1
        elif words[index] in pairs.values():
            depth -= 1
            if depth == 0:
                if words[index] != closing:
                    raise ParseError(f"mismatched '{words[index]}'")
                return index + 1
        index += 1
    raise ParseError("unbalanced brackets")


def instances(path):
    """{module: [(cell type, instance name)]} of every module in the netlist."""
    words = tokens(Path(path).read_text())
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            raise ParseError(f"expected 'module', found '{words[index]}'")
        name = words[index + 1]
        cells = modules.setdefault(name, [])
        end = index + 2
        while end < len(words) and words[end] != ";":
            end = skip_group(words, end) if words[end] in "([{" else end + 1
        index = end + 1

        while True:
            if index >= len(words):
                raise ParseError(f"module {name} has no endmodule")
            word = words[index]
            if word == "endmodule":
                index += 1
                break
            if word in DECLARATIONS:
                while index < len(words) and words[index] != ";":
                    index = skip_group(words, index) if words[index] in "([{" else index + 1
                index += 1
                continue

            cell_type = word
            index += 1
            if index < len(words) and words[index] == "#":
                index = skip_group(words, index + 1)
            while True:
                if index + 1 >= len(words) or not re.match(r"[A-Za-z_\\]", words[index]):
                    raise ParseError(f"cannot read the statement starting at '{cell_type}' in module {name}")
                instance = words[index]
                index += 1
                if words[index] == "[":
                    index = skip_group(words, index)
                if words[index] != "(":
                    raise ParseError(f"cannot read instance {instance} of {cell_type} in module {name}")
                index = skip_group(words, index)
                cells.append((cell_type, instance))
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ";":
                    raise ParseError(f"expected ';' after instance {instance} in module {name}")
                index += 1
                break
    if not modules:
        raise ParseError("no module")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[], help="a hard macro allowed in the netlist")
    args = parser.parse_args()

    approved_path = Path(args.approved)
    if not approved_path.is_file():
        sys.exit(f"check_cells: FAIL, no approved list at {approved_path}")
    approved = set(approved_path.read_text().split())
    if not approved:
        sys.exit(f"check_cells: FAIL, {approved_path} is empty")
    allowed = approved | set(args.macro)

    failed = False
    for netlist in args.netlists:
        try:
            modules = instances(netlist)
        except (OSError, ParseError, IndexError) as error:
            print(f"check_cells: FAIL {netlist}: cannot parse ({error or 'unexpected end'})")
            failed = True
            continue

        counts = {}
        for module, cells in modules.items():
            for cell_type, instance in cells:
                if cell_type in modules:
                    continue
                counts[cell_type] = counts.get(cell_type, 0) + 1
                if cell_type not in allowed:
                    print(f"check_cells: FAIL {netlist}: {module}/{instance} is {cell_type}, not approved")
                    failed = True
        total = sum(counts.values())
        if total == 0:
            print(f"check_cells: FAIL {netlist}: no cells")
            failed = True
        else:
            print(f"check_cells: {netlist}: {total} cells of {len(counts)} types read")

    if failed:
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
