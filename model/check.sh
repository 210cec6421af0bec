#!/bin/sh
# Model check run
set -u

# Arguments: run name, model, "pass" or the error text the run must report, then CONSTANT=VALUE settings

name=$1
source=$2
expect=$3
shift 3
build=${BUILD:-../build/model}
deadlock=${DEADLOCK:-stuttering}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

# Set the constants of this run in a copy of the model
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key : .*;/  $key : $value;/" "$model"
    if ! grep -q "^  $key : $value;" "$model"; then
        echo "model $name: FAIL, no constant $key in $source"
        exit 1
    fi
done

# Generate and compile the checker with two threads
echo "model $name: generating ($*)"
rumur --threads 2 --deadlock-detection "$deadlock" --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1 || {
    echo "model $name: FAIL, rumur could not generate the checker"
    cat "$build/$name.gen.log"
    exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
    echo "model $name: FAIL, checker does not compile"
    exit 1
}

# Run it; a time-out or a crash is a failure
echo "model $name: checking, limit ${limit}s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p}' "$build/$name.log" | sed 's/^[[:space:]]*//')
[ -n "$found" ] || found=$(grep -o 'liveness property "[^"]*" violated' "$build/$name.log" | head -n 1)
grep -q '^[[:space:]]*deadlock$' "$build/$name.log" && found=deadlock

if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, timed out after ${limit}s"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "model $name: pass, $states states, ${seconds}s"
        echo "$name pass $states ${seconds}s" >> "$build/summary.txt"
        exit 0
    fi
    echo "model $name: FAIL, $found"
    echo "see $build/$name.log"
    exit 1
fi
if [ "$status" -ne 0 ] && echo "$found" | grep -q -- "$expect"; then
    echo "model $name: caught as expected, $found, $states states, ${seconds}s"
    echo "$name caught $states ${seconds}s $found" >> "$build/summary.txt"
    exit 0
fi
echo "model $name: FAIL, expected \"$expect\", got status $status: $found"
echo "see $build/$name.log"
exit 1
