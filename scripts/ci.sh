#!/usr/bin/env bash
# The landing checks. Each step is counted; any failure fails the run.
set -uo pipefail

passed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: ok ($((SECONDS - start)) s)"
  else
    failures+=("$name")
    echo "--- $name: FAILED ($((SECONDS - start)) s)"
  fi
}

list_failures() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
}

# scripts/signoff.sh sources this file for the two functions above
[[ ${BASH_SOURCE[0]} == "$0" ]] || return 0

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${CI_THREADS:-8}

# A sign-off run passes here when its verdict is PASS, OPEN or PARTIAL
signoff_run() {
  local name=$1
  shift
  signoff run "$@" -j "$threads" --out "build/signoff/ci_$name" > "build/ci/$name.log" 2>&1
  tail -n 40 "build/ci/$name.log"
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "build/ci/$name.log"
}

mkdir -p build/ci

step "model unit tests" python3 -m pytest -q tests
step "sign-off: lock, design, bench, coverage, mutants (mahlab_chip)" \
  signoff_run chip signoff/mahlab_chip.toml --only lock,design,bench,coverage,mutants
step "partition flow through global placement" make --no-print-directory corr-place
step "sign-off early (mahlab_corr)" \
  signoff_run early_corr signoff/mahlab_corr.toml --early build/mahlab_corr/placed.odb
step "chip flow through placement" make --no-print-directory chip-place CHIP_CORR_VIEWS=abstract
step "floorplan and scan targets" make --no-print-directory chip-check CHIP_CORR_VIEWS=abstract
step "floorplan check fails on a spoiled layout" make --no-print-directory chip-check-selftest CHIP_CORR_VIEWS=abstract
step "sign-off early (mahlab_chip)" \
  signoff_run early_chip signoff/mahlab_chip.toml -D corr_views=abstract --early build/mahlab_chip/place.odb

list_failures
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
