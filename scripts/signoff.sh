#!/usr/bin/env bash
# Full sign-off run on the final layout
set -u

cd "$(dirname "$0")/.."
BUILD=${BUILD_DIR:-build/fru}
CONFIG=${SIGNOFF_CONFIG:-signoff/fru.toml}
OUT=${SIGNOFF_OUT:-build/signoff/full}
JOBS=${SIGNOFF_JOBS:-4}
# Extra options for the sign-off command, such as --record after a change that moves its figures
read -r -a EXTRA <<< "${SIGNOFF_ARGS:-}"
LOGS=build/signoff/own
mkdir -p "$LOGS"
passed=0
failed=0
results=()

# Run one step, keep its log and note its verdict
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    "$@" > "$LOGS/$name.log" 2>&1
    local rc=$?
    local verdict=PASS
    if [ $rc -ne 0 ]; then
        verdict=FAIL
        failed=$((failed + 1))
        tail -n 20 "$LOGS/$name.log" | sed 's/^/    /'
    else
        passed=$((passed + 1))
    fi
    results+=("$(printf '%-16s %s  %5d s  (exit %d)' "$name" "$verdict" $((SECONDS - start)) $rc)")
    echo "$verdict $name"
}

# The command's own checks, every mode and corner
echo "$CONFIG on $BUILD/final"
run_step signoff signoff run "$CONFIG" -j "$JOBS" --out "$OUT" "${EXTRA[@]}"
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$LOGS/signoff.log" | sed 's/^/    /'

# The project's own checks on the final netlist and layout
run_step scan_shift make --no-print-directory sim-scan
run_step bist_tap make --no-print-directory sim-bist
run_step reset_x make --no-print-directory sim-reset
run_step slvt_share python3 scripts/slvt_share.py "$BUILD/final/fru.def"
run_step outline make --no-print-directory outline-check
run_step clocks make --no-print-directory clock-check
run_step handoff make --no-print-directory handoff
run_step reset_scan_out make --no-print-directory sim-reset-scan-out
run_step mode_change make --no-print-directory sim-mode-change

printf '%s\n' "${results[@]}"
# Open items: the rows of tb/pending, the one list the sign-off command reads
echo "Open items in tb/pending:"
rows=$(grep -Ev '^[[:space:]]*(#|$)' tb/pending)
if [ -n "$rows" ]; then
    printf '%s\n' "$rows" | sed 's/^/    /'
else
    echo "    none"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
