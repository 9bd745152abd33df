#!/bin/sh
# ECO patch of a small netlist pair with a known change

. "$(dirname "$0")/../eco_patch_liberty.sh"
out=$work/small
rm -rf "$out"
echo "case small: d_reg takes an XOR, z is rewired, e_reg is new, old_reg is removed"
python3 "$root/scripts/eco_patch.py" --old "$cases/eco_patch_small/old.v" --new "$cases/eco_patch_small/new.v" \
  $liberty --spare-types "$spare" --out "$out" > "$out.log" 2>&1
status=$?
cat "$out.log"
[ $status -eq 0 ] || { echo "FAIL eco_patch exited with $status"; exit 1; }
python3 "$cases/eco_patch_small/check.py" "$out/patch.json" "$spare"
[ $? -eq 0 ] || exit 1

# The expectations must reject a patch that lacks the change
echo "case small expectations on an empty patch"
python3 "$root/scripts/eco_patch.py" --old "$cases/eco_patch_small/old.v" --new "$cases/eco_patch_small/old.v" \
  $liberty --spare-types "$spare" --out "$out/empty" > "$out/empty.log" 2>&1 || { echo "FAIL see $out/empty.log"; exit 1; }
if python3 "$cases/eco_patch_small/check.py" "$out/empty/patch.json" "$spare" > "$out/empty_check.log"; then
  echo "FAIL the expectations accept an empty patch, see $out/empty_check.log"
  exit 1
fi
echo "  caught: $(tail -n 1 "$out/empty_check.log")"
