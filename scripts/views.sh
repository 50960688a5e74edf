#!/bin/bash
# usage: scripts/views.sh [DATABASE.odb] [LAYOUT.gds]   (default build/flow/6_final.odb and .gds)
# parasitics are read from DATABASE_slow.spef and DATABASE_fast.spef
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
gds=${2:-build/flow/6_final.gds}
views=${VIEWS_DIR:-build/views}
work=$views/work
top=csa
spef_base=$(dirname "$database")/$(basename "$database" .odb)
for file in "$database" "$gds" "${spef_base}_slow.spef" "${spef_base}_fast.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL views: no $file"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$views/$top".* "$views/$top"_* "$work"/*.log
rm -rf "$views/reports"

# two sessions at a time, sharing the threads
threads=${VIEWS_THREADS:-4}
slots=$(( threads > 1 ? 2 : 1 ))
export FLOW_TOP=$top FLOW_DIR=$work FLOW_THREADS=$(( threads / slots )) VIEWS_ODB=$database VIEWS_DIR=$views VIEWS_TOP=$top

run() {
  local log=$1 script=$2
  shift 2
  if ! env "$@" openroad -no_init -exit "$script" > "$work/$log.log" 2>&1; then
    tail -n 20 "$work/$log.log"
    echo "FAIL views: $log, see $work/$log.log"
    exit 1
  fi
  grep '^views:' "$work/$log.log"
  return 0
}

declare -A running=()
start() {
  while [ ${#running[@]} -ge $slots ]; do
    settle
  done
  run "$@" &
  running[$!]=$1
}

# a failed session ends the views once the others have stopped
settle() {
  local pid status
  wait -n -p pid "${!running[@]}"
  status=$?
  unset "running[$pid]"
  if [ $status -ne 0 ]; then
    wait
    exit 1
  fi
}

finish() {
  while [ ${#running[@]} -gt 0 ]; do
    settle
  done
}

# layout
cp "$gds" "$views/$top.gds"
start layout scripts/views_layout.tcl

# write_timing_model counts the driving cell of a clock port into every arc,
# so the Liberty views are written from copies of the constraints without it
mkdir -p "$work/sdc"
for sdc in constraints/*.sdc; do
  sed '/^\s*set_driving_cell\b/d' "$sdc" > "$work/sdc/$(basename "$sdc")"
done
if cmp -s constraints/csa_common.sdc "$work/sdc/csa_common.sdc"; then
  echo "FAIL views: no set_driving_cell taken out of csa_common.sdc"
  exit 1
fi

for corner in slow fast; do
  start liberty_$corner scripts/views_timing.tcl FLOW_CORNERS=$corner FLOW_SDC=$work/sdc/csa_func.sdc \
    VIEWS_SPEF=${spef_base}_$corner.spef VIEWS_LIBERTY=$views/${top}_$corner.lib
  cp "${spef_base}_$corner.spef" "$views/${top}_$corner.spef"
done

# timing reports of each mode and corner; the slow session also writes the
# mode's constraints as that corner resolves them
for mode in func shift capture; do
  for corner in slow fast; do
    sdc=()
    if [ $corner = slow ]; then
      sdc=(VIEWS_SDC=$views/${top}_$mode.sdc)
    fi
    start report_${mode}_$corner scripts/views_reports.tcl FLOW_CORNERS=$corner FLOW_SDC=constraints/csa_$mode.sdc \
      VIEWS_SPEF=${spef_base}_$corner.spef VIEWS_MODE=$mode VIEWS_REPORT=$views/reports/${mode}_$corner.rpt "${sdc[@]}"
  done
done

# clock_report.tcl follows link_clk and emu_clk behind their functional
# multiplexers, which shift mode closes
declare -A kit=([slow]=SS [fast]=FF)
for mode in func capture; do
  for corner in slow fast; do
    start clock_${mode}_$corner scripts/clock_report.tcl CLOCK_MODE=$mode CLOCK_CORNER=${kit[$corner]} \
      CLOCK_DB=$database CLOCK_SPEF=${spef_base}_$corner.spef CLOCK_THREADS=$FLOW_THREADS SIGNOFF_ROLE=$corner
  done
done
finish

# clock trees into the reports
for mode in func shift capture; do
  for corner in slow fast; do
    report=$views/reports/${mode}_$corner.rpt
    if [ ! -s "$report" ]; then
      echo "FAIL views: no $report"
      exit 1
    fi
    {
      echo
      echo "Clock trees"
      echo
      if [ -f "$work/clock_${mode}_$corner.log" ]; then
        grep '^clock_report:' "$work/clock_${mode}_$corner.log"
      else
        echo "scripts/clock_report.tcl measures the trees behind the functional multiplexers, which $mode mode closes."
      fi
    } >> "$report"
  done
done

# summary of the reports
{
  echo "csa timing on $database"
  echo
  printf '%-8s %-6s %10s %12s %8s %10s %12s %8s %12s %12s\n' mode corner setup "setup tns" failing \
    hold "hold tns" failing "port setup" "port hold"
  for mode in func shift capture; do
    for corner in slow fast; do
      figures=$(sed -n 's/^views: summary //p' "$work/report_${mode}_$corner.log")
      if [ -z "$figures" ]; then
        echo "FAIL views: no figures in $work/report_${mode}_$corner.log" >&2
        exit 1
      fi
      printf '%-8s %-6s %10s %12s %8s %10s %12s %8s %12s %12s\n' $figures
    done
  done
} > "$views/reports/summary.txt"
cat "$views/reports/summary.txt"

ls -l "$views"/"$top".* "$views"/"$top"_* "$views"/reports/*
echo "PASS views: $views"
