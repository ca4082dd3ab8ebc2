#!/bin/sh
# Planted faults in copies of the I/O units: each must fail its testbench with the named message
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/io/planted}
cd "$ROOT"
rm -rf "$OUT"
mkdir -p "$OUT"

command -v verilator > /dev/null || { echo "planted: verilator not found" >&2; exit 1; }

MODELS="sim/ecp5/EHXPLLL.sv sim/ecp5/CLKDIVF.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/ECLKBRIDGECS.sv
        sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/ODDRX2F.sv"
VERILATOR="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"
caught=0
missed=0

# plant NAME FILE SED TESTBENCH MESSAGE [ARGUMENTS]: copy FILE with the SED edit, build the
# testbench against the copy and expect it to fail with MESSAGE in its output
plant() {
  name=$1 file=$2 edit=$3 bench=$4 message=$5 arguments=${6:-}
  folder=$OUT/$name
  mkdir -p "$folder"
  copy=$folder/$(basename "$file")
  sed "$edit" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    echo "$name: the edit changed nothing in $file"
    missed=$((missed + 1))
    return
  fi
  sources="rtl/das_pkg.sv $MODELS rtl/io/reset_sync.sv rtl/io/sync_level.sv rtl/io/adc_lanes.sv
           rtl/io/phase_detect.sv rtl/io/elastic_buffer.sv rtl/io/gearing_start.sv
           rtl/io/adc_capture.sv rtl/io/core_clock_align.sv rtl/io/link_serializer.sv"
  case $bench in
    tb_adc_capture) sources=$(echo $sources | sed 's# rtl/io/link_serializer.sv##') ;;
    tb_link_serializer) sources="rtl/das_pkg.sv $MODELS rtl/io/gearing_start.sv rtl/io/link_serializer.sv" ;;
  esac
  sources=$(echo $sources | sed "s#$file#$copy#")
  $VERILATOR --top-module "$bench" -Mdir "$folder/obj" $sources "tb/unit/io/$bench.sv" \
    > "$folder/build.log" 2>&1 || { echo "$name: build failed, see $folder/build.log"; missed=$((missed + 1)); return; }
  code=0
  timeout 600 "$folder/obj/V$bench" $arguments > "$folder/run.log" 2>&1 || code=$?
  if [ "$code" -ne 0 ] && grep -q "$message" "$folder/run.log"; then
    echo "$name: caught by $bench ($(grep -m1 "$message" "$folder/run.log" | sed 's/^ *//'))"
    caught=$((caught + 1))
  else
    echo "$name: MISSED by $bench (exit $code), see $folder/run.log"
    missed=$((missed + 1))
  fi
}

# the edge clock start-up left out: no stop and no divider reset
NO_SEQUENCE='s/stop <= 1'"'"'b1;/stop <= 1'"'"'b0;/; s/divider_reset <= 1'"'"'b1;/divider_reset <= 1'"'"'b0;/'
plant no-sequence-adc rtl/io/gearing_start.sv "$NO_SEQUENCE" tb_adc_capture "no rejoin within"
plant no-sequence-link rtl/io/gearing_start.sv "$NO_SEQUENCE" tb_link_serializer "too few words"

# the forwarded clock gearing never reset, as before the start-up sequence
plant clock-unreset rtl/io/link_serializer.sv 's/\.RST(rst), \.Q(clock\[p\])/.RST(1'"'"'b0), .Q(clock[p])/' \
  tb_link_serializer "too few words"

# the registered eye search compare taken one tap too late on equal runs
plant eye-search-flag rtl/io/adc_lanes.sv 's/run_longest <= run_length >= best_length;/run_longest <= run_length > best_length;/' \
  tb_adc_capture "eye search flags stale"

# a band valid while its lanes are held in reset
plant valid-in-reset rtl/io/adc_capture.sv 's/^          mixed <= 1'"'"'b0;$/          mixed <= 1'"'"'b0; band_valid <= 1'"'"'b1;/' \
  tb_adc_capture "valid while its lanes are held in reset"

# the lanes forget a training request that reaches them in the first cycle after their reset
plant first-cycle-request rtl/io/adc_lanes.sv '0,/train_seen <= train_level;/s//train_seen <= 1'"'"'b1;/' \
  tb_adc_capture "training request in the first cycle after the reset not taken"

# a retraining that takes the widest eye of lane 0 instead of the stored one
plant widest-eye rtl/io/adc_lanes.sv 's/assign keep_eye = trained_store \&\& /assign keep_eye = 1'"'"'b0 \&\& /' \
  tb_adc_capture "delay moved by" "+theta0=3.90 +theta1=5.80 +drift=-2.6 +seed=16"

# a new target during the slip decision restarts it but keeps the slip already taken
plant restart-slip rtl/io/adc_capture.sv '/(state == SETTLE || state == MEASURE) \&\& target_new) begin$/,/state <= SETTLE;/s/slipped <= 1'"'"'b0;/slipped <= slipped;/' \
  tb_adc_capture "trial a: went to fault" "+retarget +theta0=1.563 +theta1=5.573"

# the heartbeat counted across the entry into DOWN, so the edge clock restarts during a loss
plant heartbeat-wait rtl/io/adc_capture.sv 's/if (stall_count >= 3'"'"'d2 || state != DOWN)$/if (stall_count >= 3'"'"'d2)/' \
  tb_adc_capture "edge clock restart began with the ADC clock stopped"

# the registered window end taken a cycle early
plant window-end rtl/io/adc_capture.sv 's/window_last <= count == 21'"'"'d62;/window_last <= count == 21'"'"'d61;/' \
  tb_adc_capture "registered window end differs from the window timer"

echo "planted: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
