#!/bin/sh
# make model: check the host-link and slot-pipeline models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/murphi"

# usage: run.sh [build-dir] [run ...]
case "${1:-}" in
    ""|link_protocol*|slot_pipeline*) ;;
    *) build=$1; shift ;;
esac
mkdir -p "$build" || exit 1

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done

# MURPHI_THREADS 0 lets the verifier take every hardware thread
threads=${MURPHI_THREADS:-0}

# a release runs the models beside other stages, which can triple their time
limit=${MURPHI_LIMIT:-1200}

# one line a run: name, model, expected result, constants changed from the model's own
# the expected result is "pass" or the text of the one error that the verifier must report
runs='
link_protocol      | link_protocol.m | pass
link_protocol_gen2 | link_protocol.m | pass                             | GENS=4
link_protocol_gen1 | link_protocol.m | consumed word from another issue | GENS=2 CORE_RESETS=0 LINK_LOSSES=0
link_protocol_drops | link_protocol.m | pass | ISSUE_QUEUE=true ABORTS=5 DROPS_IN_ROW=5 SLOTS=1 COMMANDS=6 CHUNKS=7 CORE_RESETS=0 LINK_LOSSES=0 PIECE_FAULTS=1
link_protocol_drops_old | link_protocol.m | invariant "a piece or event of this epoch is at most two issues old" failed | ISSUE_QUEUE=true ABORTS=5 DROPS_IN_ROW=5 SLOTS=1 COMMANDS=6 CHUNKS=7 CORE_RESETS=0 LINK_LOSSES=0 PIECE_FAULTS=1 GEN_FROM_SENT=false
slot_pipeline      | slot_pipeline.m | pass
'

# the 2-bit run is left out by default, because the age invariant of the 3-bit run already
# shows that no piece gets old enough for two bits to wrap, and it doubles the time
if [ $# -eq 0 ]; then
    set -- link_protocol link_protocol_gen1 link_protocol_drops link_protocol_drops_old slot_pipeline
fi
for pick in "$@"; do
    if ! echo "$runs" | grep -q "^$pick "; then
        echo "FAIL: no run named $pick" >&2
        exit 1
    fi
done

failed=0
rm -f "$build/failed"
echo "$runs" | while IFS='|' read -r name file expect constants; do
    name=$(echo $name)
    file=$(echo $file)
    expect=$(echo $expect)
    [ -n "$name" ] || continue
    wanted=0
    for pick in "$@"; do
        [ "$pick" = "$name" ] && wanted=1
    done
    [ $wanted -eq 1 ] || continue

    model="$root/murphi/$file"
    copy="$build/$name.m"
    log="$build/$name.log"

    if [ ! -f "$model" ]; then
        echo "FAIL: $name: $model not found" >&2
        echo 1 >> "$build/failed"
        continue
    fi

    # a constant that is not found exactly once stops the run, so a renamed one cannot be skipped
    cp "$model" "$copy"
    bad_constant=""
    for setting in $constants; do
        constant=${setting%%=*}
        value=${setting#*=}
        if [ "$(grep -c "^  $constant: [0-9a-z]*;" "$copy")" -ne 1 ]; then
            bad_constant=$constant
            break
        fi
        sed -i "s/^  $constant: [0-9a-z]*;/  $constant: $value;/" "$copy"
    done
    if [ -n "$bad_constant" ]; then
        echo "FAIL: $name: constant $bad_constant not found once in $file" >&2
        echo 1 >> "$build/failed"
        continue
    fi

    # one thread makes the search breadth-first in a fixed order, so an expected error is always the same one
    run_threads=$threads
    [ "$expect" = pass ] || run_threads=1
    if ! rumur --deadlock-detection stuck --threads "$run_threads" "$copy" --output "$build/$name.c" \
            >"$build/$name.rumur.log" 2>&1; then
        echo "FAIL: $name: rumur rejected the model, see $build/$name.rumur.log" >&2
        echo 1 >> "$build/failed"
        continue
    fi

    if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.gcc.log" 2>&1; then
        echo "FAIL: $name: gcc failed, see $build/$name.gcc.log" >&2
        echo 1 >> "$build/failed"
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" </dev/null >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    if [ $status -eq 124 ]; then
        echo "FAIL: $name: no result within $limit s" >&2
        echo 1 >> "$build/failed"
        continue
    fi

    # the verifier prints one summary line and one count line when it finishes
    passed=$(grep -c '^[[:space:]]*No error found\.[[:space:]]*$' "$log")
    errors=$(grep -c '^[[:space:]]*1 error(s) found\.[[:space:]]*$' "$log")
    counts=$(grep -E -c '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.[[:space:]]*$' "$log")
    traces=$(grep -c 'error trace for the error' "$log")
    reason=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/[[:space:]]*$//')
    line=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | sed 's/^[[:space:]]*//')
    # rumur reports a cover that no state reached as an error
    uncovered=$(grep -c '^[[:space:]]*cover ".*" not hit[[:space:]]*$' "$log")

    if [ "$expect" = pass ]; then
        if [ $status -ne 0 ] || [ "$passed" -ne 1 ] || [ "$counts" -ne 1 ] || [ "$traces" -ne 0 ] ||
           [ "$uncovered" -ne 0 ]; then
            echo "FAIL: $name: exit $status, summary lines $passed, count lines $counts, traces $traces, covers not hit $uncovered ${reason:+($reason)}, see $log" >&2
            echo 1 >> "$build/failed"
            continue
        fi
        echo "PASS: $name: $line (wall $seconds s)"
    else
        # a run that must show a known counterexample fails when it finds none or another one
        if [ $status -eq 0 ] || [ "$errors" -ne 1 ] || [ "$counts" -ne 1 ] || [ "$traces" -ne 1 ] ||
           [ "$reason" != "$expect" ]; then
            echo "FAIL: $name: expected the error \"$expect\", got exit $status, error lines $errors, count lines $counts, traces $traces ${reason:+($reason)}, see $log" >&2
            echo 1 >> "$build/failed"
            continue
        fi
        echo "PASS: $name: the expected error \"$expect\" after $line (wall $seconds s)"
    fi
done

[ -s "$build/failed" ] && failed=1
rm -f "$build/failed"
exit $failed
