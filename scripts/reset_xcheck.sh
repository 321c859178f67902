#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh  --  four-state output check after reset
# ---------------------------------------------------------------------------
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl_root="$root"
design=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl-root) rtl_root="$(cd "$2" && pwd)"; shift 2 ;;
        *)          design="$1"; shift ;;
    esac
done

out="$root/build/xcheck"
bench="$root/tests/xcheck/reset_xcheck_tb.v"
threads=3
passed=0
failed=0
mkdir -p "$out"

give_up() {
    echo "reset_xcheck: $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

[ -z "$design" ] || [ -f "$design" ] || give_up "no design $design"
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null 2>&1 || give_up "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"

# ---------------------------------------------------------------------------
# SRAM models
# ---------------------------------------------------------------------------
# Icarus rejects the kit's SRAM models as shipped, because the memory array
# is used above its declaration. Run-time copies get the declaration moved
# under the parameters, and their read messages turned off.
models=()
for master in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [ -f "$srams/$master.v" ] || give_up "no SRAM model $srams/$master.v"
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e 's/^\( *parameter RAM_DEPTH = .*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
        -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
        "$srams/$master.v" > "$out/$master.v"
    grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$out/$master.v" || give_up "memory declaration not moved in $master"
    models+=("$out/$master.v")
done

# ---------------------------------------------------------------------------
# One simulation
# ---------------------------------------------------------------------------
simulate() {
    local label="$1"
    shift
    echo "$label"
    if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o "$out/$label.vvp" \
            "$bench" "$@" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
            > "$out/$label.compile.log" 2>&1; then
        tail -n 20 "$out/$label.compile.log"
        give_up "$label does not compile, log in $out/$label.compile.log"
    fi
    timeout 1800 vvp -n "$out/$label.vvp" > "$out/$label.log" 2>&1
    local status=$?
    grep -v '^VCD\|^$\|finish called at' "$out/$label.log" | sed 's/^/  /'
    local summary
    summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$label.log" | tail -n 1)"
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        give_up "$label did not finish (exit $status), log in $out/$label.log"
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

# ---------------------------------------------------------------------------
# RTL, then the netlist if one is given
# ---------------------------------------------------------------------------
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ ${#files[@]} -gt 0 ] || give_up "no RTL files in design.json"
sources=()
for file in "${files[@]}"; do
    [ -f "$rtl_root/$file" ] || give_up "missing $rtl_root/$file"
    sources+=("$rtl_root/$file")
done
simulate rtl "${sources[@]}"

if [ -n "$design" ]; then
    netlist="$design"
    if [ "${design##*.}" = "odb" ]; then
        netlist="$out/$(basename "$design" .odb).v"
        printf 'set_thread_count %s\nread_db %s\nwrite_verilog %s\n' "$threads" "$design" "$netlist" > "$out/write_netlist.tcl"
        openroad -no_init -exit -threads "$threads" "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
            || give_up "netlist not written from $design, log in $out/write_netlist.log"
    fi
    simulate netlist "$netlist"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
