#!/bin/sh
# Gate-level read of ID in poppy, which must return the given value
# Usage: tools/revision_read.sh NETLIST EXPECTED_HEX OUT_DIR  (LIB_FILES_SS from the Makefile)
set -u

usage="usage: tools/revision_read.sh NETLIST EXPECTED_HEX OUT_DIR"
netlist=${1:?$usage}
expected=${2:?$usage}
out=${3:?$usage}
root=$(pwd)

fail() {
    echo "revision read: FAIL, $*"
    exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${LIB_FILES_SS:-}" ] || fail "LIB_FILES_SS is not set"
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# Kit cell models from the Liberty, the project's SRAM models, the netlist and the testbench
# shellcheck disable=SC2086
python3 tests/cell_models.py --liberty $LIB_FILES_SS --netlist "$netlist" --out "$out/cells" \
    > "$out/files.f" || fail "cell models: $(tail -1 "$out/files.f")"
for file in "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" "$netlist" "$root/tests/revision_tb.sv"; do
    echo "$file"
done >> "$out/files.f"

poppy sim -f "$out/files.f" --top revision_tb --seed 1 --threads 4 +expect="$expected" +period_ns=0.941176 > "$out/run.log" 2>&1
code=$?
line=$(grep -m1 '^revision_tb: ID ' "$out/run.log")
if [ $code -eq 0 ] && grep -q '^revision_tb: PASS' "$out/run.log"; then
    echo "revision read: $(basename "$netlist"): ${line#revision_tb: }"
    exit 0
fi
echo "revision read: $(basename "$netlist"): exit $code, ${line:-no ID read}"
grep -m5 -e '^revision_tb: FAIL' -e 'ERROR' -e 'rror' "$out/run.log"
fail "expected 0x$expected"
