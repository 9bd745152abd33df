#!/bin/sh
# ECO patch at the point where a change begins: a new register gates an enable

. "$(dirname "$0")/../eco_patch_liberty.sh"
out=$work/points
rm -rf "$out"
mkdir -p "$out" || exit 1
echo "case points: lim_reg gates en_reg for both start paths and not for its read-back"
python3 "$root/scripts/eco_patch.py" --old "$cases/eco_patch_points/old.v" --new "$cases/eco_patch_points/new.v" \
  $liberty --spare-types "$spare" --mode points --out "$out/points" > "$out/points.log" 2>&1
status=$?
grep -E "register |points|full check|patch cells" "$out/points.log"
[ $status -eq 0 ] || { echo "FAIL eco_patch exited with $status, see $out/points.log"; exit 1; }
python3 "$cases/eco_patch_points/check.py" "$out/points/patch.json" "$spare" || exit 1

# The expectations must reject the patch of the endpoints, which has no point
echo "case points expectations on the rectify-mode patch"
python3 "$root/scripts/eco_patch.py" --old "$cases/eco_patch_points/old.v" --new "$cases/eco_patch_points/new.v" \
  $liberty --spare-types "$spare" --mode rectify --out "$out/rectify" > "$out/rectify.log" 2>&1 \
  || { echo "FAIL see $out/rectify.log"; exit 1; }
if python3 "$cases/eco_patch_points/check.py" "$out/rectify/patch.json" "$spare" > "$out/rectify_check.log"; then
  echo "FAIL the expectations accept the rectify-mode patch, see $out/rectify_check.log"
  exit 1
fi
echo "  caught: $(tail -n 1 "$out/rectify_check.log")"
