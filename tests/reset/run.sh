#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build="${RESET_BUILD:-build/checks/reset}"

mode=normal
case "${1:-}" in
    "")             ;;
    --bad)          mode=reset ;;
    --bad=reset)    mode=reset ;;
    --bad=register) mode=register ;;
    *)              echo "usage: $0 [--bad[=reset|register]]" >&2; exit 2 ;;
esac

fail() {
    echo "FAIL reset simulation: $*"
    exit 1
}

# ============================================================================
# Sources
# ============================================================================
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

rm -rf "$build"
mkdir -p "$build"
python3 tests/reset/sram_models.py "$build/models" >/dev/null || fail "no SRAM models"

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json is unreadable"
[ -n "$files" ] || fail "design.json lists no files"

# The register mode drops the reset value of rec_valid in a copy of the
# output FIFO, which the check must then report.
if [ "$mode" = register ]; then
    mutated="$build/tpk_output_fifo.v"
    awk '/rec_valid +<= 1.b0;/ && !done { done = 1; next } { print }' rtl/tpk_output_fifo.v >"$mutated"
    [ "$(diff rtl/tpk_output_fifo.v "$mutated" | grep -c '^<')" -eq 1 ] ||
        fail "the rec_valid reset line was not found for the mutation"
    files=$(printf '%s\n' "$files" | sed "s|^rtl/tpk_output_fifo.v$|$mutated|")
fi
for file in $files; do
    [ -f "$file" ] || fail "$file is missing"
done

# ============================================================================
# Simulation
# ============================================================================
skip=none
[ "$mode" = reset ] && skip=core
start=$(date +%s)
# shellcheck disable=SC2086
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tpk_reset_tb -o "$build/reset.vvp" \
    tests/reset/tpk_reset_tb.v $files "$build"/models/*.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" >"$build/build.log" 2>&1; then
    head -n 10 "$build/build.log"
    fail "compile failed, see $build/build.log"
fi
timeout 900 vvp -n "$build/reset.vvp" +skip_reset="$skip" >"$build/reset.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

grep '^MISS' "$build/reset.log" | head -n 5
summary=$(grep '^RESET' "$build/reset.log")
[ -n "$summary" ] || fail "no summary (status $status), see $build/reset.log"

# The SRAM wrappers' same-word assertions report through the simulator
assertions=$(grep -c '^ERROR' "$build/reset.log")
[ "$assertions" -eq 0 ] || grep -m 3 -A1 '^ERROR' "$build/reset.log"
summary="$summary, $assertions assertion failures"
if [ "$status" -ne 0 ] || [ "$assertions" -ne 0 ] || ! grep -qx PASS "$build/reset.log"; then
    echo "FAIL reset simulation: mode $mode, $summary, $elapsed s"
    exit 1
fi
echo "PASS reset simulation: $summary, $elapsed s"
