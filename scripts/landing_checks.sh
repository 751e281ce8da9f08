#!/usr/bin/env bash
# Landing checks, in order, with one line a check and a count at the end.
# A check that fails while signoff/pending lists its key is open, not failed.
set -u
cd "$(dirname "$0")/.."

out=${CI_OUT:-build/ci}
mkdir -p "$out"

# own keys in signoff/pending have no colon
open_keys=$(grep -v '^[[:space:]]*#' signoff/pending 2>/dev/null | awk 'NF && $1 !~ /:/ {print $1}')

passed=0
failed=0
opened=0
summary=()

run() {
    local key=$1
    shift
    local log="$out/$key.log"
    local start=$SECONDS
    echo "=== $key: $*"
    # A sign-off run that ends with items on its pending list exits 0, and counts as open.
    if "$@" > "$log" 2>&1; then
        if grep -q '^SIGNOFF [A-Z]* .*; open: ' "$log"; then
            result=OPEN
            opened=$((opened + 1))
        else
            result=PASS
            passed=$((passed + 1))
        fi
    elif grep -qxF "$key" <<< "$open_keys"; then
        result=OPEN
        opened=$((opened + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    tail -n 15 "$log"
    echo "$result: $key ($((SECONDS - start)) s, log $log)"
    summary+=("$result $key")
}

signoff_only() {
    signoff run signoff/borax_adm.toml --out "$out/$1" "${@:2}"
}

# The ECO's bench runs on the patched RTL, and every run must pass there, pending rows or not.
eco_function() {
    make eco-design || return 1
    signoff run signoff/borax_adm_eco.toml --out "$out/function_eco" --only lock,design,bench,coverage,mutants
    local status=$?
    grep -q '^PASS  bench' "$out/function_eco.log" || {
        echo "FAIL: the bench did not pass on the patched RTL"
        return 1
    }
    return $status
}

# The derivative's bench runs on its own patched RTL at five tones.
adm5_function() {
    make adm5-design || return 1
    signoff run signoff/borax_adm5.toml --out "$out/function_adm5" --only lock,design,bench,coverage,mutants
    local status=$?
    grep -q '^PASS  bench' "$out/function_adm5.log" || {
        echo "FAIL: the bench did not pass on the derivative's RTL"
        return 1
    }
    return $status
}

adm5_early() {
    signoff run signoff/borax_adm5.toml --out "$out/early_adm5" --early build/adm5/results/3_detail.def
}

run model make model-test
run function signoff_only function --only lock,design,bench,coverage,mutants
run function_eco eco_function
run place make place
run gating_share_synth make check-gating-synth
run floorplan make check-floorplan
run floorplan_bad_input make check-floorplan-wrong-setting
run own_checks_bad_inputs make check-bad-gating check-bad-scan check-bad-xprop check-bad-util check-bad-floorplan check-bad-capture-access check-bad-capture-supply
run xprop make check-xprop
run equivalence make equivalence
run equivalence_bad_input make equivalence-bad
run early signoff_only early --early build/results/3_detail.def
run function_adm5 adm5_function
run place_adm5 make adm5-place
run floorplan_adm5 make adm5-check-floorplan
run floorplan_adm5_bad_input make adm5-check-bad-floorplan5
run equivalence_adm5 make adm5-equivalence
run early_adm5 adm5_early

echo
printf '%s\n' "${summary[@]}"
echo "$opened open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
