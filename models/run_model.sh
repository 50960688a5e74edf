#!/bin/sh
# usage: run_model.sh BUILD NAME MODEL pass|fail [CONSTANT=value ...]
set -u
build=$1
name=$2
source=$3
expect=$4
shift 4

mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant: \)[a-z0-9]*;/\1$value;/" "$model"
  if ! grep -q "^  $constant: $value;" "$model"; then
    echo "$name: $source has no constant $constant"
    exit 1
  fi
done

if ! rumur --threads "${THREADS:-4}" --deadlock-detection stuck --set-capacity 1000000000 \
    --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
  echo "$name: rumur failed"
  cat "$build/$name.rumur.log"
  exit 1
fi
if ! ${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: compile failed"
  exit 1
fi

start=$(date +%s)
timeout "${TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

# the verifier exits 0 only when it finished without an error
if [ "$status" -eq 124 ]; then
  result="time-out after ${TIMEOUT:-300} s"
  found=timeout
elif [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  result="no error"
  found=pass
else
  result=$(grep -A 2 "error trace for the error\|liveness property" "$build/$name.log" \
    | grep -v "error trace for\|^--\|^[[:space:]]*$\|Startstate" | head -n 1 | sed 's/^[[:space:]]*//')
  [ -n "$result" ] || result="verifier exit $status"
  found=fail
fi

printf '%-32s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
[ "$found" = "$expect" ]
