#!/bin/sh
# ECO patch on bad inputs, each of which must fail with its message

. "$(dirname "$0")/../eco_patch_liberty.sh"
small=$cases/eco_patch_small
dir=$work/bad_input
rm -rf "$dir"
mkdir -p "$dir" || exit 1

# Make the bad netlists
head -n 14 "$small/old.v" > "$dir/truncated.v"
sed 's/XOR2xp5_ASAP7_75t_L/XOR2xp5_ASAP7_75t_Q/' "$small/new.v" > "$dir/unknown_cell.v"
sed 's/\.B(c_n), \.Y(xor_y)/.B(c_n), .Y(xor_y), .C(a_n)/' "$small/new.v" > "$dir/unknown_pin.v"
sed 's/  assign z = nand_y;/  assign z = nand_y;\n  assign nand_y = z;/' "$small/new.v" > "$dir/double_assign.v"

status=0
while read -r name old new spare_types message; do
  echo "case $name"
  [ "$spare_types" = "-" ] && spare_types=$spare
  python3 "$root/scripts/eco_patch.py" --old "$old" --new "$new" $liberty --spare-types "$spare_types" \
    --out "$dir/$name" > "$dir/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "FAIL.*$message" "$dir/$name.log"; then
    echo "  caught: $(grep -m1 FAIL "$dir/$name.log")"
  else
    echo "  FAIL not caught (exit $code), see $dir/$name.log"
    status=1
  fi
done <<CASES
truncated $dir/truncated.v $small/new.v - ends inside module
unknown_cell $small/old.v $dir/unknown_cell.v - XOR2xp5_ASAP7_75t_Q of instance _205_ is not in the Liberty files
unknown_pin $small/old.v $dir/unknown_pin.v - has no pin C
double_assign $small/old.v $dir/double_assign.v - assign
missing_file $small/old.v $dir/none.v - not found
no_spare_type $small/old.v $small/new.v MUX2x1_ASAP7_75t_L spare type MUX2x1_ASAP7_75t_L is not in the Liberty files
CASES
exit $status
