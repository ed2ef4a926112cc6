#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "logic", "genvar"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            cells = Counter()
            for statement in body.split(";")[1:]:
                found = INSTANCE.match(statement)
                if found and found.group(1) not in KEYWORDS:
                    cells[found.group(1)] += 1
            modules[name] = cells
    return modules


def count(module, modules, macros, trail=()):
    if module in trail:
        sys.exit(f"slvt_share: {module} instantiates itself")
    cells = Counter()
    for cell, number in modules[module].items():
        if cell in modules:
            for inner, inner_number in count(cell, modules, macros, trail + (module,)).items():
                cells[inner] += number * inner_number
        elif cell in macros:
            continue
        elif not re.search(r"_ASAP7_75t_[A-Z]+$", cell):
            sys.exit(f"slvt_share: {cell} in {module} is neither a kit cell, a listed macro nor a module of the netlists")
        elif not PHYSICAL_ONLY.match(cell):
            cells[cell] += number
    return cells


def pending_rows(level):
    rows = set()
    try:
        with open("tb/pending") as listing:
            for line in listing:
                words = line.split()
                if words and words[0].startswith("slvt_share/"):
                    rows.add(words[0].split("/", 1)[1])
    except FileNotFoundError:
        pass
    return {row for row in rows if re.fullmatch(row.replace("*", ".*"), level)}


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a level and the partitions below it")
    parser.add_argument("top", help="module of the level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--macro", action="append", default=[], help="a macro to leave out (SRAM)")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"slvt_share: no module {arguments.top} in {' '.join(arguments.netlists)}")
    cells = count(arguments.top, modules, set(arguments.macro))
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"slvt_share: {arguments.top} has no cells")

    by_threshold = Counter()
    for cell, number in cells.items():
        by_threshold[re.search(r"_([A-Z]+)$", cell).group(1)] += number
    share = 100.0 * by_threshold["SL"] / total
    passed = share <= LIMIT_PERCENT
    listed = pending_rows(arguments.top)
    status = "PASS" if passed else ("OPEN" if listed else "FAIL")
    flavours = ", ".join(f"{flavour} {number}" for flavour, number in sorted(by_threshold.items()))
    print(f"{status} slvt_share: {share:.1f}% of {total} cells of {arguments.top} are SLVT, "
          f"at most {LIMIT_PERCENT:.0f}% ({flavours})")
    if passed and listed:
        print(f"FAIL pending: nothing fails under slvt_share/{arguments.top}, remove the row")
        return 1
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
