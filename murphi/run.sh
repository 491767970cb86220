#!/bin/sh
# make model: check the host-link and slot-pipeline models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/murphi"

# usage: run.sh [build-dir] [model.m ...]
case "${1:-}" in
    ""|*.m) ;;
    *) build=$1; shift ;;
esac
mkdir -p "$build" || exit 1

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done

if [ $# -eq 0 ]; then
    set -- "$root/murphi/link_protocol.m" "$root/murphi/slot_pipeline.m"
fi

failed=0
for model in "$@"; do
    name=$(basename "$model" .m)
    log="$build/$name.log"

    if [ ! -f "$model" ]; then
        echo "FAIL: $name: $model not found" >&2
        failed=1
        continue
    fi

    if ! rumur --deadlock-detection stuck "$model" --output "$build/$name.c" >"$build/$name.rumur.log" 2>&1; then
        echo "FAIL: $name: rumur rejected the model, see $build/$name.rumur.log" >&2
        failed=1
        continue
    fi

    if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.gcc.log" 2>&1; then
        echo "FAIL: $name: gcc failed, see $build/$name.gcc.log" >&2
        failed=1
        continue
    fi

    start=$(date +%s)
    timeout 300 "$build/$name" >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    if [ $status -eq 124 ]; then
        echo "FAIL: $name: no result within 300 s" >&2
        failed=1
        continue
    fi

    # the verifier prints one summary line and one count line when it finishes
    summary=$(grep -c '^[[:space:]]*No error found\.[[:space:]]*$' "$log")
    counts=$(grep -E -c '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.[[:space:]]*$' "$log")
    traces=$(grep -c 'error trace' "$log")

    if [ $status -ne 0 ] || [ "$summary" -ne 1 ] || [ "$counts" -ne 1 ] || [ "$traces" -ne 0 ]; then
        reason=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
        echo "FAIL: $name: exit $status, summary lines $summary, count lines $counts, traces $traces ${reason:+($reason)}, see $log" >&2
        failed=1
        continue
    fi

    line=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | sed 's/^[[:space:]]*//')
    echo "PASS: $name: $line (wall $seconds s)"
done

exit $failed
