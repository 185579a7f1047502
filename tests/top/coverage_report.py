#!/usr/bin/env python3
"""Line coverage of rtl/ from the top-level testbench's Verilator coverage files."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
from collections import Counter

ROOT = pathlib.Path(__file__).resolve().parents[2]
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"C '((?:\x01[^\x01\x02]+\x02[^\x01\x02]*)+)' (\d+)")
KEY = re.compile(r"\x01([^\x01\x02]+)\x02([^\x01\x02]*)")

# annotated line: marker, count and the source line, or eight blanks and the source line
ANNOTATED = re.compile(r"([ ~%])(\d{6,}) (.*)")
PLAIN = re.compile(r" {8}(.*)")
BANNER = "//      // verilator_coverage annotation"


class CoverageError(Exception):
    pass


def read_points(path):
    """Every point of one coverage file as (key text, fields, count)."""
    if not path.is_file():
        raise CoverageError(f"{path}: no coverage file")
    lines = path.read_text(errors="replace").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path}: first line is not {HEADER!r}")
    points = []
    for number, line in enumerate(lines[1:], start=2):
        match = POINT.fullmatch(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line {line[:60]!r}")
        fields = dict(KEY.findall(match.group(1)))
        if not {"f", "l", "t"} <= fields.keys() or not fields["l"].isdigit():
            raise CoverageError(f"{path}:{number}: point without file, line or type")
        # --coverage-line gives line and branch points only
        if fields["t"] not in ("line", "branch"):
            raise CoverageError(f"{path}:{number}: point of type {fields['t']!r}")
        points.append((match.group(1), fields, int(match.group(2))))
    if not any(fields["f"].startswith("rtl/") for _, fields, _ in points):
        raise CoverageError(f"{path}: no point in rtl/")
    return points


def tool(*arguments):
    result = subprocess.run(["verilator_coverage", *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"verilator_coverage {' '.join(map(str, arguments))} exited "
                            f"{result.returncode}: {(result.stderr or result.stdout).strip()[:300]}")
    return result.stdout


def merge(cases, merged):
    """Merge the case files with verilator_coverage and check its sums against our own."""
    expected = Counter()
    for points in cases.values():
        for key, _, count in points:
            expected[key] += count
    tool("--write", merged, *cases)
    found = Counter()
    for key, _, count in read_points(merged):
        found[key] += count
    if found != expected:
        missing = len(expected.keys() - found.keys())
        raise CoverageError(f"{merged}: merged counts differ from the case files ({missing} points missing)")


def annotate(folder, *data):
    # verilator_coverage makes only the last folder, and stale copies must go
    shutil.rmtree(folder, ignore_errors=True)
    folder.parent.mkdir(parents=True, exist_ok=True)
    tool("--annotate-all", "--annotate-min", 1, "--annotate", folder, *data)


def read_annotated(path, source):
    """Per source line: None where Verilator placed no point, else True or False for covered."""
    lines = path.read_text(errors="replace").split("\n")
    text = source.read_text().split("\n")
    if not lines or lines[0] != BANNER:
        raise CoverageError(f"{path}: no annotation banner")
    body = lines[1:]
    # the annotation adds one trailing blank line
    if len(body) == len(text) + 1 and body[-1].strip() == "":
        body.pop()
    if len(body) != len(text):
        raise CoverageError(f"{path}: {len(body)} lines against {len(text)} in {source.relative_to(ROOT)}")
    state, partial = [], 0
    for number, (line, original) in enumerate(zip(body, text), start=1):
        match = ANNOTATED.fullmatch(line)
        if match:
            marker, content = match.group(1), match.group(3)
            state.append(marker != "%")
            partial += marker == "~"
        else:
            match = PLAIN.fullmatch(line)
            if not match and line.strip() == "" and original.strip() == "":
                content = original
            elif not match:
                raise CoverageError(f"{path}:{number + 1}: unparsed line {line[:60]!r}")
            else:
                content = match.group(1)
            state.append(None)
        if content.rstrip() != original.rstrip():
            raise CoverageError(f"{path}:{number + 1}: annotation does not match {source.relative_to(ROOT)}")
    return state, partial


def coverage_of(folder, files):
    """Covered and counted lines, lines with an untaken branch, and uncovered line numbers, per file."""
    result = {}
    for name in files:
        annotated = folder / pathlib.Path(name).name
        if not annotated.is_file():
            raise CoverageError(f"{folder}: no annotated copy of {name}")
        state, partial = read_annotated(annotated, ROOT / name)
        counted = [number for number, value in enumerate(state, start=1) if value is not None]
        missed = [number for number, value in enumerate(state, start=1) if value is False]
        result[name] = (len(counted) - len(missed), len(counted), partial, missed, counted)
    return result


def ranges(numbers):
    spans, start = [], None
    for index, number in enumerate(numbers):
        if start is None:
            start = number
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            spans.append((start, number))
            start = None
    return spans


def percent(covered, total, digits=1):
    return f"{100.0 * covered / total:.{digits}f}%" if total else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--image", choices=("quad720", "dual1080"), default="quad720")
    parser.add_argument("--pair", type=pathlib.Path,
                        help="coverage file of the lane pair elaborated alone, which gives its lines (quad720)")
    parser.add_argument("cases", type=pathlib.Path, nargs="+")
    args = parser.parse_args()
    out = args.out.resolve()
    # the bar can be raised, for example to see the check fail, but never lowered
    if args.bar < 90.0:
        parser.error(f"a bar of {args.bar:g}% is below the release bar of 90%")
    # dual1080 instantiates the pair itself, and quad720 needs its lines from elsewhere
    if (args.pair is None) != (args.image == "dual1080"):
        parser.error("give --pair for quad720, and only for quad720")
    image = args.image

    try:
        cases = {path.resolve(): read_points(path) for path in args.cases}

        # Every run of one model lists every point, hit or not, so a file cut
        # at a line end shows up as a different set.
        sets = {path: {key for key, _, _ in points} for path, points in cases.items()}
        first = next(iter(sets))
        for path, keys in sets.items():
            if keys != sets[first]:
                raise CoverageError(f"{path}: {len(keys ^ sets[first])} points differ from {first}")
        pair = read_points(args.pair) if args.pair else []

        # Counts of the pair run are set to zero, since it only elaborates the
        # pair and its initial blocks are no testbench activity.
        zero = out / "pair_zero.dat"
        zero.write_text(HEADER + "\n" + "".join(f"C '{key}' 0\n" for key, _, _ in pair))

        quad_files = sorted({fields["f"] for points in cases.values() for _, fields, _ in points
                             if fields["f"].startswith("rtl/")})
        pair_files = sorted({fields["f"] for _, fields, _ in pair if fields["f"].startswith("rtl/")})
        every_file = sorted(set(quad_files) | set(pair_files))

        # annotation names a file by its base name only
        named = {fields["f"] for points in [*cases.values(), pair] for _, fields, _ in points}
        clashes = sorted(name for name, count in Counter(pathlib.Path(f).name for f in named).items() if count > 1)
        if clashes:
            raise CoverageError(f"files share a base name, so their annotations collide: {clashes}")

        merged = out / "merged.dat"
        merge(cases, merged)
        annotate(out / "annotated" / image, merged)
        quad = coverage_of(out / "annotated" / image, quad_files)
        if pair:
            annotate(out / "annotated" / "all", merged, zero)
            whole = coverage_of(out / "annotated" / "all", every_file)
        else:
            whole = quad
    except (CoverageError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL coverage report: {error}")
        return 1

    unbuilt = [name for name in every_file if name not in quad]
    unseen = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv")
                    if str(path.relative_to(ROOT)) not in every_file)

    report = [f"Line coverage of rtl/ by tests/top/tb_top.sv ({image})", "",
              f"{'file':38} {'covered':>8} {'lines':>6} {'percent':>8} {'partial':>8}"]
    for name in every_file:
        covered, total, partial = quad[name][:3] if name in quad else (0, whole[name][1], 0)
        note = f"  not instantiated in {image}" if name in unbuilt else ""
        report.append(f"{name:38} {covered:8} {total:6} {percent(covered, total):>8} {partial:8}{note}")

    def total(table, names):
        return sum(table[name][0] for name in names), sum(table[name][1] for name in names)

    quad_covered, quad_total = total(quad, quad_files)
    plus_covered = quad_covered
    plus_total = quad_total + sum(whole[name][1] for name in unbuilt)
    all_covered, all_total = total(whole, every_file)
    report += ["", f"{image} image: {quad_covered}/{quad_total} lines, {percent(quad_covered, quad_total, 2)}"]
    if pair:
        report += [f"with {', '.join(unbuilt) or 'no file'} counted as uncovered: {plus_covered}/{plus_total} lines, "
                   f"{percent(plus_covered, plus_total, 2)}",
                   f"with every line the lane pair elaborates: {all_covered}/{all_total} lines, "
                   f"{percent(all_covered, all_total, 2)}"]
    report.append(f"files without line points: {', '.join(unseen) or 'none'}")

    source = {name: (ROOT / name).read_text().split("\n") for name in every_file}

    def spans(name, numbers):
        for first, last in ranges(numbers):
            span = f"{first}" if first == last else f"{first}-{last}"
            yield f"  {span:>9}  {source[name][first - 1].strip()[:90]}"

    listing = []
    for name in every_file:
        missed = whole[name][3] if name in unbuilt else quad[name][3]
        if missed:
            listing += [f"{name}: {len(missed)} uncovered lines", *spans(name, missed)]

    # lines of shared files that only the pair elaborates, outside the quad720 figure
    extra = {name: sorted(set(whole[name][4]) - set(quad[name][4])) for name in quad_files}
    extra = {name: numbers for name, numbers in extra.items() if numbers}
    for name, numbers in extra.items():
        listing += [f"{name}: {len(numbers)} lines elaborated only in the lane pair", *spans(name, numbers)]
    (out / "uncovered.txt").write_text("\n".join(listing) + "\n")
    if extra:
        report.append("lines elaborated only in the lane pair: "
                      + ", ".join(f"{name} {len(numbers)}" for name, numbers in extra.items()))

    passed = quad_total > 0 and 100.0 * quad_covered >= args.bar * quad_total
    report.append(f"{'PASS' if passed else 'FAIL'} {image} line coverage {percent(quad_covered, quad_total, 2)} "
                  f"against the {args.bar:g}% bar")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
