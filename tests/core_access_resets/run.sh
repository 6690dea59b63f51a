#!/bin/bash
# Mutants of the core reset as the AHB slave sees it, each a patch on a copy
# of the patched sources that names the bench run which must kill it.
set -uo pipefail

usage="usage: run.sh PATCHED_SOURCE WORK_FOLDER [bad]"
SOURCE=${1:?$usage}
WORK=${2:?$usage}
MODE=${3:-good}
: "${SIMULATOR:?set SIMULATOR to the command that compiles and runs the bench}"
: "${PERIOD_NS:?set PERIOD_NS to the core clock period in ns}"
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
MUTANTS=$HERE/mutants

rm -rf "$WORK"
mkdir -p "$WORK"
VERDICTS=$WORK/verdicts.txt
: > "$VERDICTS"

# pass, fail, or error when the log has neither verdict
bench() {
  local copy=$1 run=$2 log=$3 status
  # the run's plusargs are separate words
  # shellcheck disable=SC2086
  $SIMULATOR "$ROOT"/tests/xcheck/cells.sv "$copy"/rtl/*.sv "$copy"/rtl/models/*.sv \
    "$copy"/tb/model/bc_model_pkg.sv "$copy"/tb/antshrike_bc_tb.sv $run +period_ns="$PERIOD_NS" > "$log" 2>&1
  status=$?
  if grep -q "^BENCH FAIL" "$log"; then
    echo fail
  elif [ $status = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo pass
  else
    echo error
  fi
}

run_of() {
  sed -n 's/^run: *//p' "$1" | head -1
}

log_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

verdict() {
  printf '%-24s %-30s %s\n' "$1" "$2" "$3" | tee -a "$VERDICTS"
}

patches=("$MUTANTS"/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "no mutant in $MUTANTS"
  exit 1
fi
runs=$(for patch in "${patches[@]}"; do run_of "$patch"; done | sort -u)
if [ -z "$runs" ]; then
  echo "no mutant names a run"
  exit 1
fi

# A kill counts only where the unmutated sources pass the same run.
missed=0
mkdir -p "$WORK/unmutated"
cp -r "$SOURCE"/rtl "$SOURCE"/tb "$WORK/unmutated/"
while read -r run; do
  result=$(bench "$WORK/unmutated" "$run" "$WORK/unmutated/$(log_name "$run").log")
  verdict unmutated "$(log_name "$run")" "$result"
  [ "$result" = pass ] || missed=1
done <<< "$runs"

# The bad twin enters the unmutated sources as a mutant, which survives.
names=()
if [ "$MODE" = bad ]; then
  names=(unchanged)
else
  for patch in "${patches[@]}"; do
    names+=("$(basename "$patch" .patch)")
  done
fi

for name in "${names[@]}"; do
  copy=$WORK/$name
  mkdir -p "$copy"
  cp -r "$SOURCE"/rtl "$SOURCE"/tb "$copy/"
  if [ "$name" = unchanged ]; then
    run=$(run_of "${patches[0]}")
  else
    run=$(run_of "$MUTANTS/$name.patch")
    if [ -z "$run" ] || ! patch -p1 -s -N -r - -d "$copy" < "$MUTANTS/$name.patch"; then
      verdict "$name" "-" "patch does not apply or names no run"
      missed=1
      continue
    fi
  fi
  log=$copy/$(log_name "$run").log
  case $(bench "$copy" "$run" "$log") in
    fail) result="killed: $(grep -m1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL //; s/ (test .*//')" ;;
    pass) result="survived"; missed=1 ;;
    *) result="no verdict (see $log)"; missed=1 ;;
  esac
  verdict "$name" "$(log_name "$run")" "$result"
done

if [ $missed != 0 ]; then
  echo "RESET MUTANTS FAIL"
  exit 1
fi
echo "RESET MUTANTS PASS: ${#names[@]} mutants killed, unmutated sources pass"
