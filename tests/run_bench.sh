#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs each run that design.json lists
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
period=${BENCH_PERIOD:-12.5}
only=${1:-}
mkdir -p "$build/models"

# Run-time copies of the kit's SRAM models, quiet: the kit's print every access
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v"
done

# BENCH_DESIGN names another design description, with its own RTL and defines. The
# defines are taken as the sign-off takes them, the design's and then the bench's, and
# BENCH_DEFINES adds more (NAME=VALUE, separated by spaces).
design=${BENCH_DESIGN:-design.json}
read_design() {
  python3 - "$design" "$1" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "defines":
    for table in (design, bench):
        defines = table.get("defines") or []
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        elif isinstance(defines, str):
            defines = [defines]
        for define in defines:
            print(define)
else:
    print("\n".join(design["files"] if sys.argv[2] == "rtl" else bench[sys.argv[2]]))
PYTHON
}

mapfile -t rtl < <(read_design rtl)
mapfile -t bench < <(read_design files)
mapfile -t runs < <(read_design plusargs)
mapfile -t defines < <(read_design defines)
read -r -a extra <<< "${BENCH_DEFINES:-}"
defines=("${defines[@]/#/-D}" "${extra[@]/#/-D}")
[[ ${#rtl[@]} -gt 0 && ${#bench[@]} -gt 0 && ${#runs[@]} -gt 0 ]] ||
  { echo "bench: $design lists no RTL, bench file or run"; exit 1; }
echo "bench: $design, ${#rtl[@]} RTL files, defines: ${defines[*]:-none}"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_borax_adm -Itb --Mdir "$build/obj" -o tb_borax_adm "${defines[@]}" \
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
  "$build/obj/tb_borax_adm" $run +period_ns="$period" > "$log" 2>&1 || true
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
