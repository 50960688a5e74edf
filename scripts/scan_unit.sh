#!/bin/bash
# unit test of the scan scripts on a small netlist of the clock controllers,
# the register block and some registers in each domain
set -u
cd "$(dirname "$0")/.."

build=build/dft/scan_unit
mkdir -p "$build"
status=0

export FLOW_TOP=scan_top
export FLOW_DIR=$build/synth
export FLOW_SOURCES="rtl/csa_occ.sv rtl/csa_clock_mux.sv rtl/csa_reset_sync.sv rtl/csa_clock_gate.sv rtl/csa_sync.sv rtl/csa_csr.sv tests/cases/scan_unit_top.sv"
if ! TMPDIR=/tmp yosys -q -c flow/synth.tcl > "$build/synth.log" 2>&1; then
  tail -n 20 "$build/synth.log"
  echo "FAIL scan_unit synthesis"
  exit 1
fi

# swap and stitch, once as delivered and once with a first-stage pattern that
# matches the flit counters, which otherwise end several chains
export SCAN_UNIT_NETLIST=$FLOW_DIR/1_synth.v
for run in plain ends; do
  export SCAN_UNIT_OUTPUT=$build/stitched_$run.v
  export SCAN_CHAIN_FILE=$build/chains_$run.txt
  if [ $run = ends ]; then
    export SCAN_SYNC_FIRST_STAGE='*_flits*'
  else
    unset SCAN_SYNC_FIRST_STAGE
  fi
  if ! timeout 900 openroad -no_init -threads 2 -exit scripts/scan_unit.tcl > "$build/openroad_$run.log" 2>&1; then
    grep -v STA-1212 "$build/openroad_$run.log" | tail -n 20
    echo "FAIL scan_unit openroad ($run)"
    exit 1
  fi
  grep '^scan_' "$build/openroad_$run.log" | grep -v 'left out '
  pattern=${SCAN_SYNC_FIRST_STAGE:-*sync_stage1*}
  while read -r port domain length first last; do
    case "$last" in
      $pattern)
        echo "chain $port ends on $last"
        status=1
        ;;
    esac
  done < "$SCAN_CHAIN_FILE"
  if ! python3 scripts/scan_shift_sim.py "$SCAN_UNIT_OUTPUT" --top scan_top --build "$build/sim_$run" \
      --clock link_clk=1.0 --clock emu_clk=1.3 --clock cfg_clk=2.0 --chain-file "$SCAN_CHAIN_FILE" \
      > "$build/sim_$run.log" 2>&1; then
    status=1
  fi
  grep -v ' 0 errors$' "$build/sim_$run.log"
done

# a flop whose scan enable is tied low must break its chain
broken=$build/stitched_broken.v
awk '!done && /\.SE\(scan_en\)/ { sub(/\.SE\(scan_en\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
  "$build/stitched_plain.v" > "$broken"
if python3 scripts/scan_shift_sim.py "$broken" --top scan_top --build "$build/sim_broken" \
    --clock link_clk=1.0 --clock emu_clk=1.3 --clock cfg_clk=2.0 > "$build/sim_broken.log" 2>&1; then
  echo "the shift simulation passed a chain with one scan enable tied low"
  status=1
else
  echo "broken copy: $(grep -c 'errors' "$build/sim_broken.log") chain lines, $(grep '^SCAN' "$build/sim_broken.log")"
fi

if [ $status -eq 0 ]; then
  echo "PASS scan_unit"
else
  echo "FAIL scan_unit"
fi
exit $status
