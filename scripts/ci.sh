#!/usr/bin/env bash
# Bottrop-CLU checks on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build
CONFIG=signoff/bottrop_clu.toml
PLACED=$BUILD/pnr/4_place.odb
NETLIST=$BUILD/synth/results/asap7/bottrop_clu/base/1_2_yosys.v
BAD=$BUILD/ci_bad
RESULTS=$BUILD/ci_results.txt

# run one check and record it
check() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    echo "passed $name" >> "$RESULTS"
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "failed $name" >> "$RESULTS"
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
  fi
}

# run a check on a bad input, which must fail and say why
check_fails() {
  local name=$1
  local says=$2
  shift 2
  echo "=== ci: $name (bad input, must fail)"
  if "$@" > "$BAD/$name.log" 2>&1; then
    echo "failed $name" >> "$RESULTS"
    echo "ci: $name FAILED: the check passed a bad input"
  elif grep -q -- "$says" "$BAD/$name.log"; then
    echo "passed $name" >> "$RESULTS"
    grep -- "$says" "$BAD/$name.log" | head -3
    echo "ci: $name passed: the check refused the bad input"
  else
    echo "failed $name" >> "$RESULTS"
    tail -5 "$BAD/$name.log"
    echo "ci: $name FAILED: the check stopped without saying '$says'"
  fi
}

mkdir -p "$BUILD" "$BAD"
rm -f "$RESULTS"

# Split the cores between the function checks and the layout
# The function checks need no netlist, so they run beside synthesis and placement. The layout gets
# THREADS cores and the function checks the rest, each pinned to its own.
export THREADS=${THREADS:-8}
cores=$(nproc)
if [ "$cores" -gt "$THREADS" ]; then
  layout_cores="taskset -c 0-$((THREADS - 1))"
  function_cores="taskset -c $THREADS-$((cores - 1))"
else
  layout_cores=""
  function_cores=""
fi
echo "ci: $cores cores, layout on ${layout_cores:-all}, function checks on ${function_cores:-all}"

# model and function, in the background
(
  check model-tests $function_cores python3 -m pytest -q tests/test_model.py tests/test_kit_update.py
  check function $function_cores signoff run $CONFIG --only lock,design,bench,coverage,mutants --out $BUILD/signoff_ci
) > "$BUILD/ci_function.log" 2>&1 &
function_job=$!

# synthesis and layout through global placement
check synthesis $layout_cores make --no-print-directory netlist
check placement $layout_cores make --no-print-directory place

# the early check beside the short checks of the placed block
$layout_cores signoff run $CONFIG --early $PLACED --out $BUILD/signoff_early > "$BUILD/ci_early.log" 2>&1 &
early_job=$!
check floorplan-targets openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check reset-x make --no-print-directory xcheck
check abstract bash -c "openroad -no_init -no_splash -exit tests/cases/placed_abstract.tcl && ABSTRACT_DB=$PLACED ABSTRACT_IN=$BUILD/ci_views/placed_bloated.lef ABSTRACT_OUT=$BUILD/ci_views/placed.lef openroad -python -no_init -no_splash -exit flow/scripts/abstract.py"
check views-lef python3 scripts/check_views.py --lef $BUILD/ci_views/placed.lef --netlist $NETLIST --floorplan $BUILD/pnr/2_floorplan.odb --only lef --work $BUILD/ci_views/check

# own checks on bad inputs
check_fails floorplan-targets-bad "FAIL tile_0" bash -c "openroad -no_init -no_splash -exit tests/cases/damage_floorplan.tcl && PNR_DB=$BAD/damaged.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
check_fails scan-sim-bad "FAIL 1 of 16 chains broken" bash -c "openroad -no_init -no_splash -exit tests/cases/damage_scan.tcl && python3 scripts/scan_shift_sim.py $BAD/scan_cut.odb --work $BAD/scan"
check_fails reset-x-bad "FAIL" bash -c "sed -E 's/\\(rst_n\\)/(rst_n_cut)/g' $NETLIST > $BAD/reset_cut.v && python3 scripts/xcheck.py $BAD/reset_cut.v --work $BAD/xcheck"
check_fails abstract-bad "reach into a reserved band" bash -c "openroad -no_init -no_splash -exit tests/cases/damage_abstract.tcl && ABSTRACT_DB=$BAD/abstract_band.odb ABSTRACT_IN=$BAD/abstract_band_bloated.lef ABSTRACT_OUT=$BAD/abstract_band.lef openroad -python -no_init -no_splash -exit flow/scripts/abstract.py"
check hold-buffers python3 scripts/count_hold_buffers.py tests/cases/hold_buffers_scan.v --max 3
check_fails hold-buffers-bad "FAIL 3 hold buffers on scan inputs, more than 2" python3 scripts/count_hold_buffers.py tests/cases/hold_buffers_scan.v --max 2
check_fails placed-cells-bad "FAIL 7 placed cells, more than 5" python3 scripts/count_hold_buffers.py tests/cases/hold_buffers_scan.v --max 3 --max-cells 5
check_fails logic-power-bad "FAIL logic power 23.900 mW, more than 23.1" python3 scripts/check_logic_power.py tests/cases/signoff_power_over.json --max 23.1
check_fails hold-margin-bad "unparsed line" python3 scripts/hold_margin.py tests/cases/hold_slack_bad.txt tests/cases/hold_slack_bad.txt
check_fails views-lef-bad "FAIL lef_m7_bands" python3 scripts/check_views.py --lef tests/cases/abstract_reserved_band.lef --netlist $NETLIST --floorplan $BUILD/pnr/2_floorplan.odb --only lef --work $BAD/views

# the early check's verdict
echo "=== ci: early"
if wait $early_job; then
  echo "passed early" >> "$RESULTS"
  echo "ci: early passed"
else
  echo "failed early" >> "$RESULTS"
  echo "ci: early FAILED"
fi
grep -E "^(PASS|FAIL|SIGNOFF)" "$BUILD/ci_early.log" || tail -5 "$BUILD/ci_early.log"

# the function checks, which the targets read
wait $function_job
cat "$BUILD/ci_function.log"
check targets python3 scripts/check_targets.py $PLACED --floorplan $BUILD/pnr/2_floorplan.odb --bench-log $BUILD/signoff_ci/bench/run.test=*.log
check_fails targets-bad "FAIL slvt_share" bash -c "sed -E 's/(_ASAP7_75t_)[RL]\\b/\\1SL/g' $NETLIST > $BAD/slvt.v && python3 scripts/check_targets.py $BAD/slvt.v --floorplan $BUILD/pnr/2_floorplan.odb --bench-log $BUILD/signoff_ci/bench/run.test=*.log"
check_fails banned-cells-bad "FAIL banned_cells" python3 scripts/check_targets.py $PLACED --floorplan $BUILD/pnr/2_floorplan.odb --bench-log $BUILD/signoff_ci/bench/run.test=*.log --eco

# tally
passed=$(grep -c "^passed" "$RESULTS")
failed=$(grep -c "^failed" "$RESULTS")
echo "ci: failed checks: $(grep "^failed" "$RESULTS" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
