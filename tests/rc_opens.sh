#!/usr/bin/env bash
# ============================================================================
# rc_opens.sh : the RC open check of the post-route repair on two small cases
# ============================================================================
# tests/cases/rc_opens_good.spef joins a tie cell and two loads through its
# resistors; rc_opens_open.spef is the same net with the load side on nodes
# of its own, as the extraction gave spare_g046_lo2 in a Rev B build. The
# check must find no open in the first, the net in the second, and fail on a
# file it cannot read.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci/rc_opens
mkdir -p "$out"
status=0

python3 flow/rc_opens.py tests/cases/rc_opens_good.spef "$out/good.txt" >"$out/good.log" 2>&1
if [ "$(tail -n 1 "$out/good.log")" = "RC OPENS 0" ] && [ ! -s "$out/good.txt" ]; then
    echo "good case: no open, as expected"
else
    echo "good case: FAIL"; cat "$out/good.log"; status=1
fi

python3 flow/rc_opens.py tests/cases/rc_opens_open.spef "$out/open.txt" >"$out/open.log" 2>&1
if [ "$(tail -n 1 "$out/open.log")" = "RC OPENS 1" ] && [ "$(cat "$out/open.txt")" = "tie_net" ]; then
    echo "open case: tie_net found, as expected"
else
    echo "open case: FAIL"; cat "$out/open.log"; status=1
fi

if python3 flow/rc_opens.py "$out/no_such.spef" "$out/none.txt" >"$out/missing.log" 2>&1; then
    echo "missing file: FAIL, the script passed"; status=1
else
    echo "missing file: fails, as expected"
fi

[ "$status" -eq 0 ] && echo "RC OPENS TEST PASS" || echo "RC OPENS TEST FAIL"
exit "$status"
