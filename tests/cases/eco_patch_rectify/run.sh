#!/bin/sh
# ECO patch of a pair that differs by an XOR inside a larger cone

. "$(dirname "$0")/../eco_patch_liberty.sh"
out=$work/rectify
rm -rf "$out"
mkdir -p "$out" || exit 1
status=0
for mode in rectify cone; do
  echo "case rectify, mode $mode: q takes old D xor (r6 and r7)"
  python3 "$root/scripts/eco_patch.py" --old "$cases/eco_patch_rectify/old.v" --new "$cases/eco_patch_rectify/new.v" \
    $liberty --spare-types "$spare" --mode $mode --out "$out/$mode" > "$out/$mode.log" 2>&1
  code=$?
  grep -E "endpoint |patch cells|full check" "$out/$mode.log"
  [ $code -eq 0 ] || { echo "FAIL eco_patch exited with $code, see $out/$mode.log"; exit 1; }
done

# Check the rectified patch
python3 "$cases/eco_patch_rectify/check.py" "$out/rectify/patch.json" "$spare" || status=1

# The expectations must reject the full-cone patch
echo "case rectify expectations on the full-cone patch"
if python3 "$cases/eco_patch_rectify/check.py" "$out/cone/patch.json" "$spare" > "$out/cone_check.log"; then
  echo "FAIL the expectations accept the full-cone patch, see $out/cone_check.log"
  exit 1
fi
echo "  caught: $(tail -n 1 "$out/cone_check.log")"
exit $status
