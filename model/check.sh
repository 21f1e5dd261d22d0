#!/bin/sh
set -u

build=$1
name=$2
model=$3
expect=$4 # "pass", or the message of the error that the run must stop at
deadlock=$5
shift 5

threads=${THREADS:-4}
limit=${LIMIT:-300}
source=$build/$name.m
log=$build/$name.log

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (Debian package rumur)"
  exit 1
fi

mkdir -p "$build"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$source"; then
  echo "$name: FAIL, rumur did not translate $source"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: FAIL, the verifier did not compile"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
found=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $found (trace in $log)"
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF -- "$expect"; then
  echo "$name: fault caught, $found, $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", got \"${found:-no error}\" (log in $log)"
exit 1
