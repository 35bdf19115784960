#!/bin/sh
# Usage: run_model.sh BUILD NAME SOURCE EXPECT [SED_EXPRESSION...]
# EXPECT is "clean" or the error message that a mutant must raise.
set -u

build=$1
name=$2
source=$3
expect=$4
shift 4

# a mutant runs on one thread, so that its first error is always the same
threads=${MODEL_THREADS:-4}
if [ "$expect" != clean ]; then
    threads=1
fi
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"

# configuration or mutant as an edited copy
cp "$source" "$model"
for expression in "$@"; do
    sed -i -e "$expression" "$model"
done
if [ "$#" -gt 0 ] && cmp -s "$source" "$model"; then
    echo "$name: FAIL, the edit did not change the model"
    exit 1
fi

rumur --threads "$threads" --pack-state off --output "$build/$name.c" "$model" >/dev/null || {
    echo "$name: FAIL, rumur rejected the model"
    exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2>"$build/$name.cc.log" || {
    echo "$name: FAIL, the verifier did not compile"
    exit 1
}

start=$(date +%s)
timeout "$limit" "$build/$name" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    exit 1
fi

if [ "$expect" = clean ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        echo "$name: clean, $states states, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, see $log"
    grep -A 2 "error trace for the error" "$log" | tail -n 1
    exit 1
fi

if [ "$status" -ne 0 ] && grep -A 2 "error trace for the error" "$log" | grep -qF "$expect"; then
    echo "$name: caught as expected ($expect), $states states, $seconds s"
    exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $log"
exit 1
