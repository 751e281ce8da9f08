#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs each run that design.json lists
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
only=${1:-}
mkdir -p "$build/models"

# Run-time copies of the kit's SRAM models, quiet: the kit's print every access
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v"
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_borax_adm -Itb --Mdir "$build/obj" -o tb_borax_adm \
  "${rtl[@]}" tb/models/*.v "$build"/models/*.v "${bench[@]}" > "$build/build.log" 2>&1 ||
  { tail -30 "$build/build.log"; echo "bench: build failed"; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run//+/}
  name=${name// /,}
  [[ -n "$only" && "$name" != *"$only"* ]] && continue
  log="$build/${name//=/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/tb_borax_adm" $run +period_ns=12.5 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-16s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-16s %6.2f s (%s)\n' "$name" "$seconds" "$log"
    grep 'BENCH FAIL' "$log" | head -5 || true
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
