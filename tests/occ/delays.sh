#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# delays.sh    Controller pulse sweeps with SDF at ss and ff
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build="${OCC_BUILD:-build/checks/occ-delays}"
step="${OCC_STEP:-0.25}"
allowance="${OCC_ALLOWANCE:-1.0}"
parasitics=extract
fault=none
usage="usage: $0 [--estimate] [--bad[=select|delay]] NETLIST DATABASE"

while [ $# -gt 0 ]; do
    case "$1" in
        --estimate)   parasitics=estimate ;;
        --bad)        fault=select ;;
        --bad=select) fault=select ;;
        --bad=delay)  fault=delay ;;
        -*)           echo "$usage" >&2; exit 2 ;;
        *)            break ;;
    esac
    shift
done
if [ $# -ne 2 ]; then
    echo "$usage" >&2
    exit 2
fi
netlist=$1
database=$2

fail() {
    echo "FAIL controller delay simulation: $*"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================
for tool in openroad python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$netlist" "$database" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" constraints/tpk_func.sdc; do
    [ -f "$file" ] || fail "$file is missing"
done

# Functional periods from the func-mode SDC
period_of() {
    awk -v port="$1" '$1 == "create_clock" && $0 ~ "get_ports " port "\\]" {
        for (i = 1; i < NF; i++) if ($i == "-period") print $(i + 1) }' constraints/tpk_func.sdc
}
tdc_period=$(period_of tdc_clk)
core_period=$(period_of core_clk)
[[ "$tdc_period" =~ ^[0-9.]+$ && "$core_period" =~ ^[0-9.]+$ ]] ||
    fail "no tdc_clk or core_clk period in constraints/tpk_func.sdc"

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# ============================================================================
# SDF
# ============================================================================
echo "occ-delays: SDF from $database ($parasitics parasitics)"
if ! SDF_DB="$database" SDF_DIR="$build/sdf" SDF_PARASITICS="$parasitics" \
    timeout 3600 openroad -no_init -exit -threads 4 tests/occ/sdf.tcl >"$build/sdf.log" 2>&1; then
    tail -n 5 "$build/sdf.log"
    fail "SDF run failed or timed out, see $build/sdf.log"
fi
grep '^sdf:' "$build/sdf.log"

# ============================================================================
# Sweeps
# ============================================================================
# Icarus takes the max value of each SDF triple at ss and the min at ff.
if [ "$fault" = none ]; then
    runs="u_tdc_occ:$tdc_period u_core_occ:$core_period"
    corners="ss:max ff:min"
    scan_modes="1 0"
else
    runs="u_core_occ:$core_period"
    corners="ss:max"
    scan_modes="1"
fi

total=0
failed=0
for run in $runs; do
    controller=${run%%:*}
    period=${run##*:}
    base="$build/$controller"
    if ! timeout 600 python3 tests/occ/extract.py "$netlist" "$controller" "$base.v" \
        --sdf "$build/sdf/ss.sdf" "${base}_ss.sdf" --sdf "$build/sdf/ff.sdf" "${base}_ff.sdf" \
        --defines "$base.defines" --fault "$fault"; then
        fail "extraction of $controller failed"
    fi
    for corner in $corners; do
        name=${corner%%:*}
        pick=${corner##*:}
        if ! iverilog -g2012 -gspecify -ginterconnect -T "$pick" -s tpk_occ_delay_tb -c "$base.defines" \
            -o "${base}_$name.vvp" tests/occ/tpk_occ_delay_tb.v "$base.v" \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" >"${base}_$name.build.log" 2>&1; then
            grep -v 'Timing checks are not supported' "${base}_$name.build.log" | head -n 5
            fail "compile of $controller at $name failed"
        fi
        for running in $scan_modes; do
            log="${base}_${name}_scan$running.log"
            timeout 1800 vvp -n "${base}_$name.vvp" +sdf="${base}_$name.sdf" +func_period="$period" \
                +step="$step" +allowance="$allowance" +scan_running="$running" >"$log" 2>&1
            status=$?
            total=$((total + 1))
            # Icarus cannot apply timing checks and says so for each cell,
            # every other SDF message is a delay that was not applied
            if grep 'SDF' "$log" | grep -qv 'TIMINGCHECK not supported'; then
                grep 'SDF' "$log" | grep -v 'TIMINGCHECK not supported' | head -n 3
                echo "FAIL $controller $name: SDF annotation error"
                failed=$((failed + 1))
                continue
            fi
            grep '^MISS' "$log" | head -n 3
            summary=$(grep '^OCC' "$log")
            if [ "$status" -eq 0 ] && [ -n "$summary" ] && grep -qx PASS "$log"; then
                echo "PASS $controller $name: $summary"
            else
                echo "FAIL $controller $name: ${summary:-no summary (status $status), see $log}"
                failed=$((failed + 1))
            fi
        done
    done
done

# ============================================================================
# Result
# ============================================================================
elapsed=$(( $(date +%s) - start ))
if [ "$failed" -ne 0 ] || [ "$total" -eq 0 ]; then
    echo "FAIL controller delay simulation: $failed of $total runs failed, fault $fault, $parasitics parasitics, $elapsed s"
    exit 1
fi
echo "PASS controller delay simulation: $total runs, fault $fault, $parasitics parasitics, step $step ns, allowance $allowance ns, $elapsed s"
