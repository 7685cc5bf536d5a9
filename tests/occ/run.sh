#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Clock controller capture pulse simulation
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${OCC_BUILD:-$root/build/occ}"
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

mode=normal
if [ "${1:-}" = "--bad" ]; then
    mode=bad
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--bad]" >&2
    exit 2
fi

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool not found" >&2; exit 1; }
done

# Build
mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tpk_occ_tb -o "$build/occ.vvp" \
    "$root/tests/occ/tpk_occ_tb.v" \
    "$root/rtl/tpk_occ.v" \
    "$cells/primitives.v" \
    "$cells/sky130_fd_sc_hd.v"

# One run: functional period, scan clock running (1) or quiet (0), fault,
# scan_en low one to three periods (1) or four (0)
simulate() {
    local log="$build/occ_$1_$2_$3_$4.log"
    vvp -n "$build/occ.vvp" +func_period="$1" +scan_running="$2" +fault="$3" +crossing="$4" >"$log" 2>&1 || true
    grep '^MISS' "$log" | head -n 3 || true
    grep '^OCC' "$log" || echo "FAIL no summary in $log"
    grep -qx PASS "$log"
}

# Capture sweeps
if [ "$mode" = normal ]; then
    failed=0
    for period in 10 12.5; do
        for running in 1 0; do
            for crossing in 0 1; do
                simulate "$period" "$running" none "$crossing" || failed=1
            done
        done
    done
    if [ "$failed" -ne 0 ]; then
        echo "FAIL clock controller simulation"
        exit 1
    fi
    echo "PASS clock controller simulation"
    exit 0
fi

# Injected faults must be caught
missed=0
for run in mux:1:0 window3:1:0 cut:0:1; do
    IFS=: read -r fault running crossing <<< "$run"
    if simulate 12.5 "$running" "$fault" "$crossing"; then
        echo "FAIL fault $fault was not detected"
        missed=1
    else
        echo "fault $fault detected"
    fi
done
if [ "$missed" -ne 0 ]; then
    exit 1
fi
echo "PASS every injected fault was detected"
