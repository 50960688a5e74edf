#!/bin/bash
# usage: scripts/scan_sim.sh [DATABASE.odb]   (default build/flow/6_final.odb)
# writes the netlist of the database and shifts a pattern through every chain
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
build=build/dft/scan_sim
mkdir -p "$build"
if [ ! -f "$database" ]; then
  echo "FAIL scan_sim: no $database"
  exit 1
fi

netlist=$build/$(basename "$database" .odb).v
cat > "$build/write.tcl" <<TCL
read_db $database
write_verilog $netlist
TCL
if ! openroad -no_init -exit "$build/write.tcl" > "$build/write.log" 2>&1; then
  tail -n 20 "$build/write.log"
  echo "FAIL scan_sim: netlist"
  exit 1
fi

chain_file=$(dirname "$database")/scan_chains.txt
chain_args=()
if [ -f "$chain_file" ]; then
  chain_args=(--chain-file "$chain_file")
fi
python3 scripts/scan_shift_sim.py "$netlist" --top csa --build "$build" \
  --clock link_clk=1.0 --clock emu_clk=1.0 --clock cfg_clk=2.0 \
  --model models/fakeram_256x64.v --model models/fakeregfile_128x64.v "${chain_args[@]}"
