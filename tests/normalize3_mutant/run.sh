#!/bin/bash
# Settles a surviving mutant of the recursion's normalize3 (max0 inverted, or
# max1 without '!diff12[11]') with three proofs on mutated copies of the RTL.
set -euo pipefail

USAGE="usage: run.sh WORK_FOLDER [good|bad] [max0|max1] [RTL_FOLDER]"
WORK=${1:?$USAGE}
MODE=${2:-good}
MUTANT=${3:-max0}
TESTS=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$TESTS/../.." && pwd)
SOURCE=$(cd "${4:-$ROOT/rtl}" && pwd)

rm -rf "$WORK"
mkdir -p "$WORK"
cd "$WORK"
cp "$SOURCE"/normalize3.sv "$SOURCE"/lse_select.sv "$SOURCE"/lse_finish.sv \
   "$SOURCE"/crf_recursion.sv "$SOURCE"/crf_posterior.sv .
cp "$TESTS"/recursion_offset.sv "$TESTS"/posterior_offset.sv "$TESTS"/*.sby .

# mutated copies
case "$MUTANT" in
  max0)
    original='assign max0 = !diff01\[11\] && !diff02\[11\];'
    mutated='assign max0 = !(!diff01[11] \&\& !diff02[11]);'
    wrong_sign='result1 = diff10;'
    sign_error='result1 = diff01;'
    ;;
  max1)
    original='assign max1 = diff01\[11\] && !diff12\[11\];'
    mutated="assign max1 = diff01[11] \\&\\& 1'b1;"
    wrong_sign='result2 = diff21;'
    sign_error='result2 = diff12;'
    ;;
  *)
    echo "$USAGE"
    exit 1
    ;;
esac
if [ "$MODE" = bad ]; then
  # a sign error in the mutated term's branch, which no common offset
  # explains, and a posterior whose labels are moved apart
  original=$wrong_sign
  mutated=$sign_error
  sed -i 's/^read_slang /read_slang -D BAD /' posterior_offset.sby
  sed -i 's/^depth .*/depth 12/' recursion_offset.sby
fi
test "$(grep -c "$original" normalize3.sv)" = 1
sed -e "s/^module normalize3 /module normalize3_mutant /" -e "s/$original/$mutated/" normalize3.sv > normalize3_mutant.sv
! cmp -s normalize3.sv normalize3_mutant.sv
test "$(grep -c '^  normalize3 u_normalize' crf_recursion.sv)" = 1
sed -e "s/^module crf_recursion /module crf_recursion_mutant /" -e "s/^  normalize3 u_normalize/  normalize3_mutant u_normalize/" \
  crf_recursion.sv > crf_recursion_mutant.sv
grep -q '^module crf_recursion_mutant ' crf_recursion_mutant.sv
grep -q '^  normalize3_mutant u_normalize' crf_recursion_mutant.sv

# 1. The mutated module against the original: a distinguishing input must exist.
yosys -q -l module.log -p "read_slang normalize3.sv normalize3_mutant.sv --top normalize3 --top normalize3_mutant; proc; opt_clean; \
  miter -equiv -flatten -make_outputs normalize3 normalize3_mutant miter; \
  sat -verify -prove trigger 0 -show-inputs -show-outputs miter" > /dev/null 2>&1 && module_equal=1 || module_equal=0
if [ "$module_equal" = 1 ]; then
  echo "normalize3: the mutant is equivalent at its own ports"
else
  grep -q "SAT proof finished - model found: FAIL" module.log
  echo "normalize3: the mutant differs at its own ports; distinguishing input:"
  grep -E '\\in_value[012] ' module.log | head -3
  grep -E '\\(gold|gate)_(result[012]|largest) ' module.log | head -8
fi

# 2. The recursion: the mutant's metrics are the original's plus a common offset.
sby -f recursion_offset.sby > recursion_offset.log 2>&1 || true
tail -3 recursion_offset.log

# 3. The posterior: such offsets on alpha and beta change no record.
sby -f posterior_offset.sby > posterior_offset.log 2>&1 || true
tail -3 posterior_offset.log

if [ "$MODE" = bad ]; then
  grep -q "DONE (FAIL" recursion_offset.log
  grep -q "DONE (FAIL" posterior_offset.log
  echo "normalize3 $MUTANT bad inputs: both proofs fail"
else
  grep -q "DONE (PASS" recursion_offset.log
  grep -q "DONE (PASS" posterior_offset.log
  echo "normalize3 $MUTANT mutant: no call record changes"
fi
