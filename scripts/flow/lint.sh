#!/usr/bin/env bash
# Verilator lint of the whole top level for one image
set -euo pipefail
cd "$(dirname "$0")/../.."

image=${1:-quad720}
out=${BUILD_DIR:-build}/top/lint
mkdir -p "$out"

verilator --lint-only -Wall --top-module kbgs_top -GIMAGE="\"$image\"" \
    scripts/flow/lint.vlt tests/top_io/ecp5_models.sv $(python3 scripts/flow/sources.py) \
    2>&1 | tee "$out/lint_$image.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] && echo "lint $image: clean" || echo "lint $image: FAILED"
exit "$status"
