#!/bin/bash
# usage: scripts/occ_sim.sh [--broken-gate]
# --broken-gate runs a copy of csa_occ whose capture gate takes scan_en on its
# test enable, and is expected to fail.
set -u
cd "$(dirname "$0")/.."

build=build/dft/occ
occ=rtl/csa_occ.sv
mkdir -p "$build"

if [ "${1:-}" = "--broken-gate" ]; then
  occ=$build/csa_occ_gate_te.sv
  sed "s/\.SE   (1'b0)/.SE   (scan_en)/" rtl/csa_occ.sv > "$occ"
  if cmp -s rtl/csa_occ.sv "$occ"; then
    echo "OCC FAIL the broken copy is not different"
    exit 1
  fi
fi

models=$(python3 scripts/asap7_sim_cells.py "$build/cells.v" "$occ" rtl/csa_clock_mux.sv --list-models) || {
  echo "OCC FAIL cell models"
  exit 1
}

status=0
for period in 1.0 4.0 1.37; do
  if ! iverilog -g2012 -Pocc_pulses_tb.FAST_PERIOD=$period -o "$build/sim_$period" \
      tests/cases/occ_pulses_tb.sv "$occ" rtl/csa_clock_mux.sv "$build/cells.v" $models \
      2> "$build/compile_$period.log"; then
    cat "$build/compile_$period.log"
    echo "OCC FAIL compile"
    exit 1
  fi
  vvp -n "$build/sim_$period" > "$build/sim_$period.log" 2>&1
  grep -v '^\$finish\|finish called' "$build/sim_$period.log" | tail -n 12
  if ! tail -n 3 "$build/sim_$period.log" | grep -q "^OCC PASS"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS occ_sim ($occ)"
else
  echo "FAIL occ_sim ($occ)"
fi
exit $status
