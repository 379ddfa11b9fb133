#!/usr/bin/env bash
# ==============================================================================
# run_signoff.sh        Sign-off run and the project's own checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
threads=${THREADS:-8}
final=${FLOW_BUILD:-build/flow}/final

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

# Layout
step flow       make final THREADS="$threads"
step floorplan  make check THREADS="$threads"

# The bench of every level reads B1's cases and model, which make b1_rtl
# writes once here, before any run starts
step bench_src  make b1_rtl

# The four sign-off runs go side by side, with half the threads each. Two
# at a time took about four hours in all. Four at once with a CI run beside
# them took more than the machine's 48 GB, so nothing else may run then.
# C0 and D0 rebuild from their own sources and run their own checks.
jobs=$(( (threads + 1) / 2 ))

# RECORD=1 writes the figures of every run into runs/signoff.csv
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
export BENCH_SOURCES=written SIGNOFF_JOBS=$jobs
scripts/run_signoff_c0.sh > build/signoff_c0.log 2>&1 &
c0_run=$!
scripts/run_signoff_d0.sh > build/signoff_d0.log 2>&1 &
d0_run=$!
signoff run signoff/sre.toml -j "$jobs" "${record[@]}" > build/signoff_sre.log 2>&1 &
b0_run=$!

# Revision B1 from the B0 final database
step b1         make b1 THREADS="$threads"
signoff run signoff/sre_b1.toml -j "$jobs" "${record[@]}" > build/signoff_sre_b1.log 2>&1 &
b1_run=$!

# Own checks
step scan_shift python3 scripts/scan_shift.py "$final/sre.odb"
step reset_x    python3 scripts/reset_x_check.py
step resets     python3 scripts/reset_sampling.py --design design.json design_b1.json
step layout     openroad -python -exit scripts/check_layout.py "$final/sre.odb" "$final/sre.gds"
# Base-layer XOR of B1 against B0
step xor        make xor

# Hand-off views of both revisions, and their SDC timed from the views alone
step views      make views
step views_sdc  make views-check

step signoff    wait "$b0_run"
tail -n 40 build/signoff_sre.log

# Clocks and the rounding carry on the sign-off run's extraction; the
# carry with margin before the base layers are frozen
extracted=build/signoff/sre/parasitics
step clocks     env CLOCK_DATABASE="$final/sre.odb" THREADS="$threads" \
                CLOCK_SPEF_SLOW="$extracted/slow_1p08V_125C.spef" CLOCK_SPEF_FAST="$extracted/fast_1p32V_m40C.spef" \
                openroad -exit -no_init -threads "$threads" scripts/check_clocks.tcl
step b1_round   env DB="$final/sre.odb" THREADS="$threads" \
                SPEF_slow="$extracted/slow_1p08V_125C.spef" SPEF_fast="$extracted/fast_1p32V_m40C.spef" \
                MIN_SETUP_SLACK=0.2 MIN_HOLD_SLACK=0.05 \
                openroad -exit -no_init -threads "$threads" scripts/b1_round_timing.tcl

step signoff_b1 wait "$b1_run"
tail -n 40 build/signoff_sre_b1.log
step c0         wait "$c0_run"
tail -n 40 build/signoff_c0.log
step d0         wait "$d0_run"
tail -n 40 build/signoff_d0.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
