#!/bin/sh
# ============================================================================
# run.sh : build and run the append unit bench with Verilator
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/append}
rtl=${RTL_DIR:-$root/rtl}
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
seed=${1:-1}

mkdir -p "$build"

# behavioural clock gate cell, latch open while the clock is low
cat > "$build/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latched;
    always @(CLK or GATE or SCE) if (!CLK) enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule
CELL

# Unit bench
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module append_unit_tb \
    -Mdir "$build/obj" -o append_unit_tb \
    "$build/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$rtl/clock_gate.sv" \
    "$rtl/sram_1p_512x64.sv" \
    "$rtl/sram_2p_256x32.sv" \
    "$rtl/sram_2p_512x16.sv" \
    "$rtl/tile_append.sv" \
    "$rtl/link_table.sv" \
    "$rtl/edge_store.sv" \
    "$rtl/list_reader.sv" \
    "$root/tests/unit/append/link_port_check.sv" \
    "$root/tests/unit/append/append_unit_tb.sv" \
    > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

"$build/obj/append_unit_tb" +seed="$seed" | tee "$build/run_seed$seed.log"
grep -q '^PASS$' "$build/run_seed$seed.log"

# Link table port A under frame_control
# The top-level bench may not reach inside the design, so the port check is
# bound here and run with the append_protocol test, whose frames hold link
# bursts, stale links and long walks.
files=$(cd "$root" && python3 -c '
import json, sys
print(" ".join(sys.argv[1] + "/" + name.split("/", 1)[1] for name in json.load(open("design.json"))["files"]))
' "$rtl")
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module erodium_bin_tb \
    -Mdir "$build/top_obj" -o erodium_bin_tb \
    "$build/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    $files \
    "$root/tests/unit/append/link_port_check.sv" \
    "$root/tb/erodium_bin_bench_pkg.sv" \
    "$root/tb/erodium_bin_tb.sv" \
    > "$build/top_verilator.log" 2>&1 || { tail -40 "$build/top_verilator.log"; exit 1; }

(cd "$root" && "$build/top_obj/erodium_bin_tb" +test=append_protocol +seed="$seed") > "$build/top_seed$seed.log" 2>&1 || true
result=$(grep -E "^BENCH (PASS|FAIL)|Assertion failed" "$build/top_seed$seed.log" | tail -n 1)
echo "link port check in the top bench: ${result:-no result}"
[ "$result" = "BENCH PASS" ]
