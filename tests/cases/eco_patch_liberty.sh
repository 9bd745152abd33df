# Liberty arguments for the ECO patch cases
# The small cases read only the LVT files, which hold every cell they use.

root=$(cd "$(dirname "$0")/../../.." && pwd)
settings=$root/build/setup/tech.tcl
[ -f "$settings" ] || { echo "FAIL $settings not found, run make setup"; exit 1; }
liberty=""
for file in $(sed -n 's/^set tech(libs,slow) {\(.*\)}$/\1/p' "$settings"); do
  case $file in *_LVT_*) liberty="$liberty --liberty $file" ;; esac
done
[ -n "$liberty" ] || { echo "FAIL no LVT Liberty file in $settings"; exit 1; }
liberty_all=""
for file in $(sed -n 's/^set tech(libs,\(slow\|macro\)) {\(.*\)}$/\2/p' "$settings"); do
  liberty_all="$liberty_all --liberty $file"
done
spare="INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L"
spare="$spare AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L"
spare="$spare AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L"
cases=$root/tests/cases
work=$root/build/eco/cases
mkdir -p "$work" || exit 1
