#!/usr/bin/env bash
# ==============================================================================
# run_signoff_c0.sh        Revision C0 flow, sign-off run and own checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
threads=${THREADS:-8}
flow=build/c0/flow
final=$flow/final

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
}

# Layout, from C0's own RTL and the shared stages with the c0/flow patches
step flow       make c0-final THREADS="$threads"
step floorplan  make c0-check THREADS="$threads"

# The bench reads B1's cases and model, which make b1_rtl writes. Under
# make signoff they are written once before every level's run starts,
# since each run reads them while the others go on.
if [ "${BENCH_SOURCES:-}" != written ]; then
  step bench_src make b1_rtl
fi
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step signoff    signoff run signoff/sre_c0.toml -j "${SIGNOFF_JOBS:-$threads}" "${record[@]}"

# Own checks
extracted=build/signoff/sre_c0/parasitics
step scan_shift python3 scripts/scan_shift.py "$final/sre.odb"
step reset_x    python3 scripts/reset_x_check.py --design design_c0.json
step resets     python3 scripts/reset_sampling.py --design design_c0.json
step layout     openroad -python -exit scripts/check_layout.py "$final/sre.odb" "$final/sre.gds"
step clocks     env CLOCK_DATABASE="$final/sre.odb" THREADS="$threads" \
                CLOCK_SPEF_SLOW="$extracted/slow_1p08V_125C.spef" CLOCK_SPEF_FAST="$extracted/fast_1p32V_m40C.spef" \
                openroad -exit -no_init -threads "$threads" scripts/check_clocks.tcl
step dt1_loop   env FLOW_BUILD="$flow" DB="$final/sre.odb" PRE_ECO_DB="$flow/extract/sre.odb" THREADS="$threads" \
                SPEF_slow="$extracted/slow_1p08V_125C.spef" \
                openroad -exit -no_init -threads "$threads" scripts/check_decoder_loop.tcl

# Hand-off views, and their SDC timed from the views alone
step views      make views-c0
step views_sdc  make views-check-c0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
