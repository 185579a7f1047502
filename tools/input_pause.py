#!/usr/bin/env python3
"""How long a lane holds its stream input while it gives a frame up, at the widest line.

Runs the top-level testbench's input-pause cases (pause_* in tests/top/cases.py):
camera 0 at the widest line of its image and the full line period, with a
FRAME_SIZE write of the same size or an SDRAM channel reset at twelve places
spread over one line period. For each case and each lane of camera 0 it takes
the longest run of lane clocks with the lane's stream ready low that ends after
the event and begins before the lane's next frame start (the testbench logs every
run of 128 clocks or more as input_pause), the
failed line ends of the camera's receiver ports before the next frame start, and
the checker's verdict. It writes runs/input_pause/pause.csv and prints the longest
pause of each image, scene and event.

A case whose simulation the SDRAM model stopped within a microsecond after its
channel reset is reported as a miss of the model (README, Known issues). Any other
failure, a missing file, an unparsed line or a case without a pause fails the run.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tools"))

from occupancy import write_csv  # noqa: E402
from tests.top.cases import PAUSE_CASES  # noqa: E402
from tests.top.check_top import Mismatch, read_events as read_event_file, read_lines  # noqa: E402

OUT = ROOT / "runs" / "input_pause"
LANE_MHZ = 90.0
IMAGES = ("quad720", "dual1080")
# the testbench logs pauses from this length up: lane, clocks, clocks offered, start
LOGGED_FROM = 128
PAUSE_FIELDS = 4
# an SDRAM model stop this soon after the channel reset is the known miss
MODEL_STOP_NS = 1000


class RunError(Exception):
    pass


def read_events(path):
    """(time in ns, kind, fields) of each line of a testbench event file, as the checker reads them,
    with the fields of the pause lines checked too."""
    events = read_event_file(path)
    for time, kind, args in events:
        if kind == "input_pause" and (len(args) != PAUSE_FIELDS or not all(field.isdigit() for field in args)):
            raise RunError(f"unparsed input_pause line {' '.join([str(time), kind] + args)!r}")
    return events


def camera_lanes(image):
    return (0, 1) if image == "dual1080" else (0,)


def event_time(events, reset, lanes):
    """Time of the case's FRAME_SIZE write or channel reset, after the first frame start."""
    first = min((time for time, kind, args in events if kind == "start" and int(args[0]) == lanes[0]), default=None)
    if first is None:
        raise RunError("no frame start")
    if reset["kind"] == "frame_size":
        times = [time for time, kind, args in events if kind == "size_write" and int(args[0]) == lanes[0]]
    else:
        times = [time for time, kind, args in events if kind == "sdram" and args[:2] == ["reset", str(reset["unit"])]]
    times = [time for time in times if time > first]
    if len(times) != 1:
        raise RunError(f"{len(times)} {reset['kind']} events after the first frame start, one expected")
    return times[0]


def model_stop(sim_log, event_ns):
    """Time of an SDRAM model error in the simulation log, None when there is none."""
    for line in sim_log:
        match = re.match(r"ERROR sdram_model (\w+) at (\d+) ps", line)
        if match:
            return match.group(1), int(match.group(2)) // 1000 - event_ns
    return None


def measure(directory, name):
    """Rows of one case, one per lane of camera 0."""
    case = PAUSE_CASES[name]
    image, reset = case["image"], case["resets"][0]
    lanes = camera_lanes(image)
    verdict = read_lines(directory / "verdict")
    if not verdict:
        raise RunError("empty verdict")
    events = read_events(directory / "events.txt")
    at = event_time(events, reset, lanes)
    base = {"case": name, "image": image, "scene": case["cameras"][0]["scene"], "event": reset["kind"],
            "unit": reset["unit"], "column": reset["column"]}
    if verdict[0].startswith("FAIL") and "(simulation)" in verdict[0]:
        stop = model_stop(read_lines(directory / "sim.log"), at)
        if reset["kind"] == "sdram" and stop is not None and 0 <= stop[1] <= MODEL_STOP_NS:
            return [dict(base, lane=lane, outcome=f"MISS sdram model {stop[0]} {stop[1]} ns after the reset")
                    for lane in lanes]
        raise RunError(' '.join(verdict[:2]))
    if not verdict[0].startswith("PASS"):
        raise RunError(' '.join(verdict[:3]))
    rows = []
    for lane in lanes:
        following = min((time for time, kind, args in events
                         if kind == "start" and int(args[0]) == lane and time > at), default=None)
        if following is None:
            raise RunError(f"lane {lane} took no frame start after the event")
        pauses = []
        for time, kind, args in events:
            if kind != "input_pause" or int(args[0]) != lane:
                continue
            clocks, began = int(args[1]), int(args[3])
            ended = began + clocks * 1000.0 / LANE_MHZ
            if ended >= at and began < following:
                pauses.append((clocks, began))
        if not pauses:
            raise RunError(f"lane {lane} logged no pause of {LOGGED_FROM} clocks or more at the event")
        clocks, began = max(pauses)
        failed = sorted({int(args[0]) for time, kind, args in events
                         if kind == "failed_line" and int(args[0]) in lanes and at < time < following})
        rows.append(dict(base, lane=lane, pause_clocks=clocks, pause_us=round(clocks / LANE_MHZ, 1),
                         began_ns=began - at, failed_ports=" ".join(map(str, failed)), outcome="PASS"))
    return rows


def run_image(image, names, jobs, build):
    """The testbench on the image's pause cases. run.sh's own exit status is not
    the verdict here: the rows are read back from each case's folder."""
    env = dict(os.environ, TOP_BUILD=str(build))
    command = ["tests/top/run.sh", "--image", image, "--jobs", str(jobs)] + names
    log = build / f"run_{image}.log"
    build.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as file:
        subprocess.run(command, cwd=ROOT, env=env, stdout=file, stderr=subprocess.STDOUT)
    if "PASS build obj" not in log.read_text():
        raise RunError(f"the {image} model did not build, see {log}")


def case_folder(build, image, name):
    return build / "dual1080" / name if image == "dual1080" else build / name


def summary(rows):
    lines = []
    groups = {}
    for row in rows:
        groups.setdefault((row["image"], row["scene"], row["event"], row["unit"]), []).append(row)
    for (image, scene, event, unit), group in groups.items():
        measured = [row for row in group if row["outcome"] == "PASS"]
        missed = len({row["case"] for row in group if row["outcome"] != "PASS"})
        label = f"{image} {scene} {event}{' channel ' + str(unit) if event == 'sdram' else ''}"
        if not measured:
            lines.append(f"{label}: no case ran ({missed} stopped by the SDRAM model)")
            continue
        top = max(measured, key=lambda row: row["pause_clocks"])
        failed = len({row["case"] for row in measured if row["failed_ports"]})
        cases = len({row["case"] for row in measured})
        lines.append(f"{label}: ready low for {top['pause_clocks']} clocks at most ({top['pause_us']} us, "
                     f"lane {top['lane']}, column {top['column']}); a failed line in {failed} of {cases} cases"
                     + (f"; {missed} stopped by the SDRAM model" if missed else ""))
    return lines


def collect(build, images):
    rows, errors = [], []
    for image in images:
        for name, case in PAUSE_CASES.items():
            if case["image"] != image:
                continue
            try:
                rows += measure(case_folder(build, image, name), name)
            except (RunError, Mismatch, ValueError, KeyError, IndexError) as error:
                errors.append(f"{name}: {error}")
    return rows, errors


def self_test():
    """The reader must reject a bad event line, a case without a pause and an
    unexplained simulation stop, and read a good case."""
    name = next(name for name, case in PAUSE_CASES.items()
                if case["image"] == "quad720" and case["resets"][0]["kind"] == "frame_size")
    sdram = next(name for name, case in PAUSE_CASES.items()
                 if case["image"] == "quad720" and case["resets"][0]["kind"] == "sdram")
    good = ["100 start 0 0", "5000 start 0 1", "6000 size_write 0 line_ends 4",
            "40000 input_pause 0 3000 2990 6010", "90000 start 0 2"]
    trials = {
        "good": (name, good, ["PASS x"], [], True),
        "unparsed": (name, good[:3] + ["40000 input_pause 0 3000 2990"] + good[4:], ["PASS x"], [], False),
        "no pause": (name, good[:3] + good[4:], ["PASS x"], [], False),
        "pause before the event": (name, good[:3] + ["5900 input_pause 0 200 200 3000"] + good[4:], ["PASS x"], [],
                                   False),
        "checker failed": (name, good, ["FAIL x (check)"], [], False),
        "model stop": (sdram, ["100 start 0 0", "5000 start 0 1", "6000 sdram reset 0"],
                       ["FAIL x (simulation)"], ["ERROR sdram_model E_BUS at 6200000 ps: write data"], True),
        "late model stop": (sdram, ["100 start 0 0", "5000 start 0 1", "6000 sdram reset 0"],
                            ["FAIL x (simulation)"], ["ERROR sdram_model E_BUS at 9000000 ps: write data"], False),
    }
    ok = True
    with tempfile.TemporaryDirectory() as scratch:
        for label, (case, events, verdict, sim, accepted) in trials.items():
            folder = pathlib.Path(scratch) / label.replace(" ", "_")
            folder.mkdir()
            (folder / "events.txt").write_text("\n".join(events) + "\n")
            (folder / "verdict").write_text("\n".join(verdict) + "\n")
            (folder / "sim.log").write_text("\n".join(sim) + "\n")
            try:
                rows = measure(folder, case)
                result = "read" if rows else "empty"
            except (RunError, Mismatch) as error:
                rows, result = [], f"rejected ({error})"
            passed = bool(rows) == accepted
            if label == "good" and rows:
                passed = passed and rows[0]["pause_clocks"] == 3000 and rows[0]["began_ns"] == 10
            print(f"{'PASS' if passed else 'FAIL'} self-test {label}: {result}")
            ok = ok and passed
    return ok


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--image", choices=IMAGES, action="append", help="one image only (repeatable)")
    parser.add_argument("--jobs", type=int, default=12, help="simulations at once, shared by the images")
    parser.add_argument("--build", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("BUILD_DIR", ROOT / "build")) / "input_pause")
    parser.add_argument("--out", type=pathlib.Path, default=OUT)
    parser.add_argument("--no-run", action="store_true", help="read the case folders of an earlier run")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    if args.self_test:
        return 0 if self_test() else 1
    images = args.image or list(IMAGES)
    build = args.build.resolve()
    if not args.no_run:
        shares = {images[0]: args.jobs}
        if len(images) == 2:
            # the dual1080 cases take about twice the simulation time
            dual = max(1, round(args.jobs * 0.65))
            shares = {"dual1080": dual, "quad720": max(1, args.jobs - dual)}
        with ThreadPoolExecutor(len(images)) as pool:
            futures = [pool.submit(run_image, image, [name for name, case in PAUSE_CASES.items()
                                                      if case["image"] == image], shares[image], build)
                       for image in images]
            for future in futures:
                future.result()
    rows, errors = collect(build, images)
    command = " ".join(["tools/input_pause.py"] + (sys.argv[1:] if argv is None else argv))
    fields = ["case", "image", "scene", "event", "unit", "column", "lane", "pause_clocks", "pause_us", "began_ns",
              "failed_ports", "outcome"]
    args.out.mkdir(parents=True, exist_ok=True)
    write_csv(args.out / "pause.csv", fields, rows, command)
    for line in summary(rows):
        print(line)
    for error in errors:
        print(f"FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
