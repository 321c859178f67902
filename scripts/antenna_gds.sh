#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# antenna_gds.sh  --  antenna ratios on a GDS, with the pins named
# ---------------------------------------------------------------------------
# Usage: scripts/antenna_gds.sh GDS TOP DB OUT_DIR [JOBS]
#
# Runs scripts/antenna_gds.drc on GDS (cell TOP), the eleven layers of the
# technology LEF's antenna rules split among JOBS KLayout processes (flat,
# several GB each on this design), names each violation's pin from the
# routed database DB (scripts/antenna_gds_names.tcl) and prints the
# verdict. Exit 0 on ANTENNA GDS PASS, 1 on FAIL, 2 when the check could
# not run or a report lacks its layer line or verdict.
set -u
gds=$1
top=$2
db=$3
out=$4
jobs=${5:-4}
here=$(cd "$(dirname "$0")" && pwd)
layers="li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5"
mkdir -p "$out"
report=$out/antenna_gds.rpt
named=$out/antenna_gds.named.txt
rm -f "$report" "$named" "$out"/layer_*.rpt "$out"/layer_*.log

for file in "$gds" "$db"; do
  [ -s "$file" ] || { echo "antenna_gds: no $file"; echo "ANTENNA GDS ERROR"; exit 2; }
done

# The layers are split into JOBS groups of neighbours, one KLayout process
# each; a group reads every layer up to its highest.
start=$(date +%s)
groups=$(python3 -c '
import sys
layers, jobs = sys.argv[1].split(), max(1, min(int(sys.argv[2]), 11))
size = -(-len(layers) // jobs)
print("\n".join(",".join(layers[i:i + size]) for i in range(0, len(layers), size)))' "$layers" "$jobs")
printf '%s\n' $groups | xargs -P "$jobs" -I{} sh -c \
  'klayout -b -r "$1/antenna_gds.drc" -rd gds="$2" -rd top="$3" -rd layers={} -rd report="$4/layer_{}.rpt" > "$4/layer_{}.log" 2>&1 || echo "antenna_gds: layers {} stopped, log $4/layer_{}.log"' \
  _ "$here" "$gds" "$top" "$out"

# Each group's report must end in a verdict and hold a line for each of
# its layers.
{
  echo "# antenna_gds: $gds ($top), $jobs processes, $(( $(date +%s) - start )) s"
  for group in $groups; do
    part=$out/layer_$group.rpt
    for layer in ${group//,/ }; do
      if [ ! -s "$part" ] || ! grep -q "^layer $layer " "$part" || ! grep -qE '^ANTENNA GDS (PASS|FAIL)' "$part"; then
        echo "error $layer: no complete report ($out/layer_$group.log)"
        continue
      fi
      grep -E "^(violation $layer |layer $layer )" "$part"
    done
  done
} > "$report"
errors=$(grep -c '^error ' "$report")
total=$(grep -c '^violation ' "$report")
failing=$(awk '$1 == "layer" && $4 > 0' "$report" | wc -l)
grep -E '^(layer|error) ' "$report"
if [ "$errors" -gt 0 ]; then
  echo "ANTENNA GDS ERROR: $errors layers without a complete report" | tee -a "$report"
  exit 2
fi
if [ "$total" -eq 0 ]; then
  echo "ANTENNA GDS PASS" | tee -a "$report"
  exit 0
fi
if ANTENNA_DB=$db ANTENNA_REPORT=$report ANTENNA_NAMED=$named \
     openroad -no_init -exit -threads 1 "$here/antenna_gds_names.tcl" > "$out/antenna_gds_names.log" 2>&1; then
  cat "$named"
else
  tail -n 20 "$out/antenna_gds_names.log"
  echo "antenna_gds: the pins could not be named; the verdict stands"
fi
echo "ANTENNA GDS FAIL: $total nets over on $failing layers" | tee -a "$report"
exit 1
