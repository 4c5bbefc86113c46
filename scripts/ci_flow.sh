#!/usr/bin/env bash
# ============================================================================
# ci_flow.sh : partition flow through global placement for CI
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
work=build/flow/d2drx_chan
results=$work/results/asap7/d2drx_chan/base

# CI_PLACED and CI_SDC_DIR point the checks at other inputs and skip the
# flow, the early sign-off and the floorplan check. CI_BUILT=1 skips the flow
# alone, for a caller that has built the placed database itself.
placed=${CI_PLACED:-$results/3_3_place_gp.odb}
sdc_dir=${CI_SDC_DIR:-constraints}
checks=${CI_CHECKS:-$work/ci}
mkdir -p "$checks"

# ============================================================================
# Flow
# ============================================================================

# Stage reports are not read here, so their metrics are skipped
if [ -z "${CI_PLACED:-}" ] && [ -z "${CI_BUILT:-}" ]; then
    make chan-gpl CHAN_CORES="$cores" SKIP_REPORT_METRICS=1
fi

# ============================================================================
# Constraints, macros and supplies on the placed database
# ============================================================================

# Each mode's SDC is read afresh, not the flow's rewritten copy, so that a
# pattern that matches nothing shows as the timer's own warning. In shift
# mode the scan_en case analysis is lifted, because OpenSTA passes no clock
# edge through an ICG whose SE is held at 1 and would call its registers
# unclocked.
cat > "$checks/constraints.tcl" <<'TCL'
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*]
foreach library $libraries { read_liberty $library }
read_db $::env(PLACED)
puts "CI reading SDC"
read_sdc $::env(MODE_SDC)
puts "CI SDC read"
if {$::env(MODE) eq "shift"} { unset_case_analysis [get_ports scan_en] }

puts "CI unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints
puts "CI unclocked registers"
check_setup -verbose -no_clock
puts "CI loops and generated clocks"
check_setup -verbose -loops -generated_clocks
puts "CI end of timing checks"

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CI illegal macro [$inst getName]"
  }
}

foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "CI unconnected supply [$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
# Cells are not legalized yet, so the grid is checked on its own
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "CI unconnected supply $net: $message"
  }
}
puts "CI done"
TCL

# Lines of a log between two markers
section() {
    sed -n "/^CI $2\$/,/^CI $3\$/p" "$1" | sed '1d;$d'
}

# The early sign-off takes about two minutes, so it runs beside the mode
# checks and the floorplan check, and its log is shown at the end. It keeps
# three threads fewer, one for each of those sessions.
early=
if [ -z "${CI_PLACED:-}" ]; then
    signoff run signoff/d2drx_chan.toml --early "$placed" --out build/signoff_early_chan -j $((cores > 4 ? cores - 3 : 1)) \
        > "$checks/early.log" 2>&1 &
    early=$!
fi

# Both modes are read at once, one thread each
sessions=()
for mode in func shift; do
    PLACED=$placed MODE=$mode MODE_SDC=$sdc_dir/d2drx_chan.$mode.sdc \
        openroad -no_splash -threads 1 -exit "$checks/constraints.tcl" > "$checks/constraints_$mode.log" 2>&1 &
    sessions+=($!)
done
wait "${sessions[@]}" || true

status=0
for mode in func shift; do
    log=$checks/constraints_$mode.log
    if ! grep -q "^CI done" "$log"; then
        echo "ci_flow: $mode constraint check did not finish, see $log"
        status=1
        continue
    fi

    # A constraint that matches nothing
    if section "$log" "reading SDC" "SDC read" | grep -E "STA-0(349|35[0-9])|not found"; then
        echo "ci_flow: $mode SDC names objects that do not exist"
        status=1
    fi

    section "$log" "unconstrained endpoints" "unclocked registers" | grep "^  " | sort > "$checks/unconstrained_$mode.txt" || true
    section "$log" "unclocked registers" "loops and generated clocks" | grep "^  " | sort > "$checks/unclocked_$mode.txt" || true

    if section "$log" "loops and generated clocks" "end of timing checks" | grep -E "Warning|WARNING"; then
        echo "ci_flow: $mode has combinational loops or broken generated clocks"
        status=1
    fi

    if grep -E "^CI (illegal macro|unconnected supply)" "$log"; then
        echo "ci_flow: $mode placed database has an illegal macro or an unconnected supply"
        status=1
    fi
done

# An endpoint is unconstrained when no mode times it. Scan inputs, for one,
# are timed in shift alone, because scan_en low disables their checks.
for kind in unconstrained unclocked; do
    if [ -f "$checks/${kind}_func.txt" ] && [ -f "$checks/${kind}_shift.txt" ]; then
        comm -12 "$checks/${kind}_func.txt" "$checks/${kind}_shift.txt" > "$checks/$kind.txt"
        if [ -s "$checks/$kind.txt" ]; then
            echo "ci_flow: $(wc -l < "$checks/$kind.txt") $kind endpoints in every mode, for example:"
            head -5 "$checks/$kind.txt"
            status=1
        fi
    fi
done

# ============================================================================
# Floorplan check and early sign-off
# ============================================================================

if [ -n "$early" ]; then
    openroad -python -no_splash -exit scripts/check_floorplan.py \
        --config flow/d2drx_chan/config.mk --floorplan "$results/2_1_floorplan.odb" --odb "$placed" || status=1

    wait "$early" || status=1
    cat "$checks/early.log"
fi

if [ $status -ne 0 ]; then
    echo "ci_flow: FAIL"
else
    echo "ci_flow: PASS"
fi
exit $status
