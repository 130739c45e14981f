#!/bin/bash
# Checks of every landing. Each step runs even when an earlier one failed, and the last line
# counts them.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -15 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes here on PARTIAL or OPEN; FAIL and ERROR exit non-zero.
signoff_step() {
    signoff run signoff/esc.toml "$@"
}

step lock signoff lock
step function signoff_step --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
step function-1250 signoff run signoff/esc_1250.toml --only design,bench --out build/ci/signoff_function_1250
step flow make ci-flow check-layout
step stages make stage-compare STAGE_THROUGH=scan_stitch
step wide-flow make OUTLINE=wide ci-flow check-layout
step equivalence make equiv
step early signoff_step --early build/flow/detail_place/esc.def --out build/ci/signoff_early
step reset-x make xprop
step bench-cases make bench-cases

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
