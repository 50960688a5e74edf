#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/dft/csr
mkdir -p "$build"
if ! iverilog -g2012 -o "$build/sim" tests/cases/csr_tb.sv rtl/csa_csr.sv 2> "$build/compile.log"; then
  cat "$build/compile.log"
  echo "FAIL csr_sim compile"
  exit 1
fi
vvp -n "$build/sim" > "$build/sim.log" 2>&1
grep -v 'finish called' "$build/sim.log" | tail -n 12
if tail -n 3 "$build/sim.log" | grep -q "^CSR PASS"; then
  echo "PASS csr_sim"
  exit 0
fi
echo "FAIL csr_sim"
exit 1
