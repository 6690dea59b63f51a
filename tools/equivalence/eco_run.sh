#!/bin/sh
# Equivalence of an ECO netlist with patched RTL: eqcheck on a reference from
# gatesyn, as run.sh does for the frozen RTL
# Words: netlist stages-folder job-name rtl-folder work-folder
set -eu

netlist=$1
stages=$2
name=$3
rtl_dir=$4
work_root=$5
threads=${THREADS:-3}
budget=${BUDGET:-3600}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# eqcheck takes no path through a symbolic link and no input in its own
# folder, so the job runs in the real work folder with its inputs in in/.
work=$(realpath -m "$work_root")/$name
rm -rf "$work"
mkdir -p "$work/in"

libraries=""
for vt in LVT SLVT RVT; do
  for file in "$platform"/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz \
      "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries $file"
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  libraries="$libraries $platform/lib/NLDM/$macro.lib"
done
quoted=$(for file in $libraries; do printf "'%s', " "$file"; done | sed 's/, $//')

reference_libraries=$(for file in $libraries; do case $file in *_LVT_*|*fakeram*) printf -- "--lib %s " "$file";; esac; done)
rtl=$(ls "$rtl_dir"/*.sv | LC_ALL=C sort)
gatesyn ref --top antshrike_bc $reference_libraries --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1
python3 tools/equivalence/drop_ports.py "$netlist" "$work/in/net.v" --port scan_out
cp -r "$stages" "$work/in/stages"

sed -e "s|@LIBERTY@|$quoted|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  tools/equivalence/job.yaml.in > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$status" > exit_status
tail -n 20 run.log
echo "equivalence: $name: eqcheck exit $status ($work)"
[ "$status" -eq 0 ]
