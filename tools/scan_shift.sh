#!/bin/sh
# Scan shift simulation in poppy on a stitched layout, and on two copies with seeded faults
# Usage: tools/scan_shift.sh STAGE_ODB STITCH_REPORT OUT_DIR  (LIB_FILES_SS from the Makefile)
set -u

odb=${1:?usage: tools/scan_shift.sh STAGE_ODB STITCH_REPORT OUT_DIR}
stitch_report=${2:?usage: tools/scan_shift.sh STAGE_ODB STITCH_REPORT OUT_DIR}
out=${3:?usage: tools/scan_shift.sh STAGE_ODB STITCH_REPORT OUT_DIR}
root=$(pwd)

fail() {
    echo "scan shift: FAIL, $*"
    exit 1
}

[ -n "${LIB_FILES_SS:-}" ] || fail "LIB_FILES_SS is not set"
[ -f "$odb" ] || fail "no layout $odb"
[ -f "$stitch_report" ] || fail "no stitch report $stitch_report"
for tool in laypnr poppy yosys; do
    command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)

# Netlist of the layout
cat > "$out/write_netlist.tcl" << EOF
read_db $root/$odb
write_verilog $out/esc.v
EOF
laypnr -no_init -no_splash -exit -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "cannot write the netlist of $odb (see $out/write_netlist.log)"

# Trace, bench and simulation of one netlist; the last line of the log gives the result
shift_netlist() {
    netlist=$1
    run=$2
    mkdir -p "$run"
    # shellcheck disable=SC2086
    python3 "$root/tests/scan_shift.py" --netlist "$netlist" --liberty $LIB_FILES_SS \
        --models "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" \
        --stitch-report "$root/$stitch_report" --out "$run" > "$run/trace.log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
        return $code
    fi
    poppy sim -f "$run/files.f" --top scan_shift_tb --seed 1 --threads 4 > "$run/sim.log" 2>&1
    code=$?
    if [ $code -eq 0 ] && ! grep -q '^scan shift: PASS' "$run/sim.log"; then
        echo "scan shift: FAIL, the simulation ended without a result" >> "$run/sim.log"
        code=1
    fi
    return $code
}

status=0
start=$(date +%s)
shift_netlist "$out/esc.v" "$out/run"
code=$?
cat "$out/run/trace.log"
[ -f "$out/run/sim.log" ] && grep -e '^scan shift: ' "$out/run/sim.log"
echo "layout: exit $code after $(($(date +%s) - start)) s"
[ $code -eq 0 ] || status=1

# Seeded faults
# Each edits exactly one pin of a copy of the netlist and must fail there: a cut chain in
# the trace, and a flop with its scan enable tied low in the simulation.
for fault in scan_chain_cut:trace scan_enable_low:sim; do
    case_name=${fault%%:*}
    stage=${fault#*:}
    case_dir=$out/$case_name
    mkdir -p "$case_dir"
    sed -f "$root/tests/cases/$case_name.sed" "$out/esc.v" > "$case_dir/esc.v"
    changed=$(diff "$out/esc.v" "$case_dir/esc.v" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "$case_name: the seeded fault changed $changed lines, not 1"
        status=1
        continue
    fi
    shift_netlist "$case_dir/esc.v" "$case_dir"
    code=$?
    log=$case_dir/trace.log
    [ "$stage" = sim ] && log=$case_dir/sim.log
    if [ $code -ne 0 ] && [ -f "$log" ] && grep -q '^scan shift: FAIL' "$log"; then
        echo "$case_name: failed as expected, $(grep -m1 '^scan shift: FAIL' "$log")"
    else
        echo "$case_name: exit $code, not caught in the $stage step"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "scan shift: PASS"
else
    echo "scan shift: FAIL"
fi
exit $status
