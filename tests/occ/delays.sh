#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# delays.sh    Controller pulse sweeps with SDF at ss and ff
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build="${OCC_BUILD:-build/checks/occ-delays}"
step="${OCC_STEP:-0.25}"
parasitics=extract
fault=none
usage="usage: $0 [--estimate] [--bad[=bypass|delay|budget]] NETLIST DATABASE"

while [ $# -gt 0 ]; do
    case "$1" in
        --estimate)   parasitics=estimate ;;
        --bad)        fault=bypass ;;
        --bad=bypass) fault=bypass ;;
        --bad=delay)  fault=delay ;;
        --bad=budget) fault=budget ;;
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
# Leaves
# ============================================================================
# Earliest and latest register clock pin of each tree at each corner, from
# the same parasitics as the SDF
for corner in ss ff; do
    spef=""
    [ "$parasitics" = extract ] && spef="$build/sdf/$corner.spef"
    if ! LEAVES_DB="$database" LEAVES_SPEF="$spef" LEAVES_CORNER=$corner LEAVES_OUT="$build/leaves_$corner.txt" \
        timeout 1800 openroad -no_init -exit -threads 2 tests/occ/leaves.tcl >"$build/leaves_$corner.log" 2>&1 &&
        grep -q '^PASS leaves' "$build/leaves_$corner.log"; then
        grep '^FAIL' "$build/leaves_$corner.log" | head -n 3
        fail "leaf search at $corner failed, see $build/leaves_$corner.log"
    fi
done
cat "$build/leaves_ss.txt" "$build/leaves_ff.txt"

leaves_of() {
    awk -v clock="$1" '$1 == clock { print $4 }' "$build/leaves_ss.txt" "$build/leaves_ff.txt" | awk '!seen[$0]++'
}

# ============================================================================
# Sweeps
# ============================================================================
# Icarus takes the max value of each SDF triple at ss and the min at ff. A
# run is scan_clk running or quiet during the capture, and the crossing runs
# raise scan_en 1 to 3 scan periods after its fall, with scan_clk quiet.
if [ "$fault" = none ]; then
    runs="u_tdc_occ:tdc_clk:$tdc_period u_core_occ:core_clk:$core_period"
    corners="ss:max ff:min"
    modes="1:0 0:0 0:1"
else
    runs="u_core_occ:core_clk:$core_period"
    corners="ss:max"
    modes="1:0"
fi
# The budget fault moves scan_en edges up to 30 ns after the scan_clk edge
# in 0.05 ns steps, fine enough to land inside a 0.1 ns latch window
extract_fault=$fault
sweep="+step=$step +budget=16.0"
if [ "$fault" = budget ]; then
    extract_fault=none
    sweep="+step=2.5 +offset_step=0.05 +budget=30.0"
fi

total=0
failed=0
for run in $runs; do
    IFS=: read -r controller clock period <<< "$run"
    base="$build/$controller"
    leaf_args=()
    while read -r leaf; do
        leaf_args+=(--leaf "$leaf")
    done < <(leaves_of "$clock")
    [ ${#leaf_args[@]} -gt 0 ] || fail "no leaf of $clock"
    if ! timeout 600 python3 tests/occ/extract.py "$netlist" "$controller" "$base.v" "${leaf_args[@]}" \
        --sdf "$build/sdf/ss.sdf" "${base}_ss.sdf" --sdf "$build/sdf/ff.sdf" "${base}_ff.sdf" \
        --defines "$base.defines" --fault "$extract_fault"; then
        fail "extraction of $controller failed"
    fi
    for corner in $corners; do
        name=${corner%%:*}
        pick=${corner##*:}
        if ! iverilog -g2012 -gspecify -ginterconnect -T "$pick" -s tpk_occ_delay_tb -s tpk_occ_timing \
            -c "$base.defines" -o "${base}_$name.vvp" tests/occ/tpk_occ_delay_tb.v "${base}_${name}_checks.v" \
            "$base.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" >"${base}_$name.build.log" 2>&1; then
            grep -v 'Timing checks are not supported' "${base}_$name.build.log" | head -n 5
            fail "compile of $controller at $name failed"
        fi
        for mode in $modes; do
            running=${mode%%:*}
            crossing=${mode##*:}
            log="${base}_${name}_scan${running}_crossing$crossing.log"
            timeout 1800 vvp -n "${base}_$name.vvp" +sdf="${base}_$name.sdf" +func_period="$period" \
                $sweep +scan_running="$running" +crossing="$crossing" >"$log" 2>&1
            status=$?
            total=$((total + 1))

            # The timing checks left the SDF for the bench, so any SDF
            # message is a delay that was not applied
            if grep -q 'SDF' "$log"; then
                grep 'SDF' "$log" | head -n 3
                echo "FAIL $controller $name: SDF annotation error"
                failed=$((failed + 1))
                continue
            fi
            echo "---- $controller $name, scan_clk $([ "$running" = 1 ] && echo running || echo quiet)$([ "$crossing" = 1 ] && echo ", crossing")"
            grep -E '^(MISS|VIOLATION)' "$log" | head -n 3
            sed -n '/^observer/,/^setup, hold or width/p' "$log"
            grep -E '^(functional pulses at|CHECK )' "$log"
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
# A fault counts as caught only by a failure kind that the good netlist
# does not show in the same run
elapsed=$(( $(date +%s) - start ))
if [ "$fault" != none ]; then
    case $fault in
        bypass) kind="functional pulse count" ;;
        delay)  kind="high phase too short" ;;
        budget) kind="setup, hold or width" ;;
    esac
    caught=$(awk -v kind="$kind" 'index($0, kind) == 1 { print $(NF - 1) }' "$log")
    if [[ "$caught" =~ ^[0-9]+$ ]] && [ "$caught" -gt 0 ] && [ "$failed" -ne 0 ]; then
        echo "FAIL controller delay simulation: $failed of $total runs failed, fault $fault, $caught requests with $kind, $elapsed s"
    else
        echo "FAIL controller delay simulation: fault $fault was not caught as $kind (${caught:-no count}), $elapsed s"
    fi
    exit 1
fi
if [ "$failed" -ne 0 ] || [ "$total" -eq 0 ]; then
    echo "FAIL controller delay simulation: $failed of $total runs failed, $parasitics parasitics, $elapsed s"
    exit 1
fi
echo "PASS controller delay simulation: $total runs, $parasitics parasitics, step $step ns, $elapsed s"
