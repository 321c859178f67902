#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh  --  full rebuild to GDS and every sign-off check
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

BUILD=build/katowice_cal
LOGS=build/signoff_all
mkdir -p "$LOGS"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff_all: $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "passed  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "failed  $name ($(( $(date +%s) - start )) s), log $LOGS/$name.log"
  fi
  tail -n 3 "$LOGS/$name.log"
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# Without a final database and GDS nothing below can run, so a failed build
# ends the script.
if ! make gds > "$LOGS/build.log" 2>&1; then
  tail -n 30 "$LOGS/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# The ECO's extraction, the SPEF it read and its slack before and after
grep -h "^flow:" "$BUILD/logs/12_eco.log" | tee -a "$LOGS/build.log"
tee -a "$LOGS/build.log" < "$BUILD/reports/12_eco.txt"

# ---------------------------------------------------------------------------
# The signoff command and the project's own checks
# ---------------------------------------------------------------------------
# The hand-off views go first, since sign-off compares the committed ones
# with them.
step handoff make handoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
step signoff signoff run signoff/katowice_cal.toml ${SIGNOFF_ARGS:-}
step floorplan make check-floorplan FLOORPLAN_DB=$BUILD/final.odb
step clock make clock-report CLOCK_DB=$BUILD/final.odb
step trunk make trunk-report TRUNK_DB=$BUILD/final.odb
step census make cell-census CENSUS_DB=$BUILD/final.odb
step scan_shift make scan-shift SCAN_DB=$BUILD/final.odb
step reset_xcheck make reset-xcheck XCHECK_DESIGN=$BUILD/final.odb
step reset_pulse make reset-pulse PULSE_DB=$BUILD/final.odb
# Antenna ratios on the drawn layout, macros included (about an hour)
step antenna_gds make antenna-gds ANTENNA_JOBS=4

# ---------------------------------------------------------------------------
# Version 1.4, the counter ECO on the release's database
# ---------------------------------------------------------------------------
# The own checks write into the ECO's build folder, and the trunk lengths
# are compared with the release's report written above.
ECO=build/katowice_cal_1_4
step eco_build make eco-build
if [ -s "$ECO/final.gds" ]; then
  tee -a "$LOGS/eco_build.log" < "$ECO/reports/14_clip.txt" | head -n 12
  tee -a "$LOGS/eco_build.log" < "$ECO/reports/15_clip_eco.txt"
  step eco_handoff make eco-handoff
  # The trunk report goes ahead of sign-off, since the trunk_length_changed
  # fault starts from it.
  step eco_trunk make trunk-report FLOW_BUILD=$ECO TRUNK_DB=$ECO/final.odb
  step eco_signoff signoff run signoff/katowice_cal_1_4.toml ${SIGNOFF_ARGS:-}
  step eco_floorplan make check-floorplan FLOW_BUILD=$ECO FLOORPLAN_DB=$ECO/final.odb
  step eco_clock make clock-report FLOW_BUILD=$ECO CLOCK_DB=$ECO/final.odb
  step eco_trunk_lengths make trunk-compare
  step eco_scan_shift make scan-shift SCAN_DB=$ECO/final.odb
  step eco_reset_xcheck bash scripts/reset_xcheck.sh --rtl-root build/v1_4 $ECO/final.odb
  step eco_antenna_gds make antenna-gds FLOW_BUILD=$ECO ANTENNA_JOBS=4
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
