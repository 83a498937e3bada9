#!/bin/sh
# Equivalence of dpd_act_tap with a copy that carries one mutation, by register correspondence in Yosys
#
# usage: run.sh WORK MUTATION
# MUTATION is a sed script that rewrites one line of rtl/dpd_act_tap.sv. Every signal of the same name is
# matched, and equiv_simple and equiv_induct prove that none can diverge once the two copies agree, as they do
# from the common start at zero.
set -u

work=$1
mutation=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
mkdir -p "$work"

if [ ! -f "$mutation" ]; then
  echo "formal FAIL: $mutation not found"
  exit 2
fi

# Mutant copy
sed -f "$mutation" -e 's/^module dpd_act_tap #(/module dpd_act_tap_mutant #(/' "$rtl/dpd_act_tap.sv" > "$work/dpd_act_tap_mutant.sv"
changed=$(diff "$rtl/dpd_act_tap.sv" "$work/dpd_act_tap_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ] || ! grep -q '^module dpd_act_tap_mutant #(' "$work/dpd_act_tap_mutant.sv"; then
  echo "formal FAIL: $(basename "$mutation") does not change exactly one line of rtl/dpd_act_tap.sv"
  exit 2
fi
diff "$rtl/dpd_act_tap.sv" "$work/dpd_act_tap_mutant.sv" | grep '^[<>]'

# interpolated_i is the sum that the mutation changes. It is left unmatched, so the proof goes through the
# saturated gain that the tap registers.
echo interpolated_i > "$work/unmatched.txt"

cat > "$work/equiv.ys" <<SCRIPT
read_slang --top dpd_act_tap $rtl/dpd_act_tap.sv $rtl/dpd_act_multiplier.sv $rtl/dpd_act_compressor.sv
proc
flatten
opt_clean
rename dpd_act_tap gold
design -stash gold

read_slang --top dpd_act_tap_mutant $work/dpd_act_tap_mutant.sv $rtl/dpd_act_multiplier.sv $rtl/dpd_act_compressor.sv
proc
flatten
opt_clean
rename dpd_act_tap_mutant gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
select -assert-count 33 w:product_i %ci1 t:\\\$equiv %i
select -assert-count 33 w:product_q %ci1 t:\\\$equiv %i
select -assert-count 16 w:gain_i %ci1 t:\\\$equiv %i

equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
SCRIPT

if ! yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1; then
  grep ERROR "$work/equiv.log" 2>/dev/null | head -3
  echo "formal FAIL: Yosys did not complete the proof script"
  exit 2
fi

summary=$(grep -E '^ +Of those cells [0-9]+ are proven and [0-9]+ are unproven\.$' "$work/equiv.log" | tail -1)
proven=$(echo "$summary" | sed -n 's/.* \([0-9]*\) are proven and \([0-9]*\) are unproven\./\1/p')
unproven=$(echo "$summary" | sed -n 's/.* \([0-9]*\) are proven and \([0-9]*\) are unproven\./\2/p')
if [ -z "$proven" ] || [ -z "$unproven" ] || [ "$proven" -eq 0 ]; then
  echo "formal FAIL: no equivalence summary in $work/equiv.log"
  exit 2
fi
if [ "$unproven" -ne 0 ]; then
  grep 'Unproven \$equiv' "$work/equiv.log" | sed 's/.*find_same_wires\$[0-9]*: //' | head -5
  echo "formal FAIL: $unproven unproven of $((proven + unproven)) matched signals"
  exit 1
fi
echo "formal PASS: $proven matched signals equal, outputs product_i and product_q among them"
