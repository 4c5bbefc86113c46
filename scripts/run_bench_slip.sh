#!/usr/bin/env bash
# ============================================================================
# run_bench_slip.sh : testbench with synchronizer slips, deskew range runs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

PERIOD_NS=0.888889
BUILD=${BENCH_SLIP_BUILD:-build/bench_slip}
JOBS=${BENCH_SLIP_JOBS:-2}
LOGS=$BUILD/logs
SWEEP_PS=9000

# ============================================================================
# Runs
# ============================================================================
# Each line holds a name, a set and the plusargs. Runs of set "pass" must
# pass. The runs of any other set lie one word beyond the range, where each
# run must either overflow in training or deliver every flit correctly, and
# the set must overflow at least once.
RUNS=()
for seed in 1 2 3; do
  RUNS+=("workload_s$seed pass +test=workload +seed=$seed +slip_seed=$seed")
  RUNS+=("resets_s$seed pass +test=resets +seed=$((seed + 1)) +slip_seed=$seed")
  RUNS+=("skew_s$seed pass +test=skew +seed=$((seed + 4)) +slip_seed=$seed")
done

# every crossing one edge late, as the deskew budget assumes
EVERY="+slip_percent=100 +slip_window_ps=0"
RUNS+=("skew_every pass +test=skew +seed=5 $EVERY")

# Word clocks out of phase across channels. Every lane of a channel starts
# in the same word (+delay=0), so the start spread equals the clock offset.
# All four clocks move together over 9 ns against core_clk.
cross_channel() {
  local name=$1 set=$2 phases=$3 extra=$4 k common offsets
  shift 4
  for ((k = 0; k < phases; k++)); do
    common=$((k * SWEEP_PS / phases))
    offsets=$(printf '%s\n' "$@" | awk -v c="$common" '{ printf "%s%d", (NR > 1 ? "," : ""), $1 + c }')
    RUNS+=("${name}_p$(printf '%02d' "$k") $set +test=workload +delay=0 +seed=$((20 + k)) +slip_seed=$((k + 1)) +wclk_offset_ps=$offsets $extra")
  done
}
cross_channel late_1600        pass        16 ""       1600 0 0 0
cross_channel early_1600       pass        16 ""       0 1600 1600 1600
cross_channel spread_1600      pass        16 ""       0 533 1067 1600
cross_channel late_1600_every  pass        8  "$EVERY" 1600 0 0 0
cross_channel early_1600_every pass        8  "$EVERY" 0 1600 1600 1600
cross_channel late_2600        late_2600   16 ""       2600 0 0 0
cross_channel early_2600       early_2600  16 ""       0 2600 2600 2600
cross_channel late_3600        late_3600   16 ""       3600 0 0 0
cross_channel early_3600       early_3600  16 ""       0 3600 3600 3600

if [ $# -gt 0 ]; then
  mapfile -t RUNS < <(printf '%s\n' "${RUNS[@]}" | grep -E "$1")
fi

# ============================================================================
# Build
# ============================================================================
# The design's and the bench's own file lists, with both synchronizers
# replaced by the slip models
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.rc "$LOGS"/*.seconds

mapfile -t RTL < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    if name not in ("rtl/sync2.sv", "rtl/reset_sync.sv"):
        print(name)')
mapfile -t TB < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ ${#RTL[@]} -eq 0 ] || [ ${#TB[@]} -eq 0 ]; then
  echo "no file list read from design.json"
  exit 1
fi
MODELS=(models/*.sv tests/models/kit_cells.sv tb/slip/sync2_slip.sv tb/slip/reset_sync_slip.sv)

total_start=$(date +%s.%N)
verilator --binary --timing -j "$JOBS" -Wno-fatal \
  --top-module d2drx_tb -Mdir "$BUILD/obj" \
  "${RTL[@]}" "${MODELS[@]}" "${TB[@]}" > "$LOGS/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$LOGS/build.log"
  echo "build failed, see $LOGS/build.log"
  exit 1
fi
build_seconds=$(echo "$(date +%s.%N) - $total_start" | bc)

# ============================================================================
# Slip models
# ============================================================================
# The models must pass their own check, and the plain synchronizers, which
# never slip, must fail it.
check_failed=0
for variant in model plain; do
  if [ $variant = model ]; then
    SOURCES=(tb/slip/sync2_slip.sv tb/slip/reset_sync_slip.sv)
  else
    SOURCES=(tests/models/kit_cells.sv rtl/sync2.sv rtl/reset_sync.sv)
  fi
  verilator --binary --timing -Wno-fatal --top-module sync2_slip_check -Mdir "$BUILD/check_$variant" \
    "${SOURCES[@]}" tb/slip/sync2_slip_check.sv > "$LOGS/check_$variant.build.log" 2>&1 \
    && "$BUILD/check_$variant/Vsync2_slip_check" > "$LOGS/check_$variant.log" 2>&1
  verdict=$(grep -h -o 'CHECK [A-Z]*' "$LOGS/check_$variant.log" 2>/dev/null)
  printf 'slip check on the %s synchronizers: %s\n' "$variant" "${verdict:-no result}"
  grep -h '^sync2:' "$LOGS/check_$variant.log" 2>/dev/null | sed 's/^/    /'
  if { [ $variant = model ] && [ "$verdict" != "CHECK PASS" ]; } \
     || { [ $variant = plain ] && [ "$verdict" != "CHECK FAIL" ]; }; then
    check_failed=1
  fi
done

# ============================================================================
# Simulation
# ============================================================================
run_one() {
  local name=$1 start status
  shift 2
  start=$(date +%s.%N)
  # shellcheck disable=SC2068
  "$BUILD/obj/Vd2drx_tb" $@ +period_ns=$PERIOD_NS > "$LOGS/$name.log" 2>&1
  status=$?
  echo "$(date +%s.%N) - $start" | bc > "$LOGS/$name.seconds"
  echo $status > "$LOGS/$name.rc"
}

for entry in "${RUNS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  run_one $entry &
done
wait

# ============================================================================
# Results
# ============================================================================
passed() {
  local log=$1 rc=$2 last
  last=$(grep -v '^- \|^$' "$log" | grep -v '^SLIP ' | tail -n 1)
  [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] \
    && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"
}

# FAILED (state 9) with an ERROR bit, and no other complaint than the
# missing link and its missing flits
overflowed() {
  local log=$1 status
  status=$(grep -m 1 -o 'bring-up: training ended with STATUS [0-9a-f]*' "$log" | awk '{print $NF}')
  [ -n "$status" ] && [ "${status:7:1}" = 9 ] && [ "${status:4:1}" != 0 ] \
    && ! grep -q '%Error\|Assertion failed\|watchdog' "$log" \
    && [ "$(grep '^ERROR' "$log" | grep -v -c 'training ended with STATUS\|valid beats in')" = 0 ]
}

failed=0
declare -A overflows beyond_runs
printf '%-22s %-9s %8s %10s %9s\n' "run" "result" "seconds" "cycles" "slips"
for entry in "${RUNS[@]}"; do
  read -r name set _ <<< "$entry"
  log="$LOGS/$name.log"
  rc=$(cat "$LOGS/$name.rc" 2>/dev/null || echo missing)
  slips=$(awk '/^SLIP /{print $5}' "$log" 2>/dev/null)
  result=FAIL
  if [ "$set" = pass ]; then
    passed "$log" "$rc" && result=PASS
  else
    beyond_runs[$set]=$(( ${beyond_runs[$set]:-0} + 1 ))
    if passed "$log" "$rc"; then
      result="LINK UP"
    elif overflowed "$log"; then
      result=OVERFLOW
      overflows[$set]=$(( ${overflows[$set]:-0} + 1 ))
    fi
  fi
  # a model that never slipped has not been run
  if [ "${slips:-0}" = 0 ]; then
    result=FAIL
  fi
  [ "$result" = FAIL ] && failed=$((failed + 1))
  printf '%-22s %-9s %8.2f %10s %9s\n' "$name" "$result" "$(cat "$LOGS/$name.seconds" 2>/dev/null || echo 0)" \
    "$(grep -m 1 '^FIGURE cycles' "$log" 2>/dev/null | awk '{print $3}')" "${slips:--}"
  if [ "$result" = FAIL ]; then
    grep -m 3 'BENCH FAIL\|ERROR\|%Error\|Assertion' "$log" | sed 's/^/    /'
  fi
done

sets_failed=0
for set in "${!beyond_runs[@]}"; do
  printf '%s: %d of %d phases overflow\n' "$set" "${overflows[$set]:-0}" "${beyond_runs[$set]}"
  if [ "${overflows[$set]:-0}" = 0 ]; then
    echo "    no overflow one word beyond the range"
    sets_failed=$((sets_failed + 1))
  fi
done

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'build %.1f s, total %.1f s with %d jobs\n' "$build_seconds" "$total" "$JOBS"
echo "bench-slip: $(( ${#RUNS[@]} - failed )) passed, $failed failed"

[ $failed -eq 0 ] && [ $sets_failed -eq 0 ] && [ $check_failed -eq 0 ]
