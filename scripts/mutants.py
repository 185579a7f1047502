#!/usr/bin/env python3
"""Planted-fault table: draw new rows, and check that every row is caught.

A row names a file, the text of one line in it, the operator applied to
that line and the check that must fail on the faulty copy. Rows are only
ever added: drawn at random ("drawn"), or added for a fault reported
against the design ("reported"). A row whose line has been moved is found
again by its text.
"""
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.json"

# operator name, pattern, replacement
OPERATORS = {
    "equality-flip": (r"(?<![=!<>])==(?!=)", "!="),
    "inequality-flip": (r"!=(?!=)", "=="),
    "less-flip": (r"(?<![<=])<(?![<=])", ">="),
    "greater-flip": (r"(?<![->=])>(?![>=])", "<="),
    "and-or": (r"&&", "||"),
    "or-and": (r"\|\|", "&&"),
    "plus-minus": (r"(?<![+])\+(?![+:=])", "-"),
    "increment-constant": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "invert-condition": (r"\bif \(", "if (!"),
    "io-type": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18"),
    "frequency": (r"FREQUENCY (PORT|NET) (\"?[\w\[\]]+\"?) (\d+(\.\d+)?) MHZ", None),
}

# file patterns that may be drawn, with the check that must catch their faults
TARGETS = [
    ("rtl/lane/state_encoder.sv", "codec"),
    ("rtl/lane/state_decoder.sv", "codec"),
    ("rtl/lane/mixture.sv", "lane"),
    ("rtl/shell/sdram_ctrl.sv", "sdram"),
    ("rtl/shell/bt1120_rx.sv", "rx"),
    ("rtl/shell/eth_tx.sv", "mac"),
    ("constraints/board.lpf", "lpf"),
    ("rtl/lane/lane_pair.sv", "pair"),
    ("rtl/lane/pair_window.sv", "pair"),
]


def load():
    if TABLE.exists():
        return json.loads(TABLE.read_text())
    return {"seed": 1, "rows": []}


def save(table):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    TABLE.write_text(json.dumps(table, indent=2) + "\n")


def apply(operator, line):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "increment-constant":
        new = str(int(match.group(1)) + 1)
    elif operator == "frequency":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def code_line(path, text):
    stripped = text.strip()
    if not stripped or stripped.startswith(("//", "#", "/*", "*")):
        return False
    if path.endswith(".sv") and re.match(r"(module|endmodule|import|input|output|parameter|localparam|logic|typedef|`)", stripped):
        return False
    return True


def draw(count, files):
    table = load()
    rng = random.Random(table["seed"] + len(table["rows"]))
    taken = {(row["file"], row["line"]) for row in table["rows"]}
    added = 0
    targets = [t for t in TARGETS if not files or t[0] in files]
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path, check = rng.choice(targets)
        if not (ROOT / path).exists():
            continue
        lines = (ROOT / path).read_text().splitlines()
        number = rng.randrange(len(lines))
        text = lines[number]
        if (path, text) in taken or not code_line(path, text) or lines.count(text) != 1:
            continue
        operators = [name for name in OPERATORS if apply(name, text) is not None]
        if not operators:
            continue
        operator = rng.choice(sorted(operators))
        row = {"id": len(table["rows"]) + 1, "file": path, "line": text, "operator": operator,
               "check": check, "status": "drawn"}
        table["rows"].append(row)
        taken.add((path, text))
        added += 1
        print(f"row {row['id']}: {path}: {operator}: {text.strip()}")
    save(table)
    return 0 if added == count else 1


def run(only):
    table = load()
    rows = [r for r in table["rows"] if r.get("status") != "equivalent" and (not only or r["id"] in only)]
    if not rows:
        print("no rows to run")
        return 1
    # rows run side by side, each in its own copy
    with ThreadPoolExecutor(max_workers=3) as pool:
        verdicts = list(pool.map(run_row, rows))
    for verdict in verdicts:
        print(verdict)
    caught = sum(verdict.startswith("CAUGHT") for verdict in verdicts)
    missed = len(verdicts) - caught
    print(f"{caught} caught, {missed} missed")
    return 0 if missed == 0 else 1


def run_row(row):
    work = ROOT / "build" / "mutants" / str(row["id"])
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(ROOT, work, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
    target = work / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    hits = [i for i, text in enumerate(lines) if text.rstrip("\n") == row["line"]]
    if len(hits) != 1:
        return f"MISSED row {row['id']}: line not found once in {row['file']}"
    faulty = apply(row["operator"], lines[hits[0]].rstrip("\n"))
    if faulty is None:
        return f"MISSED row {row['id']}: operator {row['operator']} does not apply"
    lines[hits[0]] = faulty + "\n"
    target.write_text("".join(lines))
    result = subprocess.run([sys.executable, "scripts/run_tests.py", "--jobs", "1", row["check"]],
                            cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**__import__("os").environ, "BUILD_DIR": str(work / "build")})
    if result.returncode != 0:
        return f"CAUGHT row {row['id']} by {row['check']}: {row['file']}: {row['operator']}"
    return f"MISSED row {row['id']}: {row['check']} passed with {row['file']}: {faulty.strip()}"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--file", action="append", default=[])
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", type=int, nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args.count, args.file)
    return run(args.ids)


if __name__ == "__main__":
    sys.exit(main())
