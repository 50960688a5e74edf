#!/bin/bash
# usage: scripts/occ_gate_sim.sh [DATABASE.odb] [NETLIST.v]
#   (default build/flow/6_final.odb and 6_final.v beside it, written from the
#   database when it is missing)
# Each corner reads DATABASE_<corner>.spef, or OCC_SPEF_<CORNER> where set, and
# estimates the parasitics from placement when that file does not exist.
# The database needs its clock tree: without one, each controller's output
# drives its whole domain and its delay of several ns swallows the pulses.
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
netlist=${2:-${database%.odb}.v}
build=${OCC_BUILD:-build/own/occ_gate}
period=${OCC_PERIOD:-1.0}
mkdir -p "$build"
if [ ! -f "$database" ]; then
  echo "FAIL occ_gate_sim: no $database"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  netlist=$build/$(basename "$database" .odb).v
  rm -f "$netlist"
fi

# delays of the whole block at each corner
for corner in slow fast; do
  variable=OCC_SPEF_${corner^^}
  spef=${!variable:-${database%.odb}_$corner.spef}
  if ! env FLOW_TOP=csa FLOW_DIR="$build" FLOW_THREADS=4 FLOW_CORNERS=$corner FLOW_SDC=none \
      OCC_ODB="$database" OCC_SPEF="$spef" OCC_SDF="$build/csa_$corner.sdf.gz" OCC_NETLIST="$netlist" \
      openroad -no_init -exit scripts/occ_sdf.tcl > "$build/sdf_$corner.log" 2>&1; then
    tail -n 20 "$build/sdf_$corner.log"
    echo "FAIL occ_gate_sim: sdf at $corner"
    exit 1
  fi
  grep '^occ_sdf:' "$build/sdf_$corner.log"
done

# the kit's models round every delay to their precision of 10 ps, so the
# simulation reads copies with a precision of 1 ps
models=()
mkdir -p "$build/models"
for model in $(python3 -c 'import sys; sys.path.insert(0, "scripts"); import asap7_sim_cells; print(" ".join(asap7_sim_cells.model_paths()))'); do
  copy=$build/models/$(basename "$model")
  sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$model" > "$copy"
  if grep -q '^`timescale 1ns/10ps' "$copy" || ! grep -q '^`timescale 1ns/1ps' "$copy"; then
    echo "FAIL occ_gate_sim: timescale of $model"
    exit 1
  fi
  models+=("$copy")
done

# A miss listed as occ_pulses in signoff/pending, with the largest shortfall
# against half a period in ps, is printed while no phase falls further short.
# Every other error still fails.
pending=$(sed -n 's/^occ_pulses[[:space:]].* \([0-9][0-9]*\) ps short of half a period.*$/\1/p' signoff/pending 2>/dev/null | head -n 1)

status=0
listed=""
for controller in u_link_occ:link_clk u_emu_occ:emu_clk; do
  instance=${controller%%:*}
  clock=${controller##*:}
  work=$build/$instance
  mkdir -p "$work"

  # the controller's fan-in cone, and the test clock multiplexer of cfg_clk
  # that the testbench runs beside it
  if ! python3 scripts/occ_gate_cut.py "$netlist" --output "$instance.u_func_mux" --module csa_occ \
      --port "$clock=clk_in" --port test_clk=test_clk --port test_mode=test_mode --port scan_en=scan_en \
      --verilog "$work/csa_occ.v" \
      --sdf "$build/csa_slow.sdf.gz=$work/csa_occ_slow.sdf=max" --sdf "$build/csa_fast.sdf.gz=$work/csa_occ_fast.sdf=min" ||
    ! python3 scripts/occ_gate_cut.py "$netlist" --output u_cfg_clock_mux.u_mux --module csa_clock_mux \
      --port cfg_clk=clk_in --port test_clk=test_clk --port test_mode=test_mode \
      --verilog "$work/csa_clock_mux.v" \
      --sdf "$build/csa_slow.sdf.gz=$work/csa_clock_mux_slow.sdf=max" --sdf "$build/csa_fast.sdf.gz=$work/csa_clock_mux_fast.sdf=min"; then
    echo "FAIL occ_gate_sim: cut of $instance"
    exit 1
  fi

  for corner in slow fast; do
    cat > "$work/annotate_$corner.v" <<VERILOG
module occ_annotate;
  initial begin
    \$sdf_annotate("$work/csa_occ_$corner.sdf", occ_pulses_tb.dut);
    \$sdf_annotate("$work/csa_clock_mux_$corner.sdf", occ_pulses_tb.cfg_mux);
  end
endmodule
VERILOG
    # a rise of the output is laid to the source clock that rose less than
    # LATENCY before it, and pulses are judged once the selects have settled
    # in the first functional window
    if ! iverilog -g2012 -gspecify -ginterconnect -o "$work/sim_$corner" \
        -Pocc_pulses_tb.FAST_PERIOD=$period -Pocc_pulses_tb.LATENCY=0.3 -Pocc_pulses_tb.SETTLE=40 \
        tests/cases/occ_pulses_tb.sv "$work/csa_occ.v" "$work/csa_clock_mux.v" "$work/annotate_$corner.v" "${models[@]}" \
        > "$work/compile_$corner.log" 2>&1; then
      grep -v 'ifnone\|Timing checks are not supported' "$work/compile_$corner.log" | head -n 20
      echo "FAIL occ_gate_sim: compile of $instance"
      exit 1
    fi
    vvp -n "$work/sim_$corner" > "$work/sim_$corner.log" 2>&1
    echo "occ_gate_sim: $instance at $corner"
    grep -v '^\$finish\|finish called' "$work/sim_$corner.log" | grep -v -i "sdf" | tail -n 6
    if grep -i "sdf.*\(error\|warning\)" "$work/sim_$corner.log" | head -n 5 | grep .; then
      status=1
    fi
    if ! tail -n 3 "$work/sim_$corner.log" | grep -q "^OCC PASS"; then
      shortfall=$(sed -n 's/^largest shortfall against half a period \(-\?[0-9]*\) ps (fast), \(-\?[0-9]*\) ps (cfg)$/\1 \2/p' "$work/sim_$corner.log" |
        awk '{ print ($1 > $2) ? $1 : $2 }')
      if [ -n "$pending" ] && [ -n "$shortfall" ] && [ "$shortfall" -le "$pending" ] &&
          tail -n 3 "$work/sim_$corner.log" | grep -q "^OCC FAIL 0 errors, "; then
        echo "occ_gate_sim: pending occ_pulses: $instance at $corner is $shortfall ps short of half a period (listed: $pending ps)"
        listed=" with the miss listed as occ_pulses"
      else
        status=1
      fi
    fi
    # a run without delays would pass as well
    if grep -q 'latency 0.000 ns (fast)\|, 0.000 ns (cfg)$' "$work/sim_$corner.log"; then
      echo "occ_gate_sim: no delays were annotated"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS occ_gate_sim ($database)$listed"
else
  echo "FAIL occ_gate_sim ($database)"
fi
exit $status
