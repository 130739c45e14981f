#!/bin/sh
# Four-state reset check in poppy, on the RTL and on a copy with a seeded fault
# Usage: tools/xprop.sh OUT_DIR [SEED ...]
set -u

out=${1:?usage: tools/xprop.sh OUT_DIR [SEED ...]}
shift
seeds=${*:-1 2 3 4}
root=$(pwd)
status=0

command -v poppy > /dev/null || { echo "xprop: FAIL, poppy not found"; exit 1; }
rm -rf "$out" && mkdir -p "$out/case"
out=$(cd "$out" && pwd)

# File lists: RTL from design.json, then the project's SRAM and cell models and the bench
list_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
        | sed "s#^#$1/#"
    for file in sim/cells.v sim/fakeram_256x128.v sim/fakeram7_128x64.v tests/xprop_tb.sv; do
        echo "$root/$file"
    done
}
list_files "$root" > "$out/files.f" || { echo "xprop: FAIL, cannot read design.json"; exit 1; }

# RTL, one run per seed
for seed in $seeds; do
    log=$out/seed_$seed.log
    poppy sim -f "$out/files.f" --top xprop_tb --seed "$seed" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q '^xprop: PASS' "$log"; then
        echo "seed $seed: $(grep '^xprop: PASS' "$log")"
    else
        echo "seed $seed: exit $code, $(grep -m1 '^xprop: FAIL' "$log" || echo 'no PASS line')"
        grep -m5 -e '^xprop: ' -e 'ERROR' "$log"
        status=1
    fi
done

# Seeded fault
# The reader's emit state loses its reset in a copy of the RTL. The check must fail on it,
# with vec_valid unknown.
cp -r "$root/rtl" "$out/case/rtl"
if ! patch -s -p1 -d "$out/case" < "$root/tests/cases/reader_emit_no_reset.patch"; then
    echo "xprop: FAIL, the seeded fault no longer applies to the RTL"
    exit 1
fi
list_files "$out/case" > "$out/case/files.f"
poppy sim -f "$out/case/files.f" --top xprop_tb --seed 1 > "$out/case/run.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q '^xprop: FAIL' "$out/case/run.log" \
        && grep -q '^xprop: vec_valid is x' "$out/case/run.log"; then
    echo "seeded fault: failed as expected, $(grep '^xprop: FAIL' "$out/case/run.log")"
else
    echo "seeded fault: exit $code, not caught"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "xprop: PASS"
else
    echo "xprop: FAIL"
fi
exit $status
