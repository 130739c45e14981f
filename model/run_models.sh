#!/bin/bash
# Compile and check the protocol models with rumur; each rule variant must fail with its own message.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$build/variants"

if ! command -v rumur >/dev/null; then
    echo "rumur not found (Debian package rumur)"
    exit 1
fi

passed=0
failed=0

# check NAME SOURCE EXPECTED: EXPECTED empty means no error allowed
check() {
    local name=$1 source=$2 expected=$3
    local log=$build/$name.log
    if ! rumur --threads "$threads" --output "$build/$name.c" "$source" >"$log" 2>&1 ||
       ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $name: does not build (see $log)"
        failed=$((failed + 1))
        return
    fi
    local start=$(date +%s%N)
    timeout $limit "$build/$name" >"$log" 2>&1
    local status=$?
    local seconds=$(awk -v n="$(( $(date +%s%N) - start ))" 'BEGIN { printf "%.1f", n / 1e9 }')
    local states=$(grep -o '[0-9]* states' "$log" | tail -1)
    if [ $status -eq 124 ]; then
        echo "FAIL $name: ran past $limit s"
        failed=$((failed + 1))
    elif [ -z "$expected" ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
            printf 'PASS %-28s %s in %s s\n' "$name" "$states" "$seconds"
            passed=$((passed + 1))
        else
            echo "FAIL $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//')"
            failed=$((failed + 1))
        fi
    elif grep -q -F "$expected" "$log"; then
        printf 'PASS %-28s fails as expected: %s\n' "$name" "$expected"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected \"$expected\", got: $(grep -A2 'error trace for\|Status' "$log" | tail -1 | sed 's/^\s*//')"
        failed=$((failed + 1))
    fi
}

# variant SOURCE NAME SEARCH REPLACE EXPECTED
variant() {
    local source=$1 name=$2 search=$3 replace=$4 expected=$5
    local copy=$build/variants/$name.m
    sed "s/^  $search;/  $replace;/" "$source" >"$copy"
    if cmp -s "$source" "$copy"; then
        echo "FAIL $name: no line \"$search\" in $source"
        failed=$((failed + 1))
        return
    fi
    check "variants/$name" "$copy" "$expected"
}

# models with the fixed rules
slot=$here/slot_tracker.m
pipe=$here/read_pipeline.m
check slot_tracker "$slot" ""
check read_pipeline "$pipe" ""

# slot tracker rule variants
variant "$slot" window_reset "NAIVE_WINDOW_RESET: 0" "NAIVE_WINDOW_RESET: 1" "base moved backward"
variant "$slot" no_undo "NAIVE_NO_UNDO: 0" "NAIVE_NO_UNDO: 1" "genuine report dropped: stale"
variant "$slot" age_from_oldest "NAIVE_AGE_FROM_OLDEST: 0" "NAIVE_AGE_FROM_OLDEST: 1" "genuine report dropped: early"
variant "$slot" no_early_skip "NAIVE_NO_EARLY_SKIP: 0" "NAIVE_NO_EARLY_SKIP: 1" "genuine report dropped: early"
variant "$slot" skip_at_once "NAIVE_SKIP_AT_ONCE: 0" "NAIVE_SKIP_AT_ONCE: 1" "genuine report dropped: stale"
variant "$slot" late_accepted "NAIVE_LATE_ACCEPTED: 0" "NAIVE_LATE_ACCEPTED: 1" "report end for a slot being read"
variant "$slot" no_abort "NAIVE_NO_ABORT: 0" "NAIVE_NO_ABORT: 1" "report end for a slot being read"
variant "$slot" no_drain_wait "NAIVE_NO_DRAIN_WAIT: 0" "NAIVE_NO_DRAIN_WAIT: 1" "invariant \"slot being read is clean\" failed"
variant "$slot" orphan_moves_base "NAIVE_ORPHAN_MOVES_BASE: 0" "NAIVE_ORPHAN_MOVES_BASE: 1" "base moved"
variant "$slot" timeout_1 "TIMEOUT: 2" "TIMEOUT: 1" "genuine report dropped: stale"
variant "$slot" timeout_3 "TIMEOUT: 2" "TIMEOUT: 3" "genuine report dropped: early"

# read pipeline rule variants
variant "$pipe" valid_gated "NAIVE_VALID_GATED: 0" "NAIVE_VALID_GATED: 1" "vector presented two cycles after ready fell"
variant "$pipe" read_without_ready "NAIVE_READ_WITHOUT_READY: 0" "NAIVE_READ_WITHOUT_READY: 1" "read data captured while the output stage is full"
variant "$pipe" shared_tag "NAIVE_SHARED_TAG: 0" "NAIVE_SHARED_TAG: 1" "wrong slot tag"
variant "$pipe" no_carry "NAIVE_NO_CARRY: 0" "NAIVE_NO_CARRY: 1" "vector data from the wrong group"
variant "$pipe" stall_flag "NAIVE_STALL_FLAG: 0" "NAIVE_STALL_FLAG: 1" "invariant \"rate: a vector in every cycle of a slot"
variant "$pipe" gate_waits_for_ready "NAIVE_GATE_WAITS_FOR_READY: 0" "NAIVE_GATE_WAITS_FOR_READY: 1" "invariant \"a bank is read or written only with its clock gate open\" failed"
variant "$pipe" write_every_cycle "WRITE_GAP: 6" "WRITE_GAP: 1" "write buffer overflow"

# read pipeline seeded faults, one for each check that no earlier rule reaches
variant "$pipe" b_without_ready "FAULT_B_WITHOUT_READY: 0" "FAULT_B_WITHOUT_READY: 1" "upper staging captured while its group is leaving"
variant "$pipe" no_room_low "FAULT_NO_ROOM_LOW: 0" "FAULT_NO_ROOM_LOW: 1" "lower staging captured before tone 2 left"
variant "$pipe" advance_when_full "FAULT_ADVANCE_WHEN_FULL: 0" "FAULT_ADVANCE_WHEN_FULL: 1" "vector register overwritten"
variant "$pipe" shared_probe "FAULT_SHARED_PROBE: 0" "FAULT_SHARED_PROBE: 1" "probe elements from another slot"
variant "$pipe" last_from_size "FAULT_LAST_FROM_SIZE: 0" "FAULT_LAST_FROM_SIZE: 1" "first or last flag wrong"

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
