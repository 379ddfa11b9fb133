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
  step signoff   signoff run signoff/sre.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci
  step flow      make ci-flow THREADS="$threads"
  step early     signoff run signoff/sre.toml --early build/flow/global_place/sre.odb -j "$threads"
}

# Revision C0: its bench is B1's, built from the eco/ patches
c0_checks() {
  step c0_sources make b1_rtl
  step c0_reset_x python3 scripts/reset_x_check.py --design design_c0.json
  step c0_signoff signoff run signoff/sre_c0.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_c0
  step c0_flow    make c0-ci-flow THREADS="$threads"
  step c0_early   signoff run signoff/sre_c0.toml --early build/c0/flow/global_place/sre.odb -j "$threads" --out build/signoff/ci_c0_early
}

# Both levels side by side, since they share no build folder
start=$(date +%s)
b0_checks > "$logs/b0.log" 2>&1 &
b0=$!
c0_checks > "$logs/c0.log" 2>&1 &
c0=$!
wait "$b0" "$c0"

cat "$logs/b0.log" "$logs/c0.log"
passed=$(cat "$logs/b0.log" "$logs/c0.log" | grep -c '^=== [a-z0-9_]*: passed$')
failed=$(cat "$logs/b0.log" "$logs/c0.log" | grep -c '^=== [a-z0-9_]*: FAILED$')
if [ "$((passed + failed))" -ne 10 ]; then
  echo "run_ci.sh: $((passed + failed)) of 10 checks reported"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
