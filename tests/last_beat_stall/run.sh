#!/bin/bash
# Last-beat stall testbench on the lane's RTL ('bad': the surviving set_done mutant, which must fail)
set -uo pipefail

USAGE="usage: run.sh RTL_FOLDER MODEL_FOLDER WORK_FOLDER [bad]"
SOURCE=$(cd "${1:?$USAGE}" && pwd) || exit 1
MODELS=$(cd "${2:?$USAGE}" && pwd) || exit 1
WORK=${3:?$USAGE}
MODE=${4:-good}
: "${SIMULATOR:?set SIMULATOR to the command that compiles and runs the testbench}"
TESTS=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$TESTS/../.." && pwd)

rm -rf "$WORK"
mkdir -p "$WORK/rtl"
for name in crf_engine crf_recursion crf_posterior normalize3 lse_select lse_finish \
            call_packer lane_counters clock_gate sram_256x128; do
  cp "$SOURCE/$name.sv" "$WORK/rtl/" || exit 1
done

# mutant
if [ "$MODE" = bad ]; then
  original='assign set_done = push && last_due;'
  test "$(grep -c "^  $original\$" "$WORK/rtl/crf_engine.sv")" = 1 || exit 1
  sed -i "s/^  $original\$/  assign set_done = 1'b1 \&\& last_due;/" "$WORK/rtl/crf_engine.sv"
  ! cmp -s "$SOURCE/crf_engine.sv" "$WORK/rtl/crf_engine.sv" || exit 1
  grep -n "assign set_done" "$WORK/rtl/crf_engine.sv"
fi

log=$WORK/simulation.log
$SIMULATOR "$ROOT"/tests/xcheck/cells.sv "$WORK"/rtl/*.sv "$MODELS"/fakeram_256x128.sv \
  "$TESTS"/last_beat_stall_tb.sv > "$log" 2>&1
status=$?
grep "^reference set\|^held set\|^LAST BEAT STALL" "$log"

if grep -q "^LAST BEAT STALL FAIL" "$log"; then
  echo "last beat stall ($MODE): fail"
  exit 1
elif [ $status = 0 ] && [ "$(grep -c "^LAST BEAT STALL PASS" "$log")" = 1 ] \
     && grep -q "^held set: 40 beats, last beat held 24 cycles, SETS 2$" "$log"; then
  echo "last beat stall ($MODE): pass"
else
  tail -20 "$log"
  echo "last beat stall ($MODE): no verdict (exit $status)"
  exit 2
fi
