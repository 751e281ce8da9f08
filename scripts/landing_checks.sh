#!/usr/bin/env bash
# Landing checks, one line a check and a count at the end.
# A check that fails while signoff/pending lists its key is open, not failed.
set -u
cd "$(dirname "$0")/.."

out=${CI_OUT:-build/ci}
mkdir -p "$out"

# The four levels' checks read and write folders of their own, so they run side by side, each
# at a share of the cores. Within a level they run in order.
threads=${CI_THREADS:-4}

# own keys in signoff/pending have no colon
open_keys=$(grep -v '^[[:space:]]*#' signoff/pending 2>/dev/null | awk 'NF && $1 !~ /:/ {print $1}')

run() {
    local key=$1
    shift
    local log="$out/$key.log"
    local start=$SECONDS
    local result
    echo "=== $key: $*"
    # A sign-off run that ends with items on its pending list exits 0, and counts as open.
    if "$@" > "$log" 2>&1; then
        if grep -q '^SIGNOFF [A-Z]* .*; open: ' "$log"; then
            result=OPEN
        else
            result=PASS
        fi
    elif grep -qxF "$key" <<< "$open_keys"; then
        result=OPEN
    else
        result=FAIL
    fi
    tail -n 15 "$log"
    echo "$result: $key ($((SECONDS - start)) s, log $log)"
    echo "$result $key $((SECONDS - start))" >> "$summary_file"
}

flow() {
    make THREADS="$threads" PROOF_THREADS="$threads" "$@"
}

signoff_only() {
    signoff run signoff/borax_adm.toml --out "$out/$1" "${@:2}"
}

# A level's bench runs on its patched RTL, and every run must pass there, pending rows or not.
level_function() {
    local config=$1 key=$2 design=$3
    flow "$design" || return 1
    signoff run "signoff/$config.toml" --out "$out/$key" --only lock,design,bench,coverage,mutants
    local status=$?
    grep -q '^PASS  bench' "$out/$key.log" || {
        echo "FAIL: the bench did not pass on the RTL of $config"
        return 1
    }
    return $status
}

level_early() {
    signoff run "signoff/$1.toml" --out "$out/$2" --early "$3"
}

# four-tone block
four_tone() {
    run model make model-test
    run function signoff_only function --only lock,design,bench,coverage,mutants
    run ts_crossing flow check-ts-crossing
    run place flow place
    run gating_share_synth flow check-gating-synth
    run floorplan flow check-floorplan
    run floorplan_bad_input flow check-floorplan-wrong-setting
    run own_checks_bad_inputs flow check-bad-gating check-bad-scan check-bad-xprop check-bad-util check-bad-floorplan \
        check-bad-capture-access check-bad-capture-supply check-bad-ts-crossing
    run xprop flow check-xprop
    run equivalence flow equivalence
    run equivalence_bad_input flow equivalence-bad
    run early signoff_only early --early build/results/3_detail.def
}

# five-tone derivative
five_tone() {
    run function_adm5 level_function borax_adm5 function_adm5 adm5-design
    run place_adm5 flow adm5-place
    run floorplan_adm5 flow adm5-check-floorplan
    run floorplan_adm5_bad_input flow adm5-check-bad-floorplan5
    run equivalence_adm5 flow adm5-equivalence
    run equivalence_adm5_bad_input flow adm5-equivalence-bad adm5-equivalence-fold-bad
    run early_adm5 level_early borax_adm5 early_adm5 build/adm5/results/3_detail.def
}

# power-recovery layout
low_power() {
    run function_lp level_function borax_adm_lp function_lp lp-design
    run place_lp flow lp-place
    run floorplan_lp flow lp-check-floorplan
    run equivalence_lp flow lp-equivalence
    run equivalence_lp_bad_input flow lp-equivalence-bad lp-equivalence-fold-bad
    run early_lp level_early borax_adm_lp early_lp build/lp/results/3_detail.def
}

# 100 MHz speed grade
speed_grade() {
    run function_100 level_function borax_adm_100 function_100 adm100-design
    run ts_crossing_100 flow adm100-check-ts-crossing
    run place_100 flow adm100-place
    run floorplan_100 flow adm100-check-floorplan
    run equivalence_100 flow adm100-equivalence
    run equivalence_100_bad_input flow adm100-equivalence-bad adm100-equivalence-fold-bad
    run early_100 level_early borax_adm_100 early_100 build/g100/results/3_detail.def
}

# Run-time library copies are shared, so they are made before the levels start.
make build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    > "$out/libraries.log" 2>&1 || { cat "$out/libraries.log"; echo "FAIL: run-time libraries"; exit 1; }

start=$SECONDS
for level in four_tone five_tone low_power speed_grade; do
    summary_file="$out/$level.summary"
    : > "$summary_file"
    "$level" > "$out/$level.out" 2>&1 &
done
wait

passed=0
failed=0
opened=0
for level in four_tone five_tone low_power speed_grade; do
    echo "##### $level"
    cat "$out/$level.out"
done
echo
for level in four_tone five_tone low_power speed_grade; do
    while read -r result key seconds; do
        printf '%-5s %-28s %5s s\n' "$result" "$key" "$seconds"
        case $result in
            PASS) passed=$((passed + 1)) ;;
            OPEN) opened=$((opened + 1)) ;;
            *) failed=$((failed + 1)) ;;
        esac
    done < "$out/$level.summary"
done
for level in four_tone five_tone low_power speed_grade; do
    if [ -s "$out/$level.summary" ]; then
        echo "$level: $(awk '{s += $3} END {print s}' "$out/$level.summary") s"
    else
        echo "FAIL: $level ran no check"
        failed=$((failed + 1))
    fi
done
echo "all levels: $((SECONDS - start)) s"
echo "$opened open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
