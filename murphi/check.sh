#!/bin/sh
# Build one model variant, run it and compare its verdict with the expected one.
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the message of the property that must fail.
set -eu

name=$1
model=$2
expect=$3
shift 3

out=${MURPHI_BUILD:-build/murphi}/$name
limit=${MURPHI_LIMIT:-300}
mkdir -p "$out"

# variant: the model with some constants replaced, and an optional depth bound in cycles
cp "$model" "$out/$name.m"
bound=0
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$key" = bound ]; then
        bound=$value
        continue
    fi
    if ! grep -Eq "^  $key +:" "$out/$name.m"; then
        echo "$name: FAIL, the model has no constant $key"
        exit 1
    fi
    sed -i -E "s/^(  $key +: *)[^;]*;/\1$value;/" "$out/$name.m"
done

# A mutant runs on one thread, so that the first property it breaks is always the same one.
threads=4
if [ "$expect" != pass ]; then
    threads=1
fi

rumur --threads "$threads" --deadlock-detection stuttering --bound "$bound" -o "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | cut -d' ' -f1)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no verdict within $limit s"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "$name: pass, ${states:-?} states, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, see $out/$name.log"
    grep -E 'failed|error' "$out/$name.log" | head -n 3
    exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
    echo "$name: fails as expected ($expect), ${states:-?} states, $seconds s"
    exit 0
fi
echo "$name: FAIL, expected a failure of \"$expect\", see $out/$name.log"
exit 1
