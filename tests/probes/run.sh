#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    White-box probe runs of the tpk testbench
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build="${PROBES_BUILD:-build/probes}"

usage() {
    echo "usage: $0 [--bad[=bound|figure|fifo|link]] [--rtl DIR] [--tests \"NAME ...\"] [--seed N]" >&2
    exit 2
}

mode=normal
rtl_dir=""
tests="saturation workload reset_tdc reset_phases"
# A fixed seed keeps runs repeatable; --seed N draws other reset phases
seed=7
while [ $# -gt 0 ]; do
    case "$1" in
        --bad|--bad=bound) mode=bound ;;
        --bad=figure)      mode=figure ;;
        --bad=fifo)        mode=fifo ;;
        --bad=link)        mode=link ;;
        --rtl)             [ $# -ge 2 ] || usage; rtl_dir=$2; shift ;;
        --tests)           [ $# -ge 2 ] || usage; tests=$2; shift ;;
        --seed)            [ $# -ge 2 ] || usage; seed=$2; shift ;;
        *)                 usage ;;
    esac
    shift
done

fail() {
    echo "FAIL probe runs: $*"
    exit 1
}

# ============================================================================
# Sources
# ============================================================================
for tool in python3 verilator make timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

start=$(date +%s)
mkdir -p "$build"
python3 tests/reset/sram_models.py "$build/models" >/dev/null || fail "no SRAM models"

read_design() {
    python3 -c 'import json, sys; design = json.load(open("design.json"))
for key in sys.argv[1:]:
    design = design[key]
print("\n".join(design) if isinstance(design, list) else design)' "$@"
}
files=$(read_design files) || fail "design.json is unreadable"
bench_files=$(read_design bench files) || fail "design.json has no bench files"
bench_top=$(read_design bench top) || fail "design.json has no bench top"
bench_inc=$(read_design bench inc) || fail "design.json has no bench include path"
timescale=$(read_design bench timescale) || fail "design.json has no bench timescale"
[ -n "$files" ] || fail "design.json lists no files"

# The fifo mode puts back the core-domain reset on both count synchronizers
# of the tag FIFO, which the TDC reset capture check must then report. Their
# clear is read_link_rst_n before the clear handshake and count_rst_n after.
variant=rtl
if [ "$mode" = fifo ]; then
    variant=fifo
    rtl_dir="$build/fifo/rtl"
    mkdir -p "$rtl_dir"
    awk '/u_(reject|overflow)_sync \(/ { inside = 1 }
         inside && /\.rst_n +\((read_link_rst_n|count_rst_n)\)/ { sub(/\((read_link_rst_n|count_rst_n)\)/, "(read_rst_n)"); inside = 0 }
         { print }' rtl/tpk_tag_fifo.v >"$rtl_dir/tpk_tag_fifo.v"
    [ "$(diff rtl/tpk_tag_fifo.v "$rtl_dir/tpk_tag_fifo.v" | grep -c '^<')" -eq 2 ] ||
        fail "the two count synchronizer resets were not found for the mutation"
elif [ "$mode" = link ]; then
    # The link mode lets the hclk domain's reset reach the registers' link
    # reset unsynchronized, which the reset phase run must then report. A
    # folder given with --rtl is mutated in place of the design files.
    variant=link
    source_dir=$rtl_dir
    rtl_dir="$build/link/rtl"
    mkdir -p "$rtl_dir"
    rm -f "$rtl_dir"/*.v
    top=rtl/tpk.v
    if [ -n "$source_dir" ]; then
        cp "$source_dir"/*.v "$rtl_dir"/ || fail "$source_dir holds no .v file"
        [ -f "$source_dir/tpk.v" ] && top="$source_dir/tpk.v"
    fi
    grep -q 'hclk_sync_rst_n' "$top" || fail "no hclk_sync_rst_n in $top for the mutation"
    awk '/^endmodule/ {
             print "    wire bridge_core_link_rst_n;"
             print "    assign core_link_rst_n = bridge_core_link_rst_n & hclk_sync_rst_n;"
         }
         /\.core_link_rst_n +\(core_link_rst_n\)/ { sub(/\(core_link_rst_n\)/, "(bridge_core_link_rst_n)") }
         { print }' "$top" >"$rtl_dir/tpk.v"
    [ "$(diff "$top" "$rtl_dir/tpk.v" | grep -c '^<')" -eq 1 ] ||
        fail "the bridge's core_link_rst_n connection was not found for the mutation"
elif [ -n "$rtl_dir" ]; then
    variant=$(basename "$rtl_dir")
fi

# Files in the replacement folder stand in for the design files of the same name
if [ -n "$rtl_dir" ]; then
    [ -d "$rtl_dir" ] || fail "$rtl_dir is not a folder"
    for replacement in "$rtl_dir"/*.v; do
        [ -f "$replacement" ] || fail "$rtl_dir holds no .v file"
        name=$(basename "$replacement")
        printf '%s\n' "$files" | grep -qx "rtl/$name" || fail "$name is not a design file"
        files=$(printf '%s\n' "$files" | sed "s|^rtl/$name$|$replacement|")
    done
fi
for file in $files $bench_files; do
    [ -f "$file" ] || fail "$file is missing"
done

# ============================================================================
# Build
# ============================================================================
work="$build/$variant"
mkdir -p "$work"
work=$(cd "$work" && pwd)
includes=""
for folder in $bench_inc; do
    includes="$includes -I$folder"
done

# shellcheck disable=SC2086
if ! timeout 600 verilator --cc --exe --main --build -j 4 --timing --assert \
    --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -DTPK_PROBES \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "$bench_top" --Mdir "$work/obj" -o bench $includes \
    "$build"/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    $files $bench_files >"$work/build.log" 2>&1; then
    grep -m 10 '%Error' "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# ============================================================================
# Runs
# ============================================================================
# The bound mode lowers the bench's own limit to 8 cycles, the figure mode
# only the limit that this script applies to the reported figure.
bound=9
plusargs=""
case "$mode" in
    bound)  bound=8; plusargs="+corrector_bound=$bound" ;;
    figure) bound=8 ;;
esac
[ "$mode" = fifo ] && tests=reset_tdc
[ "$mode" = link ] && tests=reset_phases
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed $seed is not a number"
echo "probe seed $seed"

# The reset phase run drives its own tags and expects no record, so it reads
# an empty case (NTAG and NREC both 0) from a folder of its own.
phases="$work/phases"
mkdir -p "$phases/tests/cases"
printf '%s\n' 4E5441470000000000000000 4E5245430000000000000000 \
    >"$phases/tests/cases/reset_phases_values.hex"
for kind in tags records blocks; do
    echo 0 >"$phases/tests/cases/reset_phases_$kind.hex"
done

for test in $tests; do
    log="$work/${mode}_$test.log"
    rm -f "$log" "$log.status"
    folder=$root
    extra=""
    if [ "$test" = reset_phases ]; then
        folder=$phases
        extra="+seed=$seed"
    fi
    # shellcheck disable=SC2086
    ( cd "$folder" && timeout 300 "$work/obj/bench" +test="$test" $plusargs $extra >"$log" 2>&1
      echo $? >"$log.status" ) &
done
wait

# A run passes on its own pass line, a zero status and the corrector figure
failed=0
worst=0
for test in $tests; do
    log="$work/${mode}_$test.log"
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    reason=""
    latency=$(sed -n 's/^FIGURE corrector_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
    if [ "$status" != 0 ]; then
        reason=$(grep -m 1 'BENCH FAIL' "$log" || true)
        reason="status $status${reason:+, $reason}"
    elif ! grep -qx 'BENCH PASS' "$log"; then
        reason="no BENCH PASS line"
    elif [ -z "$latency" ]; then
        reason="no corrector latency figure"
    elif [ "$latency" -gt "$bound" ]; then
        reason="corrector latency $latency cycles, limit $bound"
    fi

    # The reset_tdc run must take count reads in the stale window of the fall
    detail="corrector $latency cycles"
    if [ -z "$reason" ] && [ "$test" = reset_tdc ]; then
        reads=$(sed -n 's/^tdc reset: \([0-9]*\) count reads.*, \([0-9]*\) of them.*/\1 \2/p' "$log")
        read -r taken early <<<"$reads"
        if [ -z "${early:-}" ]; then
            reason="no TDC reset capture summary"
        elif [ "$early" -eq 0 ]; then
            reason="no count read taken at the first or second core edge after a fall"
        else
            detail="$detail, $taken count reads after the fall, $early early"
        fi
    fi

    # The reset phase run must have reached its summary
    if [ -z "$reason" ] && [ "$test" = reset_phases ]; then
        summary=$(sed -n 's/^reset phases: \([0-9]*\) resets in mid-traffic, \([0-9]*\) with a host.*/\1 \2/p' "$log")
        read -r resets waiting <<<"$summary"
        if [ -z "${waiting:-}" ]; then
            reason="no reset phase summary"
        else
            detail="$detail, $resets resets at random phases (seed $seed), $waiting with a transfer waiting"
        fi
    fi

    if [ -n "$reason" ]; then
        echo "FAIL $test: $reason, see $log"
        failed=$((failed + 1))
    else
        echo "PASS $test: $detail"
        [ "$latency" -gt "$worst" ] && worst=$latency
    fi
done

count=$(echo $tests | wc -w)
elapsed=$(( $(date +%s) - start ))
if [ "$failed" -ne 0 ]; then
    echo "FAIL probe runs: mode $mode, $failed of $count runs failed, $elapsed s"
    exit 1
fi
echo "PASS probe runs: $count runs, corrector latency at most $worst of $bound cycles, $elapsed s"
