#!/bin/bash
# Bit 94 of the metric store's write data must reach no output of the lane ('bad' probes bit 91, which is read)
set -euo pipefail

USAGE="usage: run.sh RTL_FOLDER MODEL_FOLDER WORK_FOLDER [bad]"
SOURCE=$(cd "${1:?$USAGE}" && pwd)
MODELS=$(cd "${2:?$USAGE}" && pwd)
WORK=${3:?$USAGE}
MODE=${4:-good}
TESTS=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$TESTS/../.." && pwd)

BIT=94
[ "$MODE" = bad ] && BIT=91

rm -rf "$WORK"
mkdir -p "$WORK"
cd "$WORK"
cp "$SOURCE"/*.sv "$MODELS"/*.sv "$ROOT"/tests/xcheck/cells.sv .

# free input ORed into the pin, brought out as a lane input
test "$(grep -c '^    \.wd_in   (write_data),$' sram_256x128.sv)" = 1
sed -i -e "s/^    \.wd_in   (write_data),\$/    .wd_in   ({write_data[127:$((BIT + 1))], write_data[$BIT] | probe, write_data[$((BIT - 1)):0]}),/" \
       -e 's/^  input  logic        clk,$/&\n  input  logic        probe,/' sram_256x128.sv
test "$(grep -c '^  sram_256x128 u_metric ($' lane.sv)" = 1
sed -i -e 's/^  input  logic         clk,$/&\n  input  logic         probe,/' \
       -e '/^  sram_256x128 u_metric ($/a\    .probe      (probe),' lane.sv
test "$(grep -c probe sram_256x128.sv)" = 2
test "$(grep -c probe lane.sv)" = 2

# fanout cone of the input, over single-bit gates and registers
# Every cell gets keep so that opt_clean only merges aliases. Otherwise it
# would sweep away the dead memory column before the cone is listed.
cat > cone.ys <<EOF
read_slang cells.sv $(ls *.sv | grep -v '^cells.sv$' | tr '\n' ' ')--top lane
hierarchy -check -top lane
proc
flatten
memory_collect
memory_map
techmap
setattr -set keep 1 c:*
opt_clean
splitnets -ports
select -assert-none t:\$mem*
select -assert-none c:* t:\$_* %d
tee -q -o cone_flops.txt select -list w:probe %co* t:\$_DFF_* %i
tee -q -o cone_wires.txt select -list w:probe %co* w:* %i
select -assert-min 257 w:probe %co* t:\$_DFF_* %i
select -assert-count 1 w:probe %co* w:u_engine.metric_read_data?$BIT? %i
tee -q -o outputs.txt select -list w:probe %co* o:* %i
select -assert-none w:probe %co* o:* %i
EOF

status=0
yosys -q -l cone.log cone.ys > /dev/null 2>&1 || status=$?
test -s cone_flops.txt
column=$(grep -c "^lane/u_metric\.u_sram\.memory\[[0-9]*\]\[$BIT\]\$" cone_wires.txt || true)
echo "bit $BIT: $(grep -c . cone_flops.txt) registers in the cone, $column of them bit $BIT of a word of the metric store"
test "$column" = 256
grep -v '^lane/\$' cone_wires.txt | grep -v 'u_metric\.u_sram\.memory\[' | sed 's/^lane\//  /' | awk 'NR <= 12'
if [ -s outputs.txt ]; then
  echo "bit $BIT reaches $(grep -c . outputs.txt) output bits of the lane, among them:"
  awk 'NR <= 8' outputs.txt | sed 's/^lane\//  /'
fi
if [ $status != 0 ]; then
  grep "^ERROR" cone.log || tail -5 cone.log
  exit 1
fi
echo "bit $BIT of the metric store's write data reaches no output of the lane"
