#!/bin/bash
set -euo pipefail

patch_file=$(realpath "$1")
expect=$2
work=$(realpath -m "$3")
shift 3
# Registers of the mutated copy that its reset leaves at their power-up value
unreset=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

case $expect in
  equivalent|different) ;;
  *) echo "MUTANT PROOF ERROR: expectation '$expect' is neither equivalent nor different"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/golden" "$work/mutated"
for file in rcc_pkg.sv rcc_clock_gate.sv rcc_post_arbiter.sv; do
  cp "$root/rtl/$file" "$work/golden/"
  cp "$root/rtl/$file" "$work/mutated/"
done
patch -s -p2 -d "$work/mutated" < "$patch_file"
cp "$here/icg_model.sv" "$here/post_arbiter_miter.sv" "$work/"
cd "$work"

# READ BOTH COPIES AND THE MITER
cat > miter.ys <<YS
read_slang golden/rcc_pkg.sv golden/rcc_clock_gate.sv golden/rcc_post_arbiter.sv icg_model.sv --top rcc_post_arbiter
hierarchy -top rcc_post_arbiter
proc
flatten
rename rcc_post_arbiter golden
design -stash golden
read_slang mutated/rcc_pkg.sv mutated/rcc_clock_gate.sv mutated/rcc_post_arbiter.sv icg_model.sv --top rcc_post_arbiter
hierarchy -top rcc_post_arbiter
proc
flatten
rename rcc_post_arbiter mutated
design -stash mutated
design -copy-from golden -as golden golden
design -copy-from mutated -as mutated mutated
read_slang post_arbiter_miter.sv --top post_arbiter_miter
hierarchy -top post_arbiter_miter
proc
flatten
opt_clean
YS

# RESET STATE
# Three cycles of reset with every other input unknown, written back as start values.
echo "sim -clock core_clk -resetn rst_n -rstlen 3 -n 3 -w post_arbiter_miter" >> miter.ys
for name in "${unreset[@]}"; do
  echo "setattr -unset init w:u_mutated.$name" >> miter.ys
done

# SEQUENTIAL MITER AS AIGER
# Latches and gated clocks become logic on one global clock, and each unset register
# gets a free start value.
cat >> miter.ys <<YS
clk2fflogic
opt_clean
setundef -anyseq
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit miter.aig
YS
yosys -q -l miter.log miter.ys > /dev/null 2> miter.warnings

# PROOF
timeout 1200 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > dprove.log 2>&1 || true
if grep -q "Networks are equivalent" dprove.log; then
  result=equivalent
elif grep -q "Networks are not equivalent" dprove.log; then
  result=different
else
  result=undecided
fi
grep -E "^(aig|miter)|Networks|asserted" dprove.log | head -5

if [ "$result" = "$expect" ]; then
  echo "MUTANT PROOF PASS: $(basename "$patch_file") is $result, as expected"
  exit 0
fi
echo "MUTANT PROOF FAIL: $(basename "$patch_file") is $result, expected $expect"
exit 1
