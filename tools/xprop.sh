#!/bin/sh
# Four-state reset check in poppy, on the RTL with a seeded fault, or on a netlist
# Usage: tools/xprop.sh rtl OUT_DIR  (ESC_SOURCES: folder that holds rtl/, default the checkout)
#        tools/xprop.sh netlist OUT_DIR NETLIST|LAYOUT_ODB  (LIB_FILES_SS from the Makefile)
set -u

usage="usage: tools/xprop.sh rtl OUT_DIR | tools/xprop.sh netlist OUT_DIR NETLIST|LAYOUT_ODB"
mode=${1:?$usage}
out=${2:?$usage}
seeds="1 2 3 4"
root=$(pwd)
status=0

fail() {
    echo "xprop: FAIL, $*"
    exit 1
}

command -v poppy > /dev/null || fail "poppy not found"

# The RTL can come from another tree, such as the patched copy of a metal-only change. The file
# list stays design.json's.
sources=${ESC_SOURCES:-$root}
[ -d "$sources/rtl" ] || fail "no rtl folder under $sources"
sources=$(cd "$sources" && pwd)

rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)

models="$root/sim/fakeram_256x128.v $root/sim/fakeram7_128x64.v"

# RTL from design.json under a root folder, then the project's models and the bench
list_rtl() {
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^#$1/#"
    for file in $root/sim/cells.v $models $root/tests/xprop_tb.sv; do
        echo "$file"
    done
}

case $mode in
    rtl)
        list_rtl "$sources" > "$out/files.f" || fail "cannot read design.json"
        ;;
    netlist)
        netlist=${3:?$usage}
        [ -f "$netlist" ] || fail "no netlist $netlist"
        netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
        case $netlist in
            *.odb)
                printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/esc.v" > "$out/write_netlist.tcl"
                laypnr -no_init -no_splash -exit -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
                    || fail "cannot write the netlist of $netlist"
                netlist=$out/esc.v
                ;;
        esac
        [ -n "${LIB_FILES_SS:-}" ] || fail "LIB_FILES_SS is not set"
        # shellcheck disable=SC2086
        python3 tests/cell_models.py --liberty $LIB_FILES_SS --netlist "$netlist" --out "$out/cells" \
            > "$out/files.f" || fail "cell models: $(tail -1 "$out/files.f")"
        for file in $models "$netlist" $root/tests/xprop_tb.sv; do
            echo "$file"
        done >> "$out/files.f"
        ;;
    *)
        fail "$usage"
        ;;
esac

# One run per seed
for seed in $seeds; do
    log=$out/seed_$seed.log
    poppy sim -f "$out/files.f" --top xprop_tb --seed "$seed" --threads 4 +period_ns=0.941176 > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q '^xprop: PASS' "$log"; then
        echo "seed $seed: $(grep '^xprop: PASS' "$log")"
    else
        echo "seed $seed: exit $code, $(grep -m1 '^xprop: FAIL' "$log" || echo 'no PASS line')"
        grep -m5 -e '^xprop: ' -e 'ERROR' -e 'error' "$log"
        status=1
    fi
done

# Seeded fault
# The reader's emit state loses its reset in a copy of the RTL. The check must fail on it,
# with vec_valid unknown.
if [ "$mode" = rtl ]; then
    mkdir -p "$out/case"
    cp -r "$sources/rtl" "$out/case/rtl"
    patch -s -p1 -d "$out/case" < "$root/tests/cases/reader_emit_no_reset.patch" \
        || fail "the seeded fault no longer applies to the RTL"
    list_rtl "$out/case" > "$out/case/files.f"
    poppy sim -f "$out/case/files.f" --top xprop_tb --seed 1 --threads 4 +period_ns=0.941176 > "$out/case/run.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q '^xprop: FAIL' "$out/case/run.log" \
            && grep -q '^xprop: vec_valid is x' "$out/case/run.log"; then
        echo "seeded fault: failed as expected, $(grep '^xprop: FAIL' "$out/case/run.log")"
    else
        echo "seeded fault: exit $code, not caught"
        status=1
    fi
fi

if [ $status -eq 0 ]; then
    echo "xprop: PASS"
else
    echo "xprop: FAIL"
fi
exit $status
