#!/bin/sh
# ADC capture at 16 board phases over one ADC clock period, drift in both directions
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/io/unit}
BINARY=$OUT/capture/Vtb_adc_capture
[ -x "$BINARY" ] || { echo "phase_sweep: build $BINARY first (tb/unit/io/run_tests.sh)" >&2; exit 1; }

failures=0
step=0
for theta in 0.00 0.26 0.52 0.78 1.04 1.30 1.56 1.82 2.08 2.34 2.60 2.86 3.12 3.38 3.64 3.90; do
  step=$((step + 1))
  other=$(echo "$theta + 1.9" | bc)
  drift=2.6
  [ $((step % 2)) -eq 0 ] && drift=-2.6
  if timeout 600 "$BINARY" +theta0="$theta" +theta1="$other" +drift="$drift" +seed="$step" \
      > "$OUT/sweep_$step.log" 2>&1; then
    echo "theta0=$theta theta1=$other drift=$drift: pass"
  else
    echo "theta0=$theta theta1=$other drift=$drift: FAIL, see $OUT/sweep_$step.log"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ] || { echo "phase_sweep: $failures failures" >&2; exit 1; }
