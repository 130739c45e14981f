#!/bin/sh
# One bench run in poppy on the RTL and on a copy with a bad-input patch: the first must pass,
# the second must fail with the given message
# Usage: tools/bench_case.sh PATCH PLUSARGS PERIOD_NS MESSAGE OUT_DIR
#        (ESC_SOURCES: folder that holds rtl/, model/ and tb/, default the checkout)
set -u

usage="usage: tools/bench_case.sh PATCH PLUSARGS PERIOD_NS MESSAGE OUT_DIR"
patch=${1:?$usage}
plusargs=${2:?$usage}
period=${3:?$usage}
message=${4:?$usage}
out=${5:?$usage}
root=$(pwd)

fail() {
    echo "bench-case: FAIL, $*"
    exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -f "$patch" ] || fail "no patch $patch"

# RTL, model and bench can come from another tree, such as the patched copy of a metal-only
# change. The file list stays design.json's.
sources=${ESC_SOURCES:-$root}
for folder in rtl model tb; do
    [ -d "$sources/$folder" ] || fail "no $folder folder under $sources"
done
sources=$(cd "$sources" && pwd)

rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)

# Sources as design.json lists them, under a root folder, then the models and the bench
list_files() {
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))' | sed "s#^#$1/#"
    for file in sim/cells.v sim/fakeram_256x128.v sim/fakeram7_128x64.v; do
        echo "$root/$file"
    done
    for file in model/esc_model.sv tb/esc_tb.sv; do
        echo "$sources/$file"
    done
}

mkdir -p "$out/case"
cp -r "$sources/rtl" "$out/case/" || fail "cannot copy rtl"
(cd "$out/case" && patch -s -p1) < "$patch" > "$out/patch.log" 2>&1 || fail "patch $patch does not apply"
list_files "$sources" > "$out/clean.f" || fail "cannot read design.json"
list_files "$out/case" > "$out/case.f"

# shellcheck disable=SC2086
poppy sim -f "$out/clean.f" --top esc_tb --timescale 1ns/1ps --seed 1 --threads 4 $plusargs \
    +period_ns="$period" > "$out/clean.log" 2>&1
code=$?
[ $code -eq 0 ] && tail -1 "$out/clean.log" | grep -q '^BENCH PASS$' \
    || fail "clean RTL, $plusargs at $period ns: exit $code, last line: $(tail -1 "$out/clean.log")"
echo "clean RTL, $plusargs at $period ns: BENCH PASS"

# shellcheck disable=SC2086
poppy sim -f "$out/case.f" --top esc_tb --timescale 1ns/1ps --seed 1 --threads 4 $plusargs \
    +period_ns="$period" > "$out/case.log" 2>&1
code=$?
# The SRAM models report a pin that moves between clock edges with $error, which the bench's own
# verdict does not count and poppy turns into exit 1.
grep -q '^BENCH FAIL' "$out/case.log" || [ $code -ne 0 ] \
    || fail "$(basename "$patch"), $plusargs at $period ns: exit $code, no BENCH FAIL"
grep -q '^BENCH FAIL' "$out/case.log" || code_note=" (BENCH PASS, exit $code)"
first=$(grep -m1 -F "$message" "$out/case.log") \
    || fail "$(basename "$patch"), $plusargs at $period ns: failed without '$message'"
echo "$(basename "$patch"), $plusargs at $period ns: failed${code_note:-}, first: $first"
echo "bench-case: PASS"
