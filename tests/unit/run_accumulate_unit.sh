#!/bin/bash

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run_accumulate_unit.sh BUILD_DIR [PATCH]}
patch_file=${2:-}

command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
macros=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$macros/RM_IHPSG13_1P_256x48_c2_bm_bist.v" ] || { echo "kit SRAM models not found under $macros"; exit 1; }

# sources, or a patched copy of them
rtl=$root/rtl
if [ -n "$patch_file" ]; then
  copy=$build/patched
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl/spectrum_engine.sv" "$rtl/spectrum_accumulate.sv" "$rtl/spectrum_split.sv" "$rtl/sram_sp.sv" "$copy/rtl/"
  if ! patch -p1 -d "$copy" < "$patch_file"; then
    echo "patch $patch_file does not apply"
    exit 1
  fi
  rtl=$copy/rtl
fi

# sum stages of each grade, as the spectrum engine maps them
mapping=$(grep -o "SUM_STAGES ((SPEED_GRADE == 125) ? [0-9]* : [0-9]*)" "$rtl/spectrum_engine.sv")
if [ -z "$mapping" ]; then
  echo "no SUM_STAGES mapping found on the u_accumulate instance of spectrum_engine.sv"
  exit 1
fi
read -r stages_125 stages_115 < <(echo "$mapping" | sed 's/.*? \([0-9]*\) : \([0-9]*\))/\1 \2/')

failed=0
for grade in 115 125; do
  if [ $grade -eq 125 ]; then stages=$stages_125; else stages=$stages_115; fi
  for multipliers in 2 3 4; do
    name=grade${grade}_m${multipliers}
    directory=$build/$name
    mkdir -p "$directory"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
         -GTRANSFORM_MULTIPLIERS=$multipliers -GSUM_STAGES=$stages \
         --top-module spectrum_accumulate_tb -Mdir "$directory/obj" -o spectrum_accumulate_tb \
         "$root/tests/unit/spectrum_accumulate_tb.sv" "$rtl/spectrum_split.sv" "$rtl/spectrum_accumulate.sv" \
         "$rtl/sram_sp.sv" "$macros/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
         "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$directory/build.log" 2>&1; then
      echo "$name: build failed, see $directory/build.log"
      failed=1
      continue
    fi

    for seed in 1 2; do
      log=$directory/seed$seed.log
      timeout 600 "$directory/obj/spectrum_accumulate_tb" +verilator+seed+$seed > "$log" 2>&1
      status=$?
      verdict=$(grep "^BENCH" "$log" | tail -1)
      if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        echo "$name stages $stages seed $seed: FAIL (exit $status) ${verdict}"
        grep -m 5 "^cycle" "$log"
        failed=1
      else
        echo "$name stages $stages seed $seed: PASS $(grep -h "^FIGURE" "$log" | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')"
      fi
    done
  done
done

exit $failed
