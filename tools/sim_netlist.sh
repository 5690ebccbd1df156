#!/usr/bin/env bash
# Netlist simulations in Poppy
set -u

usage() {
  cat <<'EOF'
usage: tools/sim_netlist.sh TEST [options] [+plusarg ...]
  TEST                  scan_shift, bist_tap, reset_x, or all for the three in turn; with --benches,
                        any TEST whose TEST_tb.sv stands in that folder
  --netlist FILE        netlist (build/fru/final/fru.v)
  --benches DIR         folder of the testbench, searched for includes before tests/netlist
                        (tests/netlist)
  --chains FILE         scan chain list for scan_shift (chains.tsv beside the netlist, else the one
                        written at stitching)
  --chain-fault F:N     scan_shift on a corrupted copy of the chain list: F is short (chain N loses its
                        last flop) or swap (two neighbouring flops of chain N trade places)
  --hold-register NAME  reset_x on a copy of the netlist in which register NAME keeps its own state,
                        as if it had no reset
  +read_stuck_bit=B     bist_tap with read bit B of every bank SRAM stuck at 1
  +stage_read_zero      bist_tap with the read data of both staging SRAMs held at 0
  +x_input=NAME         reset_x with input NAME held at X after the resets
EOF
}

fail() {
  echo "$test FAIL ($1)"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${NETSIM_THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
export TMPDIR=/tmp

# Options
if [ $# -lt 1 ] || [ "$1" = -h ] || [ "$1" = --help ]; then
  usage
  exit 2
fi
test=$1
shift

# Run the three tests in turn
if [ "$test" = all ]; then
  failed=0
  for name in scan_shift bist_tap reset_x; do
    "$0" "$name" "$@" || failed=$((failed + 1))
  done
  echo "$((3 - failed)) passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

netlist=$root/build/fru/final/fru.v
chains=""
benches=tests/netlist
chain_fault=""
hold_register=""
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --chains) chains=$(realpath -m "$2"); shift 2 ;;
    --benches) benches=$(realpath -ms --relative-to="$root" "$2"); shift 2 ;;
    --chain-fault) chain_fault=$2; shift 2 ;;
    --hold-register) hold_register=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) usage; exit 2 ;;
  esac
done
[ -f "$root/$benches/${test}_tb.sv" ] || { echo "no test named $test in $benches"; usage; exit 2; }

# The layout writes the chain list at stitching, and later stages keep the chains
if [ -z "$chains" ]; then
  chains=$(dirname "$netlist")/chains.tsv
  [ -f "$chains" ] || chains=$root/build/fru/stitch/chains.tsv
fi

# Own folder for each run, apart for runs with a fault
run=$test
[ "$benches" = tests/netlist ] || run=$(basename "$benches")_$test
if [ -n "$chain_fault$hold_register" ] || [ ${#plusargs[@]} -gt 0 ]; then
  run=${run}_fault
fi
build=$root/build/netsim/$run
rm -rf "$build"
mkdir -p "$build"
cd "$root"
log=$build/sim.log
echo "test $test, netlist $netlist"

# Inputs present
for file in "$netlist" "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v; do
  [ -f "$file" ] || fail "missing $file"
done

# Corrupt the netlist on request
if [ -n "$hold_register" ]; then
  if [ "$test" != reset_x ]; then
    echo "--hold-register belongs to reset_x"
    exit 2
  fi
  python3 scripts/netlist_fault.py "$netlist" --hold "$hold_register" --out "$build/fru.v" || fail "no faulty netlist"
  netlist=$build/fru.v
fi

# Cell models, with LVT and SLVT cells mapped to their RVT twins
own=(tests/models/fru_sram_probe_pkg.sv)
for file in tests/models/*.sv; do
  [ "$file" = tests/models/fru_sram_probe_pkg.sv ] || own+=("$file")
done
python3 scripts/netlist_cells.py "$netlist" --own "${own[@]}" --kit "$kit"/asap7sc7p5t_*.v "$kit"/empty.v \
  --out "$build/twins.v" || fail "cell models incomplete"

# Chain list as testbench tables
if [ "$test" = scan_shift ] || [ "$test" = mode_change ]; then
  echo "chains $chains"
  fault=()
  [ -n "$chain_fault" ] && fault=(--fault "$chain_fault")
  python3 scripts/scan_chains.py "$chains" --netlist "$netlist" "${fault[@]}" --out "$build/chains.svh" \
    || fail "chain list unusable"
elif [ -n "$chain_fault" ]; then
  echo "--chain-fault belongs to scan_shift"
  exit 2
fi

# Sources; the kit's files are libraries, so that the project's own models win over theirs
{
  echo "$benches/${test}_tb.sv"
  printf '%s\n' "${own[@]}"
  echo "$build/twins.v"
  echo "$netlist"
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    echo "-v $file"
  done
} > "$build/files.f"

# Compile and run in four states without timing
start=$(date +%s.%N)
timeout 900 poppy sim -f "$build/files.f" --top "${test}_tb" --threads "$threads" -nospecify \
  -I "$benches" -I tests/netlist -I "$build" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# Verdict from the exit status and the closing line together
last=$(grep -v '^\s*$' "$log" | grep -v -E '^\S+:[0-9]+: warning' | tail -1)
if [ "$status" -eq 0 ] && [ "$last" = PASS ] && ! grep -q -E '^ERROR|^FATAL|: error' "$log"; then
  printf '%s PASS in %.1f s\n' "$test" "$seconds"
  exit 0
fi
printf '%s FAIL in %.1f s (exit status %s)\n' "$test" "$seconds" "$status"
exit 1
