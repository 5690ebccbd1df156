#!/usr/bin/env bash
# Testbench runs in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=${PERIOD_NS:-1.111}
jobs=${BENCH_JOBS:-4}
export TMPDIR=${TMPDIR:-/tmp}

# The second bench of the same top: core reset in the middle of a drain
extra_runs=(
  "+test=drain_reset"
)

# --extra runs the second bench instead of tb/fru_tb.sv
if [ "${1:-}" = "--extra" ]; then
  shift
  bench_file=tests/drain_reset/fru_drain_reset_tb.sv
  top=fru_drain_reset_tb
  build=${BENCH_BUILD:-$root/build/bench/drain_reset}
else
  bench_file=tb/fru_tb.sv
  top=fru_tb
  build=${BENCH_BUILD:-$root/build/bench/verilator}
fi

runs=(
  "+test=workload"
  "+test=latency"
  "+test=bist"
  "+test=resets"
  "+test=intest"
  "+test=hazards"
  "+test=overflow"
  "+test=saturation"
  "+test=packing_credits"
  "+test=axi"
  "+test=random +seed=1"
  "+test=workload_dilute"
)

if [ "$top" != fru_tb ]; then
  runs=("${extra_runs[@]}")
fi

# List the runs, one plusargs entry a line
if [ "${1:-}" = "--list" ]; then
  printf '%s\n' "${runs[@]}"
  exit 0
fi

# Select runs by name when arguments are given
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "+test=$name" ] || [ "$run" = "$name" ]; then
        selected+=("$run")
        found=1
      fi
    done
    # Take a plusargs entry as it stands, so a single test can run alone
    if [ $found -eq 0 ] && [ "${name#+}" != "$name" ]; then
      selected+=("$name")
      found=1
    fi
    if [ $found -eq 0 ]; then
      echo "no run named $name"
      exit 1
    fi
  done
  runs=("${selected[@]}")
fi

# Collect the sources, each package ahead of its users
cd "$root"
files=(rtl/fru_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/fru_pkg.sv ] || files+=("$file")
done
files+=(tests/models/fru_sram_probe_pkg.sv)
for file in tests/models/*.sv; do
  [ "$file" = tests/models/fru_sram_probe_pkg.sv ] || files+=("$file")
done
files+=("$bench_file")
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

# Build once
mkdir -p "$build"
echo "building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal --top-module "$top" -Mdir "$build/obj" -j "$jobs" \
     "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry from the repository root, as sign-off does
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/V$top" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -E 'ERROR|%Error' "$log" | head -5 | sed 's/^/    /'
    # The bench's own verdict, or the lack of one
    grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | sed 's/^/    /'
    grep -q -E '^BENCH (PASS|FAIL)' "$log" || echo "    no BENCH verdict (exit $status)"
  fi
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
