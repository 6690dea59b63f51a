#!/bin/sh
# Equivalence of a netlist of the eight-lane derivative with an RTL top:
# eqcheck on a reference from gatesyn, whose top may differ from the netlist's
# Words: netlist stages-folder job-name work-folder reference-top netlist-top sources..
# Environment: PARAMETERS, top parameters of the reference (LANES=8 ..);
# CLOCKS and CONSTANTS, the job's clock list and held inputs where the top
# lacks hclk or test_mode; EXPECT=difference for a bad input
# Exit: 0 when the proof passes, or under EXPECT=difference when eqcheck
# refutes it with a difference listed; 9 when a step before eqcheck fails;
# else 1
set -u

netlist=$1
stages=$2
name=$3
work_root=$4
reference_top=$5
netlist_top=$6
shift 6
threads=${THREADS:-3}
budget=${BUDGET:-3600}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "equivalence: $name: $*" >&2
  exit 9
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$stages/ladder.txt" ] || fail "no stages in $stages"
[ "$#" -gt 0 ] || fail "no sources"

# eqcheck takes no path through a symbolic link and no input in its own
# folder, so the job runs in the real work folder with its inputs in in/.
work=$(realpath -m "$work_root")/$name
rm -rf "$work"
mkdir -p "$work/in" || fail "cannot make $work"

libraries=""
for vt in LVT SLVT RVT; do
  for file in "$platform"/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [ -f "$file" ] || fail "no library $file"
    libraries="$libraries $file"
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail "no library $macro.lib"
  libraries="$libraries $platform/lib/NLDM/$macro.lib"
done
quoted=$(for file in $libraries; do printf "'%s', " "$file"; done | sed 's/, $//')

# Reference, with the scan outputs kept: they are tied low in both designs.
reference_libraries=$(for file in $libraries; do case $file in *_LVT_*|*fakeram*) printf -- "--lib %s " "$file";; esac; done)
parameters=$(for value in ${PARAMETERS:-}; do printf -- "-G %s " "$value"; done)
gatesyn ref --top "$reference_top" $parameters $reference_libraries \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || fail "no reference of $reference_top (see $work/ref.log)"
cp "$netlist" "$work/in/net.v" || fail "cannot copy $netlist"
cp -r "$stages" "$work/in/stages" || fail "cannot copy $stages"

# Job
sed -e "s|@LIBERTY@|$quoted|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  -e "s|^verilog_design1_top: .*|verilog_design1_top: '$reference_top'|" \
  -e "s|^verilog_design2_top: .*|verilog_design2_top: '$netlist_top'|" \
  tools/equivalence/job.yaml.in > "$work/job.yaml" || fail "no job file"
if [ -n "${CLOCKS:-}" ]; then
  clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
  sed -i "s|^clock: .*|clock: [$clocks]|" "$work/job.yaml"
fi
if [ -n "${CONSTANTS:-}" ]; then
  sed -i "s|^constants: .*|constants: {$CONSTANTS}|" "$work/job.yaml"
fi
grep -q "^verilog_design1_top: '$reference_top'$" "$work/job.yaml" || fail "job file without the reference top"
grep -q "^verilog_design2_top: '$netlist_top'$" "$work/job.yaml" || fail "job file without the netlist top"

cd "$work" || fail "cannot enter $work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
echo "equivalence: $name: eqcheck exit $status in $(( $(date +%s) - start )) s ($work)"

if [ "${EXPECT:-}" != difference ]; then
  [ "$status" -eq 0 ]
  exit
fi

# A bad input passes only when it is refuted with a difference listed; exit
# 2, no answer, is not enough.
[ "$status" -eq 1 ] || { echo "equivalence: $name: not refuted"; exit 1; }
python3 - "$name" <<'PYTHON'
import json
import sys

name = sys.argv[1]
report = json.load(open("report.json"))
comparison = report.get("comparison") or {}
differences = comparison.get("differences") or []
if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("difference_kind") != "refuted" or not differences:
    sys.exit(f"equivalence: {name}: no difference listed ({report.get('verdict')}, {comparison.get('difference_kind')})")
for difference in differences:
    print(f"equivalence: {name}: refuted at {difference.get('golden')} against {difference.get('candidate')}"
          f" after {difference.get('frames')} frames")
PYTHON
