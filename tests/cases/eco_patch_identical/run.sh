#!/bin/sh
# ECO patch of a netlist against itself
# Set ECO_RELEASED to a full netlist to run it as a second pair.

. "$(dirname "$0")/../eco_patch_liberty.sh"
status=0
for pair in small:$cases/eco_patch_small/old.v ${ECO_RELEASED:+released:$ECO_RELEASED}; do
  name=${pair%%:*}
  netlist=${pair#*:}
  out=$work/identical_$name
  files=$liberty
  [ "$name" = released ] && files=$liberty_all
  rm -rf "$out"
  echo "case identical $name: $netlist"
  python3 "$root/scripts/eco_patch.py" --old "$netlist" --new "$netlist" $files --spare-types "$spare" \
    --out "$out" > "$out.log" 2>&1
  code=$?
  tail -n 6 "$out.log"
  if [ $code -ne 0 ]; then
    echo "FAIL eco_patch exited with $code"
    status=1
    continue
  fi
  python3 - "$out/patch.json" <<'PY' || status=1
import json, sys
patch = json.load(open(sys.argv[1]))
parts = {key: len(patch[key]) for key in ("cells", "leaves", "registers", "endpoints", "removed_registers")}
if any(parts.values()):
    print(f"FAIL the patch is not empty: {parts}")
    sys.exit(1)
print("  ok   the patch is empty")
PY
done
exit $status
