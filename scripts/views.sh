#!/bin/bash
# usage: scripts/views.sh [DATABASE.odb] [LAYOUT.gds]   (default build/flow/6_final.odb and .gds)
# parasitics are read from DATABASE_<corner>.spef where it exists, else estimated
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
gds=${2:-build/flow/6_final.gds}
views=${VIEWS_DIR:-build/views}
work=$views/work
top=csa
for file in "$database" "$gds"; do
  if [ ! -f "$file" ]; then
    echo "FAIL views: no $file"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$views/$top".* "$views/$top"_*

export FLOW_TOP=$top FLOW_DIR=$work FLOW_THREADS=4 VIEWS_ODB=$database VIEWS_DIR=$views VIEWS_TOP=$top

run() {
  local log=$1 script=$2
  shift 2
  if ! env "$@" openroad -no_init -exit "$script" > "$work/$log.log" 2>&1; then
    tail -n 20 "$work/$log.log"
    echo "FAIL views: $log, see $work/$log.log"
    exit 1
  fi
  grep '^views:' "$work/$log.log"
}

# layout
cp "$gds" "$views/$top.gds"
run layout scripts/views_layout.tcl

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
  spef=$(dirname "$database")/$(basename "$database" .odb)_$corner.spef
  run liberty_$corner scripts/views_timing.tcl FLOW_CORNERS=$corner FLOW_SDC=$work/sdc/csa_func.sdc \
    VIEWS_SPEF=$spef VIEWS_LIBERTY=$views/${top}_$corner.lib
  if [ -f "$spef" ]; then
    cp "$spef" "$views/${top}_$corner.spef"
  fi
done

# constraints of each mode as the slow corner resolves them
spef=$(dirname "$database")/$(basename "$database" .odb)_slow.spef
for mode in func shift capture; do
  run sdc_$mode scripts/views_timing.tcl FLOW_CORNERS=slow FLOW_SDC=constraints/csa_$mode.sdc \
    VIEWS_SPEF=$spef VIEWS_SDC=$views/${top}_$mode.sdc
done

ls -l "$views"/"$top".* "$views"/"$top"_*
echo "PASS views: $views"
