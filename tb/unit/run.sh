#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh  --  build and run the unit testbenches
# ---------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build/unit}
SIMULATOR=${SIMULATOR:-icarus}
JOBS=2
RTL=$ROOT/rtl
TB=$ROOT/tb/unit
PDK=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAMS=$PDK/sky130A/libs.ref/sky130_sram_macros/verilog

passed=0
failed=0

# ---------------------------------------------------------------------------
# One bench: run NAME SIMULATOR TOP [options and files]
# ---------------------------------------------------------------------------

# A bench passes only when it builds, exits cleanly and its last line is
# its own PASS line.
run() {
  local name=$1 tool=$2 top=$3
  shift 3
  local folder=$BUILD/$name
  rm -rf "$folder"
  mkdir -p "$folder"

  local built=0
  if [ "$tool" = icarus ]; then
    iverilog -g2012 -o "$folder/$top.vvp" "$@" > "$folder/build.log" 2>&1 \
      && built=1 \
      && (cd "$ROOT" && vvp -n "$folder/$top.vvp" > "$folder/run.log" 2>&1)
  else
    verilator --binary --timing -j $JOBS --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1 \
      && built=1 \
      && (cd "$ROOT" && "$folder/obj/V$top" > "$folder/run.log" 2>&1)
  fi
  local status=$?

  local last=""
  if [ -f "$folder/run.log" ]; then
    last=$(grep -E '^(PASS|FAIL) ' "$folder/run.log" | tail -n 1)
  fi

  if [ $built -eq 1 ] && [ $status -eq 0 ] && [[ $last == PASS* ]]; then
    passed=$((passed + 1))
    echo "passed  $name ($tool): ${last#PASS }"
  else
    failed=$((failed + 1))
    if [ $built -eq 0 ]; then
      echo "failed  $name ($tool): build, see $folder/build.log"
    else
      echo "failed  $name ($tool): ${last:-no result line, exit $status}, see $folder/run.log"
    fi
  fi
}

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

for tool in iverilog verilator; do
  command -v $tool > /dev/null || echo "missing tool: $tool"
done

if [ "$SIMULATOR" = verilator ]; then
  cell_model=("-DFUNCTIONAL" "-DUNIT_DELAY=" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v")
else
  cell_model=("-DFUNCTIONAL" "-DUNIT_DELAY=" "-l" "$CELLS/primitives.v" "-l" "$CELLS/sky130_fd_sc_hd.v")
fi

run prefix_adder $SIMULATOR cal_prefix_adder_tb \
  "$TB/cal_prefix_adder_tb.v" "$RTL/cal_prefix_adder.v"

run lead_one $SIMULATOR cal_lead_one_tb \
  "$TB/cal_lead_one_tb.v" "$RTL/cal_lead_one.v"

run mult $SIMULATOR cal_mult_tb \
  "$TB/cal_mult_tb.v" "$RTL/cal_mult.v" "$RTL/cal_prefix_adder.v"

run sync $SIMULATOR cal_sync_tb \
  "$TB/cal_sync_tb.v" "$RTL/cal_sync.v" "$RTL/cal_reset_sync.v"

run clock_gate $SIMULATOR cal_clock_gate_tb \
  "$TB/cal_clock_gate_tb.v" "$RTL/cal_clock_gate.v" "${cell_model[@]}"

run apb_bridge $SIMULATOR cal_apb_bridge_tb \
  "$TB/cal_apb_bridge_tb.v" "$RTL/cal_apb_bridge.v" "$RTL/cal_regs.v" \
  "$RTL/cal_sync.v" "$RTL/cal_reset_sync.v"

# The PDK SRAM model reads its array before declaring it, which Icarus
# rejects, so the SRAM benches always run on Verilator.
for size in 9 8; do
  for split in 0 1; do
    run sram_$((1 << size))_split$split verilator cal_sram_tb \
      -GADDR_BITS=$size -GSPLIT_CLOCKS=$split \
      "$TB/cal_sram_tb.v" "$RTL/cal_sram_512x32.v" "$RTL/cal_sram_256x32.v" \
      "$SRAMS/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$SRAMS/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
