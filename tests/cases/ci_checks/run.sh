#!/usr/bin/env bash
# ============================================================================
# run.sh : each CI flow check must fail on a broken copy
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

placed=${1:-build/flow/d2drx_chan/results/asap7/d2drx_chan/base/3_3_place_gp.odb}
work=build/flow/ci_checks_case
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "ci_checks case: no placed database at $placed, run make chan-gpl first"
    exit 1
fi

# ============================================================================
# Broken constraints
# ============================================================================

# The AFE outputs lose their output delays in both modes
mkdir -p "$work/unconstrained"
grep -v -E 'set_output_delay .*\$afe_outputs' constraints/d2drx_chan.func.sdc > "$work/unconstrained/d2drx_chan.func.sdc"
grep -v -E 'set_output_delay .*\$shift_outputs' constraints/d2drx_chan.shift.sdc > "$work/unconstrained/d2drx_chan.shift.sdc"

mkdir -p "$work/unmatched"
cp constraints/d2drx_chan.shift.sdc "$work/unmatched/"
cp constraints/d2drx_chan.func.sdc "$work/unmatched/"
echo 'set_load 1.0 [get_ports {afe_pi_code_spare[0]}]' >> "$work/unmatched/d2drx_chan.func.sdc"

# ============================================================================
# Broken databases
# ============================================================================

cat > "$work/break.tcl" <<'TCL'
read_db $::env(PLACED)
set block [ord::get_db_block]

if {$::env(BREAK) eq "macro"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
  set master [[ord::get_db] findMaster fakeregfile_128x64]
  set macro [odb::dbInst_create $block $master stray_macro]
  $macro setLocation 0 0
  $macro setPlacementStatus PLACED
} else {
  foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} break
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "POWER"} { $term disconnect }
  }
  puts "VDD disconnected at [$inst getName]"
}
write_db $::env(BROKEN)
TCL

for fault in macro supply; do
    mkdir -p "$work/$fault"
    PLACED=$placed BREAK=$fault BROKEN=$work/$fault/placed.odb \
        openroad -no_splash -exit "$work/break.tcl" > "$work/$fault/break.log" 2>&1
    cp constraints/d2drx_chan.func.sdc constraints/d2drx_chan.shift.sdc "$work/$fault/"
done

# ============================================================================
# Checks
# ============================================================================

declare -A expected=(
    [unconstrained]="unconstrained endpoints in every mode"
    [unmatched]="SDC names objects that do not exist"
    [macro]="^CI illegal macro stray_macro"
    [supply]="^CI unconnected supply"
)

failed=0
for fault in unconstrained unmatched macro supply; do
    database=$placed
    [ -f "$work/$fault/placed.odb" ] && database=$work/$fault/placed.odb
    CI_PLACED=$database CI_SDC_DIR=$work/$fault CI_CHECKS=$work/$fault/ci CI_CORES=1 \
        bash scripts/ci_flow.sh > "$work/$fault/ci_flow.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q -E "${expected[$fault]}" "$work/$fault/ci_flow.log"; then
        echo "ci_checks case: $fault rejected: $(grep -m1 -E "${expected[$fault]}" "$work/$fault/ci_flow.log")"
    else
        echo "ci_checks case: $fault not rejected (exit $status), see $work/$fault/ci_flow.log"
        failed=1
    fi
done

exit $failed
