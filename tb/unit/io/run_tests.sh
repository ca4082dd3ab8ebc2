#!/bin/sh
# Unit tests of the top-level I/O: LPF check, link serializer and ADC capture in Verilator and Icarus
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/io/unit}
cd "$ROOT"
mkdir -p "$OUT"

for tool in python3 verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "run_tests: $tool not found" >&2; exit 1; }
done

MODELS="sim/ecp5/EHXPLLL.sv sim/ecp5/CLKDIVF.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/ECLKBRIDGECS.sv
        sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/ODDRX2F.sv"
CAPTURE="rtl/das_pkg.sv $MODELS rtl/io/reset_sync.sv rtl/io/sync_level.sv rtl/io/adc_lanes.sv
         rtl/io/phase_detect.sv rtl/io/elastic_buffer.sv rtl/io/gearing_start.sv rtl/io/adc_capture.sv
         rtl/io/core_clock_align.sv tb/unit/io/tb_adc_capture.sv"
LINK="rtl/das_pkg.sv $MODELS rtl/io/gearing_start.sv rtl/io/link_serializer.sv tb/unit/io/tb_link_serializer.sv"
VERILATOR="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"

# LPF check
python3 tb/unit/io/test_check_lpf.py

# link serializer
$VERILATOR --top-module tb_link_serializer -Mdir "$OUT/link" $LINK > "$OUT/link_build.log"
"$OUT/link/Vtb_link_serializer"
iverilog -g2012 -o "$OUT/link.vvp" $LINK
vvp -n "$OUT/link.vvp"

# ADC capture, board phases across an eighth border
$VERILATOR --top-module tb_adc_capture -Mdir "$OUT/capture" $CAPTURE > "$OUT/capture_build.log"
"$OUT/capture/Vtb_adc_capture" +theta0=0.30 +theta1=2.35
"$OUT/capture/Vtb_adc_capture" +theta0=1.04 +theta1=3.12 +drift=-2.6 +seed=5
# a phase at which the retraining of ADC 0 finds a wider eye of lane 0 than the stored one
"$OUT/capture/Vtb_adc_capture" +theta0=3.90 +theta1=5.80 +drift=-2.6 +seed=16
iverilog -g2012 -o "$OUT/capture.vvp" $CAPTURE
vvp -n "$OUT/capture.vvp"

# clock gaps and a return two eighths from the stored phase
OUT=$OUT sh tb/unit/io/gap_cases.sh
