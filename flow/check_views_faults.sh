#!/usr/bin/env bash
# ============================================================================
# check_views_faults.sh : the view check against damaged views
# ============================================================================
# Arguments: views folder, then the arguments of check_views.py after --views.
# Each fault gets a copy of the folder (links, and the damaged file written
# anew) and must end in VIEWS FAIL.
set -uo pipefail

views=$(realpath "$1")
shift
here=$(dirname "$0")
python=${VIEWS_PYTHON:-python3}
status=0

run_fault() {
    local name=$1
    local damaged=$2
    local text=$3
    shift 3
    local folder="${views}_fault_${name}"
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "$views"/erodium_bin*; do
        ln -s "$file" "$folder/$(basename "$file")"
    done
    rm "$folder/$damaged"
    mv "$text" "$folder/$damaged"
    if cmp -s "$folder/$damaged" "$views/$damaged"; then
        echo "FAULT $name: the damaged $damaged equals the original"
        status=1
        return
    fi
    "$python" "$here/check_views.py" --views "$folder" --scratch "$folder/check" "$@" >"$folder.log" 2>&1
    grep '^FAIL:' "$folder.log" | head -n 3 | sed "s/^/FAULT $name: /"
    if [ "$(tail -n 1 "$folder.log")" = "VIEWS FAIL" ]; then
        echo "FAULT $name caught"
    else
        echo "FAULT $name missed (see $folder.log)"
        status=1
    fi
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
text=$(mktemp)
sed '/^  PIN seg_valid$/,/^  END seg_valid$/d' "$views/erodium_bin.lef" >"$text"
run_fault lef_pin_removed erodium_bin.lef "$text" "$@"

# The first shape of rd_data_valid moves east by 0.96 um
text=$(mktemp)
awk '/^  PIN rd_data_valid$/ { moving = 1 }
     moving && $1 == "RECT" { $2 += 0.96; $4 += 0.96; $0 = "        " $0; moving = 0 }
     { print }' "$views/erodium_bin.lef" >"$text"
run_fault lef_pin_moved erodium_bin.lef "$text" "$@"

text=$(mktemp)
sed '/pin("rd_data_valid")/,/direction/ s/direction : output;/direction : input;/' "$views/erodium_bin_slow.lib" >"$text"
run_fault liberty_direction erodium_bin_slow.lib "$text" "$@"

# The setup constraint of seg_valid (rising input) grows by 5%
text=$(mktemp)
awk '/pin\("seg_valid"\)/ { inside = 1 }
     inside && /timing_type : setup_rising/ { setup = 1 }
     setup && /values\(/ { match($0, /"[^"]*"/); value = substr($0, RSTART + 1, RLENGTH - 2)
                           sub(/"[^"]*"/, sprintf("\"%.5f\"", value * 1.05)); setup = 0; inside = 0 }
     { print }' "$views/erodium_bin_typ.lib" >"$text"
run_fault liberty_setup_5pct erodium_bin_typ.lib "$text" "$@"

# The slow model stands as the fast one, as a session with both corners
# loaded would give its clock-to-output arcs
text=$(mktemp)
sed 's/erodium_bin_slow/erodium_bin_fast/' "$views/erodium_bin_slow.lib" >"$text"
run_fault liberty_slow_as_fast erodium_bin_fast.lib "$text" "$@"

# The read port's input budget (-max) grows by 0.1 ns in one hand-off SDC
text=$(mktemp)
awk '/^set_input_delay / && / -max / && /get_ports \{(rd_req_valid|rd_req_tile\[[0-9]+\]|rd_data_ready)\}/ {
         $2 = sprintf("%.4f", $2 + 0.1) }
     { print }' "$views/erodium_bin_func_slow.sdc" >"$text"
run_fault sdc_read_budget erodium_bin_func_slow.sdc "$text" "$@"

# The slow func SDC stands as the fast one, header and all, so that only its
# reference registers are wrong
text=$(mktemp)
sed 's/corner slow (slow_1p08V_125C)/corner fast (fast_1p32V_m40C)/' "$views/erodium_bin_func_slow.sdc" >"$text"
run_fault sdc_slow_as_fast erodium_bin_func_fast.sdc "$text" "$@"

if [ $status -eq 0 ]; then
    echo "FAULTS PASS"
else
    echo "FAULTS FAIL"
fi
exit $status
