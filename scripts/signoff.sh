#!/usr/bin/env bash
# Both levels to GDS, the whole sign-off of each, and the project's own checks of the final
# netlists. Every step runs; the summary lists the ones that failed.
set -uo pipefail
source "$(dirname "$0")/ci.sh"
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${SIGNOFF_THREADS:-6}
mkdir -p build/signoff

# SIGNOFF OPEN passes here: what fails is listed in signoff/pending
signoff_run() {
  local name=$1
  signoff run "signoff/$name.toml" -j "$threads" --out "build/signoff/$name" ${SIGNOFF_RECORD:+--record} \
    > "build/signoff/$name.log" 2>&1
  grep -v '^ ' "build/signoff/$name.log" | tail -n 45
  grep -q '^SIGNOFF \(PASS\|OPEN\)' "build/signoff/$name.log"
}

step "partition to GDS and views" make --no-print-directory corr-finish corr-views
step "sign-off (mahlab_corr)" signoff_run mahlab_corr
step "scan shift (mahlab_corr)" make --no-print-directory scan-shift-corr
step "chip to GDS" make --no-print-directory chip-finish chip-gds
step "sign-off (mahlab_chip)" signoff_run mahlab_chip
step "scan shift (mahlab_chip)" make --no-print-directory scan-shift-chip
step "four-state reset (mahlab_chip)" make --no-print-directory four-state
step "route layers" make --no-print-directory route-layers
step "antenna ratios, stricter deck" make --no-print-directory antenna-strict
step "flat timing" make --no-print-directory flat-timing
step "clock tree report" make --no-print-directory clock-report
step "power windows" make --no-print-directory power-windows
step "power report" make --no-print-directory power-report
step "hand-off views" make --no-print-directory handoff
step "worst paths of both sign-offs" bash -c "python3 scripts/worst_paths.py build/signoff/mahlab_corr build/signoff/mahlab_chip > build/signoff/worst_paths.tsv"

list_failures
echo "${#failures[@]} steps failed"
[ "${#failures[@]}" -eq 0 ]
