#!/usr/bin/env python3
"""Short summary of one place-and-route run: clocks, worst paths, hold, utilization and run time."""
import json
import pathlib
import re
import sys

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTILIZATION = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
               "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA")


def clock_name(net):
    return net.replace("$glbnet$", "").replace("posedge ", "").replace("negedge ", "")


def unit_of(cell):
    parts = cell.split(".")
    return ".".join(parts[:3]) if parts[0] == "u_shell" else ".".join(parts[:2])


def summarize(folder):
    log_path = folder / "nextpnr.log"
    if not log_path.is_file():
        raise SystemExit(f"report: no {log_path}")
    log = log_path.read_text(errors="replace")
    lines = []

    # final figures are the last ones in the log, after routing
    fmax = {}
    for match in FMAX.finditer(log):
        fmax[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not fmax:
        lines.append("no clock frequencies in the log (run did not reach timing analysis)")
    else:
        lines.append(f"{'clock':24}{'target MHz':>12}{'achieved MHz':>14}  verdict")
        for name, (achieved, verdict, target) in sorted(fmax.items()):
            lines.append(f"{name:24}{target:>12.2f}{achieved:>14.2f}  {verdict}")
    holds = [int(value) for value in HOLD.findall(log)]
    if fmax:
        lines.append(f"hold violations: {holds[-1] if holds else 0}")

    report_path = folder / "report.json"
    if report_path.is_file():
        report = json.loads(report_path.read_text())
        used = report.get("utilization", {})
        lines.append("")
        lines.append("utilization: " + ", ".join(
            f"{name} {used[name]['used']}/{used[name]['available']}" for name in UTILIZATION if name in used))
        lines.append("")
        lines.append("worst path per clock pair:")
        for path in report.get("critical_paths", []):
            steps = path["path"]
            if not steps:
                continue
            delay = sum(step["delay"] for step in steps)
            logic = sum(1 for step in steps if step["type"] == "logic")
            start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
            lines.append(f"  {clock_name(path['from'])} -> {clock_name(path['to'])}: {delay:.2f} ns, "
                         f"{logic} logic levels, {unit_of(start)} -> {unit_of(end)}")
            lines.append(f"      from {start}")
            lines.append(f"      to   {end}")
    else:
        lines.append("")
        lines.append("no report.json (run did not finish), utilization after packing:")
        packed = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log)
        lines += [f"  {name} {used}/{available} ({percent}%)" for name, used, available, percent in packed
                  if name in UTILIZATION]
        last = [line for line in log.splitlines() if line.startswith("Info:") or line.startswith("ERROR")]
        if last:
            lines.append(f"last log line: {last[-1][:120]}")

    time_path = folder / "time.txt"
    lines.append("")
    lines.append(time_path.read_text().strip() if time_path.is_file() else "no run time recorded")
    failed = not fmax or any(verdict != "PASS" for _, verdict, _ in fmax.values()) or (holds and holds[-1])
    lines.append("timing " + ("FAILED" if failed else "met on every clock"))
    return "\n".join(lines), failed


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: report.py RUN_FOLDER")
    text, failed = summarize(pathlib.Path(sys.argv[1]))
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
