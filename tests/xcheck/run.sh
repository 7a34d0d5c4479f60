#!/bin/sh
# ============================================================================
# run.sh : four-state reset check of erodium_bin under Icarus
# ============================================================================
# Usage: tests/xcheck/run.sh [top file]   (from the project root)
# The optional argument replaces rtl/erodium_bin.sv, to try a modified copy.

set -u

top_file=${1:-rtl/erodium_bin.sv}
out=${XCHECK_OUT:-build/xcheck}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $out || exit 2

# RTL files in the order of design.json, with the top swapped when asked
files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] if name == "rtl/erodium_bin.sv" else name)
' "$top_file") || exit 2

models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $srams/RM_IHPSG13_2P_512x16_c2_bm_bist.v"

for file in tests/xcheck/erodium_bin_xcheck_tb.sv $files $models; do
    if [ ! -f "$file" ]; then
        echo "xcheck: missing $file"
        exit 2
    fi
done

# compile
# Icarus reports the kit's edge paths with ifnone and part selects in
# always_comb as unsupported. Both only widen timing or sensitivity, so
# those lines are dropped from the log shown.
iverilog -g2012 -DFUNCTIONAL -s erodium_bin_xcheck_tb -o $out/xcheck.vvp \
    tests/xcheck/erodium_bin_xcheck_tb.sv $files $models > $out/compile.log 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "sorry: constant selects in always_\* processes" $out/compile.log
if [ $status -ne 0 ]; then
    echo "xcheck: compile failed ($status)"
    exit 2
fi

# simulate
timeout 300 vvp -n $out/xcheck.vvp > $out/sim.log 2>&1
status=$?
cat $out/sim.log
if [ $status -ne 0 ]; then
    echo "xcheck: simulation failed ($status)"
    exit 2
fi
if grep -q "XCHECK FAIL" $out/sim.log || [ "$(grep -v '^\s*$' $out/sim.log | grep -v 'finish called' | tail -n 1)" != "XCHECK PASS" ]; then
    echo "xcheck: FAIL"
    exit 1
fi
echo "xcheck: PASS"
