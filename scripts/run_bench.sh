#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the d2drx testbench and run every run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

PERIOD_NS=0.888889
BUILD=${BENCH_BUILD:-build/bench}
LOGS=$BUILD/logs

# runs as design.json lists them, else the same list here
RUNS=(
  "+test=workload"
  "+test=resets"
  "+test=stuck"
  "+test=closed"
  "+test=skew"
  "+test=offsets"
  "+test=retrain"
  "+test=mgmt"
  "+test=loop"
  "+test=partner_map"
  "+test=eot"
  "+test=scan_clock"
)
if [ -f design.json ]; then
  mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# ============================================================================
# Kit cells behind the wrappers
# ============================================================================
# Verilator cannot read the kit's UDP cell models, so the few cells that the
# wrappers instantiate get behavioural models here, under build/.
mkdir -p "$LOGS"
CELLS=$BUILD/kit_cells.sv
cat > "$CELLS" <<'EOF'
module DFFHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic RESETN,
                                input logic SETN, input logic CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module TIEHIx1_ASAP7_75t_L (output logic H);
  assign H = 1'b1;
endmodule

module INVx1_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1,
                           input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

# ============================================================================
# Build
# ============================================================================
RTL=(rtl/d2drx_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') models/*.sv "$CELLS")
TB=(tb/d2drx_tb_pkg.sv tb/clock_source.sv tb/link_model.sv tb/mgmt_host.sv tb/d2drx_tb.sv)

verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal \
  --top-module d2drx_tb -Mdir "$BUILD/obj" \
  "${RTL[@]}" "${TB[@]}" > "$LOGS/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$LOGS/build.log"
  echo "build failed, see $LOGS/build.log"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================
failed=0
total_start=$(date +%s.%N)
printf '%-32s %-6s %8s %10s\n' "run" "result" "seconds" "cycles"
for entry in "${RUNS[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$LOGS/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vd2drx_tb" $entry +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
     || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %-6s %8.2f %10s\n' "$name" "$result" "$seconds" "${cycles:--}"
  if [ $result = FAIL ]; then
    grep -m 3 'BENCH FAIL\|ERROR\|%Error' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#RUNS[@]}"
grep -h '^FIGURE stream_gbps' "$LOGS/test=workload.log" 2>/dev/null

[ $failed -eq 0 ]
