#!/bin/sh
# Run one Murphi model

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 NAME MODEL pass|'FAILURE TEXT' [CONSTANT=VALUE ...]" >&2
  exit 2
fi
name=$1
model=$2
expect=$3
shift 3

out=${OUT:-build}
threads=${THREADS:-2}
limit=${LIMIT:-300}
mkdir -p "$out"
log=$out/$name.log
rm -f "$out/$name.result"

finish() {
  echo "model: $name $2"
  echo "model: $name $2" > "$out/$name.result"
  exit "$1"
}

# set the constants of this run
cp "$model.m" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$out/$name.m"; then
    finish 1 "FAIL, no constant $constant in $model.m"
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
done

# generate and compile the verifier
echo "model: $name generating ($model.m $*)"
if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
     --output "$out/$name.c" "$out/$name.m" > "$log" 2>&1; then
  finish 1 "FAIL, rumur could not generate the verifier (see $log)"
fi
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
  finish 1 "FAIL, the verifier did not compile (see $log)"
fi

# run it within the time limit
echo "model: $name running (limit ${limit} s, $threads threads)"
start=$(date +%s)
timeout "$limit" "$out/$name" >> "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
  finish 1 "FAIL, stopped after ${limit} s"
fi
if [ -z "$states" ]; then
  finish 1 "FAIL, no state count in $log"
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    finish 0 "pass, $states, ${seconds} s"
  fi
  reason=$(grep -A2 "error trace for\|violated\|not hit" "$log" | grep -v "error trace for" | head -3 | tr -s '\t\n' '  ')
  finish 1 "FAIL, $reason($states, ${seconds} s, trace in $log)"
fi

found=$(grep -E "$expect" "$log" | head -1 | sed 's/^[[:space:]]*//')
if [ "$status" -ne 0 ] && [ -n "$found" ]; then
  finish 0 "fails as it must: $found ($states, ${seconds} s)"
fi
finish 1 "FAIL, expected \"$expect\" (exit $status, $states, see $log)"
