#!/usr/bin/env python3
"""Print the design's source files, packages first in the order they use each other."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FOLDERS = ["rtl/common", "rtl/shell", "rtl/lane", "rtl/top"]


def sources():
    files = [path for folder in FOLDERS for path in sorted((ROOT / folder).glob("*.sv"))]
    if not files:
        raise SystemExit("no sources found under rtl/")
    packages, others = {}, []
    for path in files:
        text = path.read_text()
        match = re.search(r"^\s*package\s+(\w+)\s*;", text, re.M)
        if match:
            packages[match.group(1)] = (path, text)
        else:
            others.append(path)

    # a package goes after every package it names
    ordered, placed = [], set()

    def place(name, chain=()):
        if name in placed:
            return
        if name in chain:
            raise SystemExit(f"packages refer to each other in a loop: {' -> '.join(chain + (name,))}")
        path, text = packages[name]
        for other in sorted(packages):
            if other != name and re.search(rf"\b{other}::", text):
                place(other, chain + (name,))
        placed.add(name)
        ordered.append(path)

    for name in sorted(packages):
        place(name)
    return ordered + others


if __name__ == "__main__":
    for path in sources():
        print(path.relative_to(ROOT))
    sys.exit(0)
