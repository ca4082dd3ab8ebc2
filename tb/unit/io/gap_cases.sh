#!/bin/sh
# ADC capture: clock gaps of one to five periods, a clock that returns two eighths away, and a
# return on a border two eighths away followed by drift, and targets written during the slip
# decision, before the band starts and while it runs. Case names given as arguments run alone.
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

# Every case runs even when an earlier one fails, so that one run reports all.
CASES="gap step border target"
[ $# -eq 0 ] || CASES="$*"
failures=0
for name in $CASES; do
  case $name in
    gap) set -- +gap +theta0=0.30 +theta1=2.35 ;;
    step) set -- +step +theta0=0.55 +theta1=2.60 ;;
    border) set -- +border +target0=5 +target1=2 +jitter=0.05 ;;
    target) set -- +retarget +theta0=1.563 +theta1=5.573 ;;
    *) echo "gap_cases: no case $name" >&2; exit 1 ;;
  esac
  echo "capture case $name: $*"
  if ! timeout 600 "$OUT/capture/Vtb_adc_capture" "$@"; then
    echo "capture case $name: FAIL"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ] || { echo "gap_cases: $failures of $(echo $CASES | wc -w) cases failed" >&2; exit 1; }
