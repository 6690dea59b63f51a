#!/bin/bash
# Mutants of the ECO 1 register bits, each a patch on the patched RTL. Every
# mutant must fail the bench test that its patch names, and the unmutated RTL
# must pass them all. With 'bad', a copy with no change is added as a mutant,
# which survives, so the run must fail.
set -uo pipefail

SOURCE=${1:?usage: run.sh PATCHED_SOURCE WORK_FOLDER [bad]}
WORK=${2:?usage: run.sh PATCHED_SOURCE WORK_FOLDER [bad]}
MODE=${3:-good}
: "${SIMULATOR:?set SIMULATOR to the command that compiles and runs the bench}"
MUTANTS=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$MUTANTS/../.." && pwd)

rm -rf "$WORK"
mkdir -p "$WORK"

# verdict of one run: pass, fail, or error when the bench gave neither
run_bench() {
  local copy=$1 test=$2 log=$3
  $SIMULATOR "$ROOT"/tests/xcheck/cells.sv "$copy"/rtl/*.sv "$copy"/rtl/models/*.sv \
    "$copy"/tb/model/bc_model_pkg.sv "$copy"/tb/antshrike_bc_tb.sv "+test=$test" > "$log" 2>&1
  local status=$?
  if grep -q "^BENCH FAIL" "$log"; then
    echo fail
  elif [ $status = 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo pass
  else
    echo error
  fi
}

test_of() {
  sed -n 's/^test: *//p' "$1" | head -1
}

patches=("$MUTANTS"/*.patch)
tests=$(for patch in "${patches[@]}"; do test_of "$patch"; done | sort -u)
if [ -z "$tests" ]; then
  echo "no mutant names a test"
  exit 1
fi

# unmutated RTL
missed=0
cp -r "$SOURCE" "$WORK/unmutated"
for test in $tests; do
  verdict=$(run_bench "$WORK/unmutated" "$test" "$WORK/unmutated/$test.log")
  printf '%-16s %-10s %s\n' unmutated "$test" "$verdict"
  [ "$verdict" = pass ] || missed=1
done

names=()
for patch in "${patches[@]}"; do
  names+=("$(basename "$patch" .patch)")
done
[ "$MODE" = bad ] && names+=(unchanged)

for name in "${names[@]}"; do
  copy="$WORK/$name"
  cp -r "$SOURCE" "$copy"
  if [ "$name" = unchanged ]; then
    test=$(test_of "${patches[0]}")
  else
    test=$(test_of "$MUTANTS/$name.patch")
    if [ -z "$test" ] || ! patch -p1 -s -d "$copy" < "$MUTANTS/$name.patch"; then
      printf '%-16s %-10s %s\n' "$name" "$test" "patch does not apply"
      missed=1
      continue
    fi
  fi
  verdict=$(run_bench "$copy" "$test" "$copy/$test.log")
  case $verdict in
    fail) result="killed: $(grep -m1 "^BENCH FAIL" "$copy/$test.log" | sed 's/^BENCH FAIL //; s/ (test .*//')" ;;
    pass) result="survived"; missed=1 ;;
    *) result="no verdict (see $copy/$test.log)"; missed=1 ;;
  esac
  printf '%-16s %-10s %s\n' "$name" "$test" "$result"
done

if [ $missed != 0 ]; then
  echo "ECO 1 MUTANTS FAIL"
  exit 1
fi
echo "ECO 1 MUTANTS PASS: ${#names[@]} mutants killed, unmutated RTL passes"
