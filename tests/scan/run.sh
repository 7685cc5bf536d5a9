#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Gate-level scan shift simulation
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/scan"
build="${SCAN_BUILD:-$root/build/scan}"

mode=normal
if [ "${1:-}" = "--bad" ]; then
    mode=bad
    shift
fi
if [ $# -gt 1 ]; then
    echo "usage: $0 [--bad] [NETLIST]" >&2
    exit 2
fi
netlist=${1:-$root/build/flow/9_final.v}

# ============================================================================
# Tools and files
# ============================================================================
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
if [ -z "${PDK_ROOT:-}" ]; then
    echo "FAIL PDK_ROOT is not set"
    exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done
mkdir -p "$build"

# ============================================================================
# Chains
# ============================================================================
start=$(date +%s)
chains="$build/chains_$mode.txt"
simulated="$netlist"
if [ "$mode" = bad ]; then
    simulated="$build/broken.v"
    python3 "$here/chains.py" --break-into "$simulated" "$netlist" > "$chains"
else
    python3 "$here/chains.py" "$netlist" > "$chains"
fi
status=$?
cat "$chains"
if [ $status -ne 0 ]; then
    echo "FAIL chain tracing"
    exit 1
fi

plusargs=()
while read -r _ chain _ length _ _ _ _ _ inverted; do
    plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < <(grep '^chain ' "$chains")
if [ ${#plusargs[@]} -ne 16 ]; then
    echo "FAIL expected 8 chains in $chains"
    exit 1
fi

# ============================================================================
# Simulation
# ============================================================================
# Unit delay on the sequential cells only, so every clock edge reaches all
# flops of a tree in the same time step whatever the gates and buffers on
# the way, and shift is free of simulation races.
image="$build/scan_$mode.vvp"
log="$build/scan_$mode.log"
if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tpk_scan_tb -o "$image" \
        "$here/tpk_scan_tb.v" \
        "$here/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        "$here/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
        "$simulated" \
        "$cells/primitives.v" \
        "$cells/sky130_fd_sc_hd.v" > "$build/compile_$mode.log" 2>&1; then
    tail -n 20 "$build/compile_$mode.log"
    echo "FAIL compilation, see $build/compile_$mode.log"
    exit 1
fi
timeout 1800 vvp -n "$image" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^(chain|FAIL|PASS)' "$log"
echo "run time $(( $(date +%s) - start )) s"

# ============================================================================
# Verdict
# ============================================================================
if [ "$mode" = normal ]; then
    if [ $status -eq 0 ] && grep -qx PASS "$log"; then
        echo "PASS scan shift on every chain"
        exit 0
    fi
    echo "FAIL scan shift, see $log"
    exit 1
fi

# The broken copy must run to its summary and fail on the broken chain only
broken=$(sed -n 's/^broken chain \([0-9]*\) .*/\1/p' "$chains")
if [ $status -ne 0 ] || ! grep -qx FAIL "$log"; then
    echo "FAIL the broken link went undetected or the simulation did not finish, see $log"
    exit 1
fi
if ! grep -q "^chain $broken .* FAIL$" "$log" || [ "$(grep -c '^chain .* FAIL$' "$log")" -ne 1 ]; then
    echo "FAIL the failure is not confined to chain $broken, see $log"
    exit 1
fi
echo "PASS the broken link in chain $broken was detected"
