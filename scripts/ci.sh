#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  --  checks run on every landing
# ---------------------------------------------------------------------------
# Two lanes run side by side on a 15-core machine: the flow through scan
# stitching and the checks that read its database (8 threads), and the
# checks that need no layout (about 4 cores). Each lane prints its steps
# when it ends; the tally counts both.
set -u
cd "$(dirname "$0")/.."

BUILD=build/ci
RESULTS=$BUILD/results
rm -rf "$RESULTS"
mkdir -p "$BUILD" "$RESULTS"
CI_FLOW_THREADS=${CI_FLOW_THREADS:-8}
CI_SIGNOFF_CORES=${CI_SIGNOFF_CORES:-4}

# A step passes when its command exits 0. Its log stays in build/ci, and
# its result in build/ci/results.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name"
  if "$@" > "$BUILD/$name.log" 2>&1; then
    echo passed > "$RESULTS/$name"
    echo "passed  $name ($(( $(date +%s) - start )) s)"
  else
    echo failed > "$RESULTS/$name"
    echo "failed  $name ($(( $(date +%s) - start )) s), log $BUILD/$name.log"
    tail -n 20 "$BUILD/$name.log"
  fi
}

signoff_partial() {
  signoff run "$@" || return 1
}

# ---------------------------------------------------------------------------
# Lane 1: cases, model, unit benches and the top-level bench
# ---------------------------------------------------------------------------
cases_unchanged() {
  rm -rf "$BUILD/cases"
  python3 model/gen_cases.py --output "$BUILD/cases" || return 1
  diff -r -q -x README.md tests/cases "$BUILD/cases"
}

lane_checks() {
  step cases cases_unchanged
  step model python3 model/cal_model.py
  step unit bash tb/unit/run.sh
  step proof_bridge make proof-bridge PROOF_BUILD="$BUILD/proof"
  step antenna_cases make antenna-cases
  step signoff_function signoff_partial signoff/katowice_cal.toml -j "$CI_SIGNOFF_CORES" \
    --only lock,design,bench,coverage,mutants --out build/signoff_ci
  step eco_bench make eco-bench
}

# ---------------------------------------------------------------------------
# Lane 2: flow through placement, scan stitching and the trunk
# ---------------------------------------------------------------------------
# The flow runs through global placement, then through detailed placement
# and stitching, so that the floorplan check and the scan shift simulation
# see the chains, and last through the clock tree and the trunk's wiring,
# whose stage stops on any trunk net that breaks the antenna rule. Its
# thread count is pinned, so a rerun repeats it.
placed=build/katowice_cal/8_stitch.odb

lane_flow() {
  step flow make stitch FLOW_BUILD=build/katowice_cal FLOW_THREADS="$CI_FLOW_THREADS"
  step signoff_early signoff_partial signoff/katowice_cal.toml --early $placed --out build/signoff_early
  step floorplan make check-floorplan FLOORPLAN_DB=$placed
  step scan_shift make scan-shift SCAN_DB=$placed
  step reset_xcheck make reset-xcheck XCHECK_DESIGN=build/katowice_cal/1_synth.v
  step trunk make trunk FLOW_BUILD=build/katowice_cal ROUTE_THREADS="$CI_FLOW_THREADS"
}

start=$(date +%s)
lane_flow > "$BUILD/lane_flow.out" 2>&1 &
flow_pid=$!
lane_checks > "$BUILD/lane_checks.out" 2>&1
wait $flow_pid
cat "$BUILD/lane_checks.out" "$BUILD/lane_flow.out"

# Every step must have left a result, or the tally fails.
expected="cases model unit proof_bridge antenna_cases signoff_function eco_bench flow signoff_early floorplan scan_shift reset_xcheck trunk"
passed=0
failed=0
for name in $expected; do
  case "$(cat "$RESULTS/$name" 2>/dev/null)" in
    passed) passed=$((passed + 1)) ;;
    *)      failed=$((failed + 1)) ;;
  esac
done
echo "ci: both lanes took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
