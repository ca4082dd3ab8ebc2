#!/bin/sh
# ADC capture: clock gaps of one to five periods, and a clock that returns two eighths away
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/io/unit}
cd "$ROOT"
mkdir -p "$OUT"

command -v verilator > /dev/null || { echo "gap_cases: verilator not found" >&2; exit 1; }

MODELS="sim/ecp5/EHXPLLL.sv sim/ecp5/CLKDIVF.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/ECLKBRIDGECS.sv
        sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/ODDRX2F.sv"
CAPTURE="rtl/das_pkg.sv $MODELS rtl/io/reset_sync.sv rtl/io/sync_level.sv rtl/io/adc_lanes.sv
         rtl/io/phase_detect.sv rtl/io/elastic_buffer.sv rtl/io/gearing_start.sv rtl/io/adc_capture.sv
         rtl/io/core_clock_align.sv tb/unit/io/tb_adc_capture.sv"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_adc_capture -Mdir "$OUT/capture" $CAPTURE > "$OUT/capture_build.log"

# Both cases run even when the first fails, so that one run reports both.
failures=0
for case in "gap +gap +theta0=0.30 +theta1=2.35" "step +step +theta0=0.55 +theta1=2.60"; do
  set -- $case
  name=$1
  shift
  echo "capture case $name: $*"
  if ! timeout 600 "$OUT/capture/Vtb_adc_capture" "$@"; then
    echo "capture case $name: FAIL"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ] || { echo "gap_cases: $failures of 2 cases failed" >&2; exit 1; }
