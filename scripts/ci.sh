#!/usr/bin/env bash
# Bottrop-CLU checks on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build
CONFIG=signoff/bottrop_clu.toml
PLACED=$BUILD/pnr/4_place.odb
NETLIST=$BUILD/synth/results/asap7/bottrop_clu/base/1_2_yosys.v
BAD=$BUILD/ci_bad
passed=0
failed=0
missed=()

# run one check and count it
check() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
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
    failed=$((failed + 1))
    missed+=("$name")
    echo "ci: $name FAILED: the check passed a bad input"
  elif grep -q -- "$says" "$BAD/$name.log"; then
    passed=$((passed + 1))
    grep -- "$says" "$BAD/$name.log" | head -3
    echo "ci: $name passed: the check refused the bad input"
  else
    failed=$((failed + 1))
    missed+=("$name")
    tail -5 "$BAD/$name.log"
    echo "ci: $name FAILED: the check stopped without saying '$says'"
  fi
}

# sign-off verdicts other than PASS, OPEN and PARTIAL fail
signoff_run() {
  signoff run "$@"
}

mkdir -p "$BUILD" "$BAD"

# model and function
check model-tests python3 -m pytest -q tests/test_model.py tests/test_kit_update.py
check function signoff_run $CONFIG --only lock,design,bench,coverage,mutants --out $BUILD/signoff_ci

# synthesis and layout through global placement
check synthesis make --no-print-directory netlist
check placement make --no-print-directory place
check early signoff_run $CONFIG --early $PLACED --out $BUILD/signoff_early
check floorplan-targets openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check reset-x make --no-print-directory xcheck

check targets python3 scripts/check_targets.py $PLACED --floorplan $BUILD/pnr/2_floorplan.odb --bench-log $BUILD/signoff_ci/bench/run.test=*.log

# own checks on bad inputs
check_fails floorplan-targets-bad "FAIL tile_0" bash -c "openroad -no_init -no_splash -exit tests/cases/damage_floorplan.tcl && PNR_DB=$BAD/damaged.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
check_fails scan-sim-bad "FAIL 1 of 16 chains broken" bash -c "openroad -no_init -no_splash -exit tests/cases/damage_scan.tcl && python3 scripts/scan_shift_sim.py $BAD/scan_cut.odb --work $BAD/scan"
check_fails reset-x-bad "FAIL" bash -c "sed -E 's/\\(rst_n\\)/(rst_n_cut)/g' $NETLIST > $BAD/reset_cut.v && python3 scripts/xcheck.py $BAD/reset_cut.v --work $BAD/xcheck"
check_fails targets-bad "FAIL slvt_share" bash -c "sed -E 's/(_ASAP7_75t_)[RL]\\b/\\1SL/g' $NETLIST > $BAD/slvt.v && python3 scripts/check_targets.py $BAD/slvt.v --floorplan $BUILD/pnr/2_floorplan.odb --bench-log $BUILD/signoff_ci/bench/run.test=*.log"
check_fails banned-cells-bad "FAIL banned_cells" python3 scripts/check_targets.py $PLACED --floorplan $BUILD/pnr/2_floorplan.odb --bench-log $BUILD/signoff_ci/bench/run.test=*.log --eco

echo "ci: failed checks: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
