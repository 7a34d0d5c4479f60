#!/bin/sh
# ============================================================================
# run.sh : build and run the clock crossing bench with Verilator
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/crossing}
rtl=${RTL_DIR:-$root/rtl}
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

# behavioural clock gate cell, latch open while the clock is low
cat > "$build/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latched;
    always @(CLK or GATE or SCE) if (!CLK) enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule
CELL

# design files and macro models as design.json lists them
files=$(python3 -c "
import json, sys
design = json.load(open('$root/design.json'))
print(' '.join('$rtl/' + f.split('/')[-1] for f in design['files']))
print(' '.join('$sram/' + m + '.v' for m in design['macros']))
")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module crossing_tb \
    -Mdir "$build/obj" -o crossing_tb \
    "$build/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $files \
    "$root/tests/unit/crossing/crossing_tb.sv" \
    > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

"$build/obj/crossing_tb" | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
