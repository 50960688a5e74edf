#!/bin/bash
# usage: scripts/scan_sim.sh [DATABASE.odb | NETLIST.v]   (default build/flow/6_final.odb)
# shifts a pattern through every chain of the netlist; for a database that is
# the netlist beside it (6_final.v), or one written from it where there is none.
# The stitch report scan_chains.txt is read from the same folder.
set -u
cd "$(dirname "$0")/.."

input=${1:-build/flow/6_final.odb}
build=${SCAN_BUILD:-build/own/scan_sim}
mkdir -p "$build"
if [ ! -f "$input" ]; then
  echo "FAIL scan_sim: no $input"
  exit 1
fi

if [[ "$input" == *.v ]]; then
  netlist=$input
elif [ -f "${input%.odb}.v" ]; then
  netlist=${input%.odb}.v
else
  netlist=$build/$(basename "$input" .odb).v
  cat > "$build/write.tcl" <<TCL
read_db $input
write_verilog $netlist
TCL
  if ! openroad -no_init -exit "$build/write.tcl" > "$build/write.log" 2>&1; then
    tail -n 20 "$build/write.log"
    echo "FAIL scan_sim: netlist"
    exit 1
  fi
fi

chain_file=${SCAN_CHAIN_FILE:-$(dirname "$input")/scan_chains.txt}
chain_args=()
if [ -f "$chain_file" ]; then
  chain_args=(--chain-file "$chain_file")
else
  echo "scan_sim: no stitch report $chain_file, so chain lengths are not compared"
fi
echo "scan_sim: $netlist"
python3 scripts/scan_shift_sim.py "$netlist" --top csa --build "$build" \
  --clock link_clk=1.0 --clock emu_clk=1.0 --clock cfg_clk=2.0 \
  --model models/fakeram_256x64.v --model models/fakeregfile_128x64.v "${chain_args[@]}"
