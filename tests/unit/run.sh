#!/usr/bin/env bash
# ============================================================================
# run.sh : all unit benches, each against its own bit-exact model
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/unit
mkdir -p "$build"
status=0

# Front end and binner
verilator --binary --timing -O2 -Wno-fatal --top-module front_tb -Mdir "$build/front" -o sim -j 2 \
    tests/unit/front/front_tb.sv rtl/segment_input.sv rtl/affine_transform.sv >"$build/front_build.log" 2>&1 \
    && "$build/front/sim" +seed=1 | tee "$build/front.log" | tail -n 1
grep -qx "PASS" "$build/front.log" 2>/dev/null || { echo "FAIL front_tb"; status=1; }

for lanes in 1 2; do
    verilator --binary --timing -O2 -Wno-fatal --top-module line_binner_tb -GNUM_LANES=$lanes -Mdir "$build/binner_$lanes" -o sim -j 2 \
        tests/unit/front/line_binner_tb.sv rtl/line_binner.sv >"$build/binner_build_$lanes.log" 2>&1 \
        && "$build/binner_$lanes/sim" +seed=11 | tee "$build/binner_$lanes.log" | tail -n 1
    grep -qx "PASS" "$build/binner_$lanes.log" 2>/dev/null || { echo "FAIL line_binner_tb NUM_LANES=$lanes"; status=1; }
done

# Lane and dispatch
tests/unit/lane/run_lane_tests.sh >"$build/lane.log" 2>&1 || { echo "FAIL lane"; status=1; }
tail -n 2 "$build/lane.log"

# Append and read
BUILD_DIR=$PWD/$build/append tests/unit/append/run.sh 1 >"$build/append.log" 2>&1 || { echo "FAIL append"; status=1; }
tail -n 2 "$build/append.log"

# Clock crossings at awkward phases
BUILD_DIR=$PWD/$build/crossing tests/unit/crossing/run.sh >"$build/crossing.log" 2>&1 || { echo "FAIL crossing"; status=1; }
grep -E "^(PASS|FAIL)" "$build/crossing.log" | tail -n 1

[ $status -eq 0 ] && echo "unit benches: PASS" || echo "unit benches: FAIL"
exit $status
