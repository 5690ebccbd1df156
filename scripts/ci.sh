#!/usr/bin/env bash
# Continuous-integration steps

set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
LOGS=build/ci
PLACED_DEF=build/fru/place/fru.def

# Use the whole machine only in CI, where nothing else runs beside this script
if [ "${CI:-}" = true ]; then
    CORES=${CI_CORES:-12}
    RTL_CORES=${CI_CORES:-6}
    MAKE_JOBS=${CI_MAKE_JOBS:-4}
else
    CORES=${CI_CORES:-4}
    RTL_CORES=${CI_CORES:-4}
    MAKE_JOBS=1
fi
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.rc "$LOGS"/summary

passed=0
failed=0

# Run one step with a time limit, its output in a log
run_step() {
    local name=$1 minutes=$2
    shift 2
    local start=$SECONDS
    echo "ci: start $name: $*"
    timeout --kill-after=60 "${minutes}m" "$@" >"$LOGS/$name.log" 2>&1
    echo $? >"$LOGS/$name.rc"
    echo "ci: end $name after $((SECONDS - start)) s"
}

# Judge one finished step from its exit code
judge() {
    local name=$1 rc
    rc=$(cat "$LOGS/$name.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        tail -n 3 "$LOGS/$name.log" | sed "s/^/    /"
        echo "PASS $name"
    else
        failed=$((failed + 1))
        tail -n 40 "$LOGS/$name.log" 2>/dev/null | sed "s/^/    /"
        case $rc in
            124|137) echo "FAIL $name (time limit; log $LOGS/$name.log)" ;;
            *) echo "FAIL $name (exit $rc; log $LOGS/$name.log)" ;;
        esac
    fi
}

# Start the RTL sign-off beside the flow, since neither reads the other's files
run_step signoff_rtl 40 signoff run signoff/fru.toml --only lock,design,bench,coverage,mutants -j "$RTL_CORES" --out build/signoff/ci-rtl &
rtl_job=$!

# Model tests
run_step model 10 python3 -m pytest -q -p no:cacheprovider tests
judge model

# Second bench: core reset in the middle of a drain
run_step drain_reset 10 bash tests/run_bench.sh --extra
judge drain_reset

# Flow through global placement, with placed timing and the floorplan and scan targets
run_step flow 45 make -j "$MAKE_JOBS" ci-flow
judge flow

# Equivalence of the placed netlist with the RTL
run_step equivalence 20 make equiv
judge equivalence

# Constraints and taps on the placed design
run_step signoff_early 60 signoff run signoff/fru.toml --early "$PLACED_DEF" -j "$CORES" --out build/signoff/ci-early
judge signoff_early

# Threshold flavours
run_step slvt 5 python3 scripts/slvt_share.py "$PLACED_DEF"
judge slvt

# Sign-off configurations of both releases readable
run_step configs 5 signoff validate signoff/fru.toml
judge configs

wait "$rtl_job"
judge signoff_rtl

echo "$passed passed, $failed failed" | tee "$LOGS/summary"
[ "$failed" = 0 ]
