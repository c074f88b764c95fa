#!/bin/bash

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run_control_units.sh BUILD_DIR [bench ...]}
shift
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(clock_mux restart_anchor apb_regfile)
fi

command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
cells=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || { echo "kit cell models not found under $cells"; exit 1; }

rtl=$root/rtl
clocking="$rtl/sync_cell.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $rtl/clock_select_cell.sv
          $rtl/clock_mux.sv $rtl/clock_control.sv $rtl/reset_control.sv $rtl/core_control.sv"

declare -A sources
sources[clock_mux]="$clocking $rtl/residual_out.sv"
sources[restart_anchor]="$clocking $rtl/adc_capture.sv $rtl/nco.sv"
sources[apb_regfile]="$clocking $rtl/apb_regfile.sv $rtl/cdc_bundle.sv $rtl/cdc_access.sv $rtl/cdc_snapshot.sv"

failed=0
for bench in "${benches[@]}"; do
  if [ -z "${sources[$bench]:-}" ]; then
    echo "$bench: unknown bench"
    failed=1
    continue
  fi

  directory=$build/$bench
  mkdir -p "$directory"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
       --top-module ${bench}_tb -Mdir "$directory/obj" -o ${bench}_tb \
       "$root/tests/unit/${bench}_tb.sv" ${sources[$bench]} "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
       > "$directory/build.log" 2>&1; then
    echo "$bench: build failed, see $directory/build.log"
    failed=1
    continue
  fi

  for seed in 1 2 3; do
    log=$directory/seed$seed.log
    timeout 600 "$directory/obj/${bench}_tb" +verilator+seed+$seed > "$log" 2>&1
    status=$?
    verdict=$(grep "^BENCH" "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
      echo "$bench seed $seed: FAIL (exit $status) ${verdict}"
      failed=1
    else
      echo "$bench seed $seed: PASS $(grep -h "^switches\|^handover" "$log" | tail -1)"
    fi
  done
done

exit $failed
