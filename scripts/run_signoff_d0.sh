#!/usr/bin/env bash
# ==============================================================================
# run_signoff_d0.sh        Revision D0 flow, sign-off run and own checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
threads=${THREADS:-8}
flow=build/d0/flow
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

# Layout, from D0's own RTL and the shared stages with the d0/flow patches
step flow       make d0-final THREADS="$threads"
step floorplan  make d0-check THREADS="$threads"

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
step signoff    signoff run signoff/sre_d0.toml -j "${SIGNOFF_JOBS:-$threads}" "${record[@]}"

# Own checks
extracted=build/signoff/sre_d0/parasitics
step scan_shift python3 scripts/scan_shift.py "$final/sre.odb"
step reset_x    python3 scripts/reset_x_check.py --design design_d0.json
step resets     python3 scripts/reset_sampling.py --design design_d0.json
step layout     openroad -python -exit scripts/check_layout.py "$final/sre.odb" "$final/sre.gds"
step clocks     env CLOCK_DATABASE="$final/sre.odb" THREADS="$threads" \
                CLOCK_MODES="func d0/constraints/sre_func.sdc shift constraints/sre_shift.sdc" \
                CLOCK_SPEF_SLOW="$extracted/slow_1p08V_125C.spef" CLOCK_SPEF_FAST="$extracted/fast_1p32V_m40C.spef" \
                openroad -exit -no_init -threads "$threads" scripts/check_clocks.tcl
loop_check() {
  env SETTINGS=d0/flow/decoder_loop.tcl TABLES="dt0 dt1" MAX_CLOCK_OFFSET=0.10 FLOW_BUILD="$flow" DB="$1" \
    PRE_ECO_DB="$flow/extract/sre.odb" THREADS="$threads" SPEF_slow="$extracted/slow_1p08V_125C.spef" \
    openroad -exit -no_init -threads "$threads" scripts/check_decoder_loop.tcl
}
step loops      loop_check "$final/sre.odb"

# The loop check on copies of the final database with one buffer at DT1's
# address select: it must name the buffer on the decoder's side and pass
# the one on the host's side
probes=build/d0/loop_probe
probe() {
  local side=$1
  mkdir -p "$probes"
  DB="$final/sre.odb" OUT="$probes" SIDE="$side" THREADS="$threads" \
    openroad -exit -no_init scripts/d0_loop_probe.tcl > "$probes/$side.log" 2>&1 || return 1
  loop_check "$probes/$side/sre.odb" > "$probes/check_$side.log" 2>&1
  local status=$?
  tail -n 3 "$probes/check_$side.log"
  if [ "$side" = decoder ]; then
    [ "$status" -ne 0 ] && grep -q '^FAIL .*added: loop_probe_decoder' "$probes/check_$side.log"
  else
    [ "$status" -eq 0 ]
  fi
}
step probe_decoder probe decoder
step probe_host    probe host

# Hand-off views, and their SDC timed from the views alone
step views      make views-d0
step views_sdc  make views-check-d0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
