#!/usr/bin/env bash
# ==============================================================================
# run_ci.sh        Landing checks, each counted as passed or failed
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
threads=${THREADS:-6}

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

# Function
step model     python3 model/check_model.py
step reset_x   python3 scripts/reset_x_check.py
step signoff   signoff run signoff/sre.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci

# Flow through global placement, then the floorplan targets and the constraints
step flow      make ci-flow THREADS="$threads"
step early     signoff run signoff/sre.toml --early build/flow/global_place/sre.odb -j "$threads"

# Revision C0: its bench is B1's, built from the eco/ patches
step c0_sources make b1_rtl
step c0_reset_x python3 scripts/reset_x_check.py --design design_c0.json
step c0_signoff signoff run signoff/sre_c0.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_c0
step c0_flow    make c0-ci-flow THREADS="$threads"
step c0_early   signoff run signoff/sre_c0.toml --early build/c0/flow/global_place/sre.odb -j "$threads" --out build/signoff/ci_c0_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
