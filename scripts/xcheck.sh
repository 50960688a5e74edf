#!/bin/bash
# usage: scripts/xcheck.sh [--broken-reset]
# --broken-reset runs a copy of the register block whose STATUS.snoop_timeout
# flop has lost its reset, and is expected to fail.
set -u
cd "$(dirname "$0")/.."

build=build/dft/reset_x
mkdir -p "$build"

if [ -f design.json ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  files="rtl/csa_pkg.sv $(ls rtl/*.sv | grep -v csa_pkg.sv | tr '\n' ' ')"
fi
if [ ! -f rtl/csa.sv ]; then
  echo "FAIL xcheck: rtl/csa.sv is missing"
  exit 1
fi

if [ "${1:-}" = "--broken-reset" ]; then
  broken=$build/csa_csr_no_reset.sv
  sed '/if (cfg_reset) begin/,/end else begin/{/status_timeout  <= 1.b0;/d}' rtl/csa_csr.sv > "$broken"
  if cmp -s rtl/csa_csr.sv "$broken"; then
    echo "FAIL xcheck: the broken copy is not different"
    exit 1
  fi
  files=${files/rtl\/csa_csr.sv/$broken}
fi

# Icarus does not take every construct of the units, so the design is
# elaborated by Yosys first and simulated as behavioural Verilog
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cat > "$build/elaborate.ys" <<YOSYS
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_verilog -lib models/fakeram_256x64.v models/fakeregfile_128x64.v
read_slang -D SYNTHESIS --ignore-assertions --top csa $files
hierarchy -top csa
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $build/csa_elaborated.v
YOSYS
if ! TMPDIR=/tmp yosys -q -s "$build/elaborate.ys" > "$build/elaborate.log" 2>&1; then
  tail -n 20 "$build/elaborate.log"
  echo "FAIL xcheck elaboration"
  exit 1
fi

models=$(python3 scripts/asap7_sim_cells.py "$build/cells.v" "$build/csa_elaborated.v" --list-models) || {
  echo "FAIL xcheck cell models"
  exit 1
}
if ! iverilog -g2012 -o "$build/sim" -s csa_reset_x_tb tests/cases/csa_reset_x_tb.sv \
    "$build/csa_elaborated.v" "$build/cells.v" $models models/fakeram_256x64.v models/fakeregfile_128x64.v \
    2> "$build/compile.log"; then
  grep -v ifnone "$build/compile.log" | head -n 20
  echo "FAIL xcheck compile"
  exit 1
fi
vvp -n "$build/sim" > "$build/sim.log" 2>&1
grep -v 'finish called' "$build/sim.log" | tail -n 14
if tail -n 3 "$build/sim.log" | grep -q "^RESET_X PASS"; then
  echo "PASS xcheck"
  exit 0
fi
echo "FAIL xcheck"
exit 1
