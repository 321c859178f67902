#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  --  checks run on every landing
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

BUILD=build/ci
mkdir -p "$BUILD"
passed=0
failed=0

# A step passes when its command exits 0. Its log stays in build/ci.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name"
  if "$@" > "$BUILD/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "passed  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "failed  $name ($(( $(date +%s) - start )) s), log $BUILD/$name.log"
    tail -n 20 "$BUILD/$name.log"
  fi
}

# Sign-off verdict lines: PARTIAL is the best verdict of a partial run.
signoff_partial() {
  signoff run "$@" || return 1
}

# ---------------------------------------------------------------------------
# Cases, unit benches and the top-level bench
# ---------------------------------------------------------------------------
cases_unchanged() {
  rm -rf "$BUILD/cases"
  python3 model/gen_cases.py --output "$BUILD/cases" || return 1
  diff -r -q -x README.md tests/cases "$BUILD/cases"
}
step cases cases_unchanged
step model python3 model/cal_model.py
step unit bash tb/unit/run.sh
step signoff_function signoff_partial signoff/katowice_cal.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# ---------------------------------------------------------------------------
# Flow through placement and scan stitching
# ---------------------------------------------------------------------------
# The flow runs through global placement, then through detailed placement
# and stitching, which take about a minute more, so that the floorplan
# check and the scan shift simulation see the chains.
placed=build/katowice_cal/8_stitch.odb
step flow make stitch FLOW_BUILD=build/katowice_cal
step signoff_early signoff_partial signoff/katowice_cal.toml --early $placed --out build/signoff_early
step floorplan make check-floorplan FLOORPLAN_DB=$placed
step scan_shift make scan-shift SCAN_DB=$placed
step reset_xcheck make reset-xcheck XCHECK_DESIGN=build/katowice_cal/1_synth.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
