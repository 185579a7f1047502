#!/usr/bin/env bash
# Codec unit tests: model vectors, the credit search, lint, four Verilator testbenches, and the runs that must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${CODEC_BUILD:-build/codec}
JOBS=${CODEC_JOBS:-2}
mkdir -p "$BUILD/logs" "$BUILD/obj"

RTL="rtl/lane/codec_pkg.sv rtl/lane/codec_fifo.sv rtl/lane/codec_code_number.sv
     rtl/lane/codec_code_numbers.sv rtl/lane/codec_decode_setup.sv rtl/lane/codec_decode_engine.sv
     rtl/lane/coded_length.sv rtl/lane/state_encoder.sv rtl/lane/state_decoder.sv"

for tool in python3 verilator yosys; do
    command -v "$tool" >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done

# vectors
python3 tests/codec/gen_vectors.py "$BUILD/vectors"
if python3 tests/codec/gen_vectors.py "$BUILD/tamper" --tamper >"$BUILD/logs/tamper.log" 2>&1; then
    echo "FAIL gen_vectors.py accepted a stored line the model cannot read back"
    exit 1
fi
echo "PASS gen_vectors.py refuses a damaged line"

# the word credit against the writer's single port, and a credit too large to hold
python3 tests/codec/credit_check.py || exit 1
if python3 tests/codec/credit_check.py --capacity 3 >"$BUILD/logs/credit3.log" 2>&1; then
    echo "FAIL credit_check.py accepted a credit of three"
    exit 1
fi
echo "PASS credit_check.py refuses a credit of three"

# lint, and elaboration by the synthesis front end, which is stricter about declaration order
for top in state_decoder state_encoder coded_length; do
    verilator --lint-only -Wall --top-module "$top" $RTL >"$BUILD/logs/lint-$top.log" 2>&1 \
        || { echo "FAIL lint of $top:"; cat "$BUILD/logs/lint-$top.log"; exit 1; }
    yosys -q -l "$BUILD/logs/elaborate-$top.log" -p "read_slang $(echo $RTL) --top $top" >/dev/null 2>&1 \
        || { echo "FAIL elaboration of $top, see $BUILD/logs/elaborate-$top.log"; exit 1; }
done
echo "PASS lint"

# testbenches
for tb in tb_state_decoder tb_state_encoder tb_coded_length tb_codec_roundtrip; do
    verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
        --top-module "$tb" -Itests/codec -Mdir "$BUILD/obj/$tb" -o "$tb" \
        $RTL tests/codec/codec_tb_pkg.sv "tests/codec/$tb.sv" >"$BUILD/logs/$tb.build.log" 2>&1 \
        || { echo "FAIL building $tb, see $BUILD/logs/$tb.build.log"; exit 1; }
done

failed=0

run() {
    local name=$1 tb=$2
    shift 2
    if "$BUILD/obj/$tb/$tb" "$@" >"$BUILD/logs/$name.log" 2>&1 && grep -q '^PASS' "$BUILD/logs/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name, last lines of $BUILD/logs/$name.log:"
        tail -5 "$BUILD/logs/$name.log" | sed 's/^/    /'
        failed=1
    fi
}

# a checker shown to catch a bad input
refuse() {
    local name=$1 tb=$2
    shift 2
    if "$BUILD/obj/$tb/$tb" "$@" >"$BUILD/logs/$name.log" 2>&1; then
        echo "FAIL $name was not caught"
        failed=1
    elif grep -q '^FAIL' "$BUILD/logs/$name.log"; then
        echo "PASS $name caught"
    else
        echo "FAIL $name ended without a checker failure, see $BUILD/logs/$name.log"
        failed=1
    fi
}

V=$BUILD/vectors

run decoder-mixed          tb_state_decoder +vectors=$V/mixed  +stall=0  +verilator+seed+1
run decoder-mixed-stall    tb_state_decoder +vectors=$V/mixed  +stall=35 +verilator+seed+2
run decoder-errors         tb_state_decoder +vectors=$V/errors +stall=30 +verilator+seed+3
run decoder-rate           tb_state_decoder +vectors=$V/rate   +stall=0  +verilator+seed+4
run decoder-rate-stall     tb_state_decoder +vectors=$V/rate   +stall=40 +verilator+seed+5

run encoder-mixed          tb_state_encoder +vectors=$V/mixed  +stall=0  +verilator+seed+1
run encoder-mixed-stall    tb_state_encoder +vectors=$V/mixed  +stall=35 +verilator+seed+2
run encoder-rate           tb_state_encoder +vectors=$V/rate   +stall=0  +verilator+seed+3
run encoder-abort          tb_state_encoder +vectors=$V/mixed  +stall=20 +abort=1 +verilator+seed+4
run encoder-rate-abort     tb_state_encoder +vectors=$V/rate   +stall=10 +abort=1 +verilator+seed+5
run encoder-miscount       tb_state_encoder +vectors=$V/mixed  +stall=20 +miscount=1 +verilator+seed+6
run encoder-rate-miscount  tb_state_encoder +vectors=$V/rate   +stall=0  +miscount=1 +verilator+seed+7

run length-mixed           tb_coded_length  +vectors=$V/mixed  +stall=0  +verilator+seed+1
run length-mixed-gaps      tb_coded_length  +vectors=$V/mixed  +stall=50 +verilator+seed+2
run length-errors          tb_coded_length  +vectors=$V/errors +stall=50 +verilator+seed+3
run length-rate            tb_coded_length  +vectors=$V/rate   +stall=50 +verilator+seed+4

run roundtrip-mixed        tb_codec_roundtrip +vectors=$V/mixed  +stall=25 +verilator+seed+1
run roundtrip-rate         tb_codec_roundtrip +vectors=$V/rate   +stall=10 +verilator+seed+2
run roundtrip-errors       tb_codec_roundtrip +vectors=$V/errors +stall=40 +verilator+seed+3

refuse decoder-bad-record   tb_state_decoder   +vectors=$V/bad-records/mixed +stall=10
refuse decoder-half-budget  tb_state_decoder   +vectors=$V/rate +stall=0 +budget=50
refuse encoder-bad-word     tb_state_encoder   +vectors=$V/bad-stored/mixed +stall=10
refuse encoder-half-budget  tb_state_encoder   +vectors=$V/rate +stall=0 +budget=50
refuse encoder-tight-bound  tb_state_encoder   +vectors=$V/mixed +stall=0 +budget=90
refuse encoder-bad-choice   tb_state_encoder   +vectors=$V/bad-choice/rate +stall=0
refuse encoder-no-lines     tb_state_encoder   +vectors=$V/errors +stall=10
refuse length-bad-count     tb_coded_length    +vectors=$V/bad-coded/mixed +stall=10
refuse length-bad-clocks    tb_coded_length    +vectors=$V/bad-clocks/mixed +stall=10
refuse roundtrip-flipped    tb_codec_roundtrip +vectors=$V/mixed +stall=10 +corrupt=20000

if [ "$failed" -ne 0 ]; then
    echo "FAIL codec tests"
    exit 1
fi
echo "PASS codec tests"
