#!/bin/sh
# Slot latency of the workload run over seeds and core periods, in poppy
# Usage: tools/seed_sweep.sh run OUT_DIR LIMIT "PERIODS_NS" "SEEDS"
#        tools/seed_sweep.sh judge TABLE LIMIT
# (ESC_SOURCES: folder that holds rtl/, model/ and tb/, default the checkout)
set -u

usage='usage: tools/seed_sweep.sh run OUT_DIR LIMIT "PERIODS_NS" "SEEDS" | judge TABLE LIMIT'

fail() {
    echo "seed sweep: FAIL, $*"
    exit 1
}

# Every table line must parse, and a run that failed or printed no figure fails like one over the limit
judge() {
    table=$1
    limit=$2
    [ -f "$table" ] || fail "no table $table"
    awk -v limit="$limit" '
        function complain(text) { print "seed sweep: " text }
        $1 == "period_ns" && NF == 4 { next }
        $1 == "worst:" { next }
        NF != 4 || $1 !~ /^[0-9]+(\.[0-9]+)?$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^([0-9]+|none)$/ || $4 !~ /^(pass|fail)$/ {
            complain("line " NR " not understood: " $0)
            unparsed++
            next
        }
        {
            runs++
            where = $1 " ns, seed " $2
            row_bad = 0
            if ($4 != "pass") { complain(where ": run failed"); row_bad = 1 }
            if ($3 == "none") { complain(where ": no FIGURE slot_latency_cycles line"); row_bad = 1 }
            else {
                if ($3 + 0 > worst + 0) worst = $3
                if ($3 + 0 > limit + 0) { complain(where ": " $3 " cycles, over the limit of " limit); row_bad = 1 }
            }
            failed += row_bad
        }
        END {
            if (runs == 0) { print "seed sweep: FAIL, no runs in the table"; exit 1 }
            if (failed + unparsed > 0) {
                text = failed " of " runs " runs"
                if (unparsed > 0) text = text ", " unparsed " table lines not understood"
                print "seed sweep: FAIL, " text ", limit " limit " cycles"
                exit 1
            }
            printf "seed sweep: PASS, %d runs, worst %d cycles, limit %d cycles\n", runs, worst, limit
        }' "$table"
}

mode=${1:?$usage}
case $mode in
    judge)
        table=${2:?$usage}
        limit=${3:?$usage}
        ;;
    run)
        out=${2:?$usage}
        limit=${3:?$usage}
        periods=${4:?$usage}
        seeds=${5:?$usage}
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac
case $limit in
    ''|*[!0-9]*) fail "limit '$limit' is not a whole number of cycles" ;;
esac

if [ "$mode" = judge ]; then
    judge "$table" "$limit"
    exit $?
fi

command -v poppy > /dev/null || fail "poppy not found"
root=$(pwd)

# RTL, model and bench can come from another tree, such as the patched copy of a metal-only
# change. The file list stays design.json's.
sources=${ESC_SOURCES:-$root}
for folder in rtl model tb; do
    [ -d "$sources/$folder" ] || fail "no $folder folder under $sources"
done
sources=$(cd "$sources" && pwd)

rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# Sources as design.json lists them, then the SRAM models, the reference model and the bench
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/rtl.txt" \
    || fail "cannot read design.json"
sed "s#^#$sources/#" "$out/rtl.txt" > "$out/files.f"
for file in sim/cells.v sim/fakeram_256x128.v sim/fakeram7_128x64.v; do
    echo "$root/$file"
done >> "$out/files.f"
for file in model/esc_model.sv tb/esc_tb.sv; do
    echo "$sources/$file"
done >> "$out/files.f"

# One row a run, period by period
: > "$out/rows.txt"
: > "$out/index.txt"
for period in $periods; do
    for seed in $seeds; do
        echo "+test=workload +period_ns=$period +seed=$seed --seed $seed" >> "$out/rows.txt"
        echo "$period $seed" >> "$out/index.txt"
    done
done

# A single compile serves every row, since the period and seed are plusargs. The rows run one
# after another, each on 4 threads.
start=$(date +%s)
poppy batch --plain --lanes "$out/rows.txt" --out "$out/runs" -j 1 --threads 4 --timeout 300 \
    --compile-timeout 600 -f "$out/files.f" --top esc_tb --timescale 1ns/1ps > "$out/batch.log" 2>&1
code=$?
seconds=$(($(date +%s) - start))
echo "seed sweep: batch exit $code after $seconds s: $(tail -n 1 "$out/batch.log")"
[ -f "$out/runs/records.txt" ] || fail "no records from the batch, see $out/batch.log"

# Table from each row's record and output
table=$out/latency.txt
printf '%-10s %-5s %-20s %s\n' period_ns seed slot_latency_cycles run > "$table"
row=0
while read -r period seed; do
    log=$out/runs/rows/$row/stdout
    run=fail
    if grep -q "^$row V EXIT status=0\$" "$out/runs/records.txt" && [ -f "$log" ] && grep -q '^BENCH PASS$' "$log"; then
        run=pass
    fi
    latency=none
    if [ -f "$log" ]; then
        figure=$(sed -n 's/^FIGURE slot_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log" | sort -n | tail -n 1)
        [ -n "$figure" ] && latency=$figure
    fi
    printf '%-10s %-5s %-20s %s\n' "$period" "$seed" "$latency" "$run" >> "$table"
    row=$((row + 1))
done < "$out/index.txt"

# Worst figure of each period
worst=$(awk 'NR > 1 {
        if (!($1 in worst)) { order[++count] = $1; worst[$1] = "none" }
        if ($3 != "none" && (worst[$1] == "none" || $3 + 0 > worst[$1] + 0)) worst[$1] = $3
    }
    END {
        for (i = 1; i <= count; i++) {
            figure = worst[order[i]] == "none" ? "no figure" : worst[order[i]] " cycles"
            text = text (i > 1 ? ", " : "") figure " at " order[i] " ns"
        }
        print text
    }' "$table")
runs=$row
passed=$(awk 'NR > 1 && $4 == "pass"' "$table" | wc -l)
echo "worst: $worst; $passed of $runs runs passed in $seconds s" >> "$table"

cat "$table"
judge "$table" "$limit"
