#!/usr/bin/env python3
"""Run the CI check set and print one closing line of counts."""
import argparse
import os
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD_DIR", ROOT / "build"))

# name, command, timeout in seconds, and the checks whose output it reads
CHECKS = [
    # the longest first, so that they start at once
    ("xcheck", ["tests/top/run.sh", "--icarus"], 2400),
    ("pack-dual1080", ["scripts/flow/pack.sh", "dual1080"], 2400),
    ("pack", ["scripts/flow/pack.sh", "quad720"], 2400),
    ("mutants", ["python3", "scripts/mutants.py", "run"], 2400),
    ("top", ["tests/top/run.sh", "--jobs", "3"], 1500),
    ("top-dual1080", ["tests/top/run.sh", "--image", "dual1080", "--jobs", "3"], 1800),
    ("shell-variant", ["scripts/flow/synth.sh", "dual1080", "SDRAM_POWERUP_PS=50000000"], 1200),
    ("scenes", ["python3", "-m", "pytest", "-q", "tests/cases"], 600),
    ("model", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests"], 900),
    ("model-tools", ["sh", "-c", "python3 tools/ratio.py --self-test && python3 tools/fixed_vs_float.py --self-test"
                     " && python3 tools/occupancy.py --self-test && python3 tools/input_pause.py --self-test"], 600),
    ("top_io", ["python3", "-m", "pytest", "-q", "tests/top_io"], 900),
    ("flow", ["python3", "-m", "pytest", "-q", "tests/flow"], 300),
    ("lpf", ["python3", "scripts/check_lpf.py"], 120),
    ("rx", ["tests/rx/run.sh"], 600),
    ("mac", ["tests/mac/run.sh"], 600),
    ("spi", ["tests/spi/run.sh"], 600),
    ("detect", ["tests/detect/run.sh"], 600),
    ("sdram", ["tests/sdram/run.sh"], 900),
    ("codec", ["tests/codec/run.sh"], 900),
    ("lane", ["tests/lane/run.sh"], 900),
    ("pair", ["tests/pair/run.sh"], 900),
    ("lint", ["scripts/flow/lint.sh", "quad720"], 600),
    ("lint-dual1080", ["scripts/flow/lint.sh", "dual1080"], 600),
    # last, so that it takes a worker only after everything it waits for has one
    ("shell", ["scripts/flow/shell_check.sh"], 900, ["pack", "pack-dual1080", "shell-variant"]),
]
FINISHED = {check[0]: threading.Event() for check in CHECKS}


def run(check):
    name, command, timeout = check[:3]
    # Two checks must never build the same synthesis folder at once.
    for other in check[3] if len(check) > 3 else []:
        FINISHED[other].wait()
    try:
        return run_command(name, command, timeout)
    finally:
        FINISHED[name].set()


def run_command(name, command, timeout):
    log_dir = BUILD / "test-logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    log = log_dir / f"{name}.log"
    start = time.time()
    env = dict(os.environ, BUILD_DIR=str(BUILD))
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
            ok = result.returncode == 0
            why = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ok, why = False, f"timed out after {timeout} s"
        except OSError as error:
            ok, why = False, str(error)
    return name, ok, why, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()

    checks = [c for c in CHECKS if not args.only or c[0] in args.only]
    for name in FINISHED:
        if name not in {c[0] for c in checks}:
            FINISHED[name].set()
    missing = set(args.only) - {c[0] for c in CHECKS}
    if missing:
        print(f"unknown checks: {sorted(missing)}")
        return 2

    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, ok, why, seconds, log in pool.map(run, checks):
            if ok:
                passed += 1
                print(f"PASS {name} ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL {name} ({why}, {seconds:.0f} s), last lines of {log.name}:")
                lines = log.read_text(errors="replace").splitlines()[-25:]
                print("\n".join("    " + line for line in lines))
            sys.stdout.flush()

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
