#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# antenna_gds_cases.sh  --  the GDS antenna check on layouts of known result
# ---------------------------------------------------------------------------
# Usage: scripts/antenna_gds_cases.sh OUT_DIR
#
# tests/antenna/antenna_gds_cases.py writes three layouts and the result each
# must give; the check runs on each and must give exactly that: a pass, a
# failure on met4 alone at the stated ratio and limit (to 0.1), or an error.
set -u
out=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
rm -rf "$out"
mkdir -p "$out"
python3 "$root/tests/antenna/antenna_gds_cases.py" "$out" || { echo "ANTENNA CASES ERROR: no layouts"; exit 2; }

misses=0
while read -r name expected rest; do
  report=$out/$name.rpt
  if klayout -b -r "$here/antenna_gds.drc" -rd gds="$out/$name.gds" -rd top=TOP -rd report="$report" \
       > "$out/$name.log" 2>&1; then
    status=ran
  else
    status=error
  fi
  case $expected in
    ERROR)
      if [ $status = error ]; then echo "pass  $name: the check refused it"; else echo "miss  $name: the check ran"; misses=$((misses + 1)); fi
      ;;
    PASS)
      if [ $status = ran ] && grep -q '^ANTENNA GDS PASS' "$report"; then
        echo "pass  $name: ANTENNA GDS PASS"
      else
        echo "miss  $name: expected a pass"; misses=$((misses + 1))
      fi
      ;;
    FAIL)
      read -r layer _ ratio _ limit <<< "$rest"
      lines=$(grep -c '^violation' "$report" 2>/dev/null)
      lines=${lines:-0}
      found=$(awk -v l="$layer" '$1 == "violation" && $2 == l { print $4, $6 }' "$report" 2>/dev/null)
      if [ $status = ran ] && grep -q '^ANTENNA GDS FAIL' "$report" && [ "$lines" -eq 1 ] \
         && awk -v f="$found" -v r="$ratio" -v m="$limit" 'BEGIN { split(f, a, " "); d1 = a[1] - r; d2 = a[2] - m;
              exit !(f != "" && d1 < 0.11 && d1 > -0.11 && d2 < 0.11 && d2 > -0.11) }'; then
        echo "pass  $name: FAIL on $layer, ratio and limit $found"
      else
        echo "miss  $name: expected one violation on $layer, ratio $ratio, limit $limit; got $lines: $found"
        misses=$((misses + 1))
      fi
      ;;
  esac
done < "$out/expected.txt"

if [ "$misses" -eq 0 ]; then
  echo "ANTENNA CASES PASS"
else
  echo "ANTENNA CASES FAIL: $misses misses"
  exit 1
fi
