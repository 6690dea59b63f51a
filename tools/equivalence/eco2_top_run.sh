#!/bin/sh
# Equivalence of the top's ECO 2 netlist with the patched RTL: eqcheck against
# a gatesyn reference of the RTL, the tile a black box in both designs
# Words: netlist job-name work-folder top sources..
# Environment: STAGES, a folder of synthesis stages that guides the search;
# CLOCKS and CONSTANTS, the job's clock list and held inputs; BOXES, modules
# that stay black boxes; TIE_PINS, entries MODULE.PIN whose pin is tied low
# on every instance in both designs; REMOVE_PORTS, outputs taken off both
# designs; RESET and RESET_CYCLES, the job's reset map and its length;
# EXPECT=difference for a bad input
# Exit: 0 when the proof passes, or under EXPECT=difference when eqcheck
# refutes it with a difference listed; 9 when a step before eqcheck fails;
# else 1. The job folder keeps exit_status and report.json for refuted.py.
set -u

netlist=$1
name=$2
work_root=$3
top=$4
shift 4
threads=${THREADS:-3}
budget=${BUDGET:-3600}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "equivalence: $name: $*" >&2
  exit 9
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ "$#" -gt 0 ] || fail "no sources"
[ -n "${STAGES:-}" ] || fail "no STAGES"
[ -f "$STAGES/ladder.txt" ] || fail "no stages in $STAGES"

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

# Reference
reference_libraries=$(for file in $libraries; do printf -- "--lib %s " "$file"; done)
boxes=$(for box in ${BOXES:-}; do printf -- "--blackbox %s " "$box"; done)
removed=$(for port in ${REMOVE_PORTS:-}; do printf -- "--remove-port %s " "$port"; done)
gatesyn ref --top "$top" $reference_libraries $boxes $removed \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || fail "no reference of $top (see $work/ref.log)"
for box in ${BOXES:-}; do
  grep -q "^module $box(" "$work/in/ref.v.boxes" || fail "no box $box in the reference's boxes"
done

# Netlist, without the removed ports
ports=$(for port in ${REMOVE_PORTS:-}; do printf -- "--port %s " "$port"; done)
if [ -n "$ports" ]; then
  python3 tools/equivalence/drop_ports.py "$netlist" "$work/in/net.v" $ports > "$work/drop_ports.log" 2>&1 \
    || fail "cannot drop ${REMOVE_PORTS} (see $work/drop_ports.log)"
else
  cp "$netlist" "$work/in/net.v" || fail "cannot copy $netlist"
fi

# Box pins tied low in both designs
# The width comes from the box's port in the reference's .boxes file.
if [ -n "${TIE_PINS:-}" ]; then
  python3 - "$work/in/ref.v.boxes" "$work/in/ref.v" "$work/in/net.v" ${TIE_PINS} > "$work/tie_pins.log" 2>&1 <<'PYTHON' \
    || fail "cannot tie ${TIE_PINS} (see $work/tie_pins.log)"
import re
import sys

boxes_file, *designs = sys.argv[1:4]
entries = sys.argv[4:]
boxes = open(boxes_file).read()
for entry in entries:
    module, pin = entry.split(".")
    body = re.search(r"^module " + re.escape(module) + r"\((.*?)^endmodule", boxes, re.M | re.S)
    if not body:
        sys.exit(f"tie pins: no box {module}")
    port = re.search(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?" + re.escape(pin) + r"\s*;", body.group(1), re.M)
    if not port:
        sys.exit(f"tie pins: no input {pin} of {module}")
    width = abs(int(port.group(1)) - int(port.group(2))) + 1 if port.group(1) else 1
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*?)\)")
    counts = []
    for design in designs:
        text = open(design).read()
        count = 0

        def tie(match):
            global count
            found = connection.findall(match.group(2))
            if len(found) != 1:
                sys.exit(f"tie pins: {len(found)} {pin} pins on {match.group(1)} in {design}")
            count += 1
            return connection.sub(f".{pin}({width}'b{'0' * width})", match.group(0), 1)

        text = instance.sub(tie, text)
        open(design, "w").write(text)
        counts.append(count)
        print(f"tie pins: {design}: {pin} of {count} {module} instances tied to {width}'b0")
    if counts[0] == 0 or counts[0] != counts[1]:
        sys.exit(f"tie pins: {module}.{pin} tied on {counts[0]} and {counts[1]} instances")
PYTHON
fi

# Job
sed -e "s|@LIBERTY@|$quoted|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  -e "s|^verilog_design1_top: .*|verilog_design1_top: '$top'|" \
  -e "s|^verilog_design2_top: .*|verilog_design2_top: '$top'|" \
  tools/equivalence/job.yaml.in > "$work/job.yaml" || fail "no job file"
cp -r "$STAGES" "$work/in/stages" || fail "cannot copy $STAGES"
if [ -n "${CLOCKS:-}" ]; then
  clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
  sed -i "s|^clock: .*|clock: [$clocks]|" "$work/job.yaml"
fi
if [ -n "${CONSTANTS:-}" ]; then
  sed -i "s|^constants: .*|constants: {$CONSTANTS}|" "$work/job.yaml"
fi
if [ -n "${RESET:-}" ]; then
  printf 'reset: {%s}\nreset_cycles: %s\n' "$RESET" "${RESET_CYCLES:-4}" >> "$work/job.yaml"
fi
grep -q "^verilog_design2_top: '$top'$" "$work/job.yaml" || fail "job file without the top"

cd "$work" || fail "cannot enter $work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$status" > exit_status
tail -n 3 run.log
echo "equivalence: $name: eqcheck exit $status in $(( $(date +%s) - start )) s ($work)"

if [ "${EXPECT:-}" != difference ]; then
  [ "$status" -eq 0 ] || exit 1
  for box in ${BOXES:-}; do
    grep -q "boxes, compared at their pins alone: [1-9]" run.log || { echo "equivalence: $name: no box compared"; exit 1; }
  done
  exit 0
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
