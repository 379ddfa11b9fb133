#!/usr/bin/env bash
# ==============================================================================
# run_ci.sh        Landing checks, each counted as passed or failed
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
logs=build/ci
mkdir -p "$logs"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
  else
    echo "=== $name: FAILED"
  fi
}

# Revision B0: function, then the flow through global placement with the
# floorplan targets and the constraints
b0_checks() {
  step model     python3 model/check_model.py
  step reset_x   python3 scripts/reset_x_check.py
  step resets    python3 scripts/reset_sampling.py --design design.json design_b1.json design_c0.json design_d0.json
  step signoff   signoff run signoff/sre.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci
  step flow      make ci-flow THREADS="$threads"
  step early     signoff run signoff/sre.toml --early build/flow/global_place/sre.odb -j "$threads"
}

# Revision C0: released sources, so its flow and mutants run in make signoff
c0_checks() {
  step c0_reset_x python3 scripts/reset_x_check.py --design design_c0.json
  step c0_signoff signoff run signoff/sre_c0.toml --only lock,design,bench -j "$c0_threads" --out build/signoff/ci_c0
}

# Revision D0: function, then its flow through global placement
d0_checks() {
  step d0_reset_x python3 scripts/reset_x_check.py --design design_d0.json
  step d0_signoff signoff run signoff/sre_d0.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_d0
  step d0_flow    make d0-ci-flow THREADS="$threads"
  step d0_early   signoff run signoff/sre_d0.toml --early build/d0/flow/global_place/sre.odb -j "$threads" --out build/signoff/ci_d0_early
}

# The benches of C0 and D0 are B1's, built from the eco/ patches
start=$(date +%s)
step b1_sources make b1_rtl > "$logs/b1.log" 2>&1

# The three levels side by side, since they share no build folder: six
# threads each for B0 and D0 and two for C0's function checks
c0_threads=2
b0_checks > "$logs/b0.log" 2>&1 &
b0=$!
c0_checks > "$logs/c0.log" 2>&1 &
c0=$!
d0_checks > "$logs/d0.log" 2>&1 &
d0=$!
wait "$b0" "$c0" "$d0"

logs_all="$logs/b1.log $logs/b0.log $logs/c0.log $logs/d0.log"
cat $logs_all
passed=$(cat $logs_all | grep -c '^=== [a-z0-9_]*: passed$')
failed=$(cat $logs_all | grep -c '^=== [a-z0-9_]*: FAILED$')
if [ "$((passed + failed))" -ne 13 ]; then
  echo "run_ci.sh: $((passed + failed)) of 13 checks reported"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
