#!/usr/bin/env bash
# Testbench runs in Poppy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

# --extra runs the second bench (tests/drain_reset) instead of tb/fru_tb.sv
list_args=()
bench_file=tb/fru_tb.sv
top=fru_tb
build=${BENCH_BUILD:-$root/build/bench/poppy}
if [ "${1:-}" = "--extra" ]; then
  shift
  list_args=(--extra)
  bench_file=tests/drain_reset/fru_drain_reset_tb.sv
  top=fru_drain_reset_tb
  build=${BENCH_BUILD:-$root/build/bench/poppy_drain_reset}
fi
period_ns=${PERIOD_NS:-1.111}
threads=${BENCH_JOBS:-4}
export TMPDIR=${TMPDIR:-/tmp}

# Take the run list from the Verilator script, so that both simulators run the same entries
mapfile -t runs < <("$root/tests/run_bench.sh" "${list_args[@]}" --list)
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
    if [ $found -eq 0 ]; then
      echo "no run named $name"
      exit 1
    fi
  done
  runs=("${selected[@]}")
fi

# Collect the sources, each package ahead of its users
cd "$root"
mkdir -p "$build"
{
  echo rtl/fru_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/fru_pkg.sv ] || echo "$file"
  done
  echo tests/models/fru_sram_probe_pkg.sv
  for file in tests/models/*.sv; do
    [ "$file" = tests/models/fru_sram_probe_pkg.sv ] || echo "$file"
  done
  echo "$bench_file"
} > "$build/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done < "$build/files.f"

# Compile and run each entry from the repository root; the cache keeps the compiled design between runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$build/files.f" --top "$top" --threads "$threads" --cache "$build/cache" \
    $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -E '^\S+:[0-9]+: warning' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -E 'ERROR|BENCH FAIL|error' "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
