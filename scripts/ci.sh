#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    Checks run on every landing
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/signoff_ci
mkdir -p "$out"

step() {
  echo "ci: $*"
  "$@"
}

# OPEN leaves only pending rows and PARTIAL only checks left out, so both
# pass here. The log sits beside the report folder, which signoff empties.
signoff_step() {
  local name=$1
  shift
  local status=0
  echo "ci: signoff run $*"
  signoff run "$@" -j "$threads" --out "$out/$name" 2>&1 | tee "$out/$name.log" || status=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -n 1 || true)
  case "$verdict" in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"* | "SIGNOFF PARTIAL"*) ;;
    *)
      echo "ci: $name ended with '${verdict:-no verdict}'" >&2
      exit 1
      ;;
  esac
  if ((status)); then
    echo "ci: $name exited with $status after '$verdict'" >&2
    exit 1
  fi
}

# Model and check tests
step python3 -m pytest tests

# Locked limits
step signoff lock

# RTL, design files, bench, mutants and coverage
signoff_step slice signoff/prec_slice.toml --only lock,design,bench,mutants,coverage
signoff_step top signoff/prec_top.toml --only lock,design,bench,mutants,coverage

# Slice through placement. Chains are stitched after global placement, and
# both the early run and the chain check need them stitched.
step make ci-slice build/slice/4_place.odb THREADS="$threads"

# Constraints and taps before routing
signoff_step slice.early signoff/prec_slice.toml --early build/slice/4_place.odb
step make build/top/1_synth.v THREADS="$threads"
signoff_step top.early signoff/prec_top.toml --early build/top/1_synth.v

# Floorplan and scan targets
step openroad -python -no_splash -exit scripts/check_floorplan.py build/slice/4_place.odb
