#!/usr/bin/env bash
# Continuous-integration steps; each step is a make target or a sign-off run.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# RUN ONE STEP
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# FUNCTION
# The two levels' mutant runs are the longest steps, so they run side by side.
function_part() {
  step function_part signoff run signoff/pnc_part.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/function_part"
}

# The ECO's configuration runs its lock, design and bench checks on the patched sources
function_line_mask() {
  step function_line_mask signoff run signoff/pnc_top_line_mask.toml --only lock,design,bench -j 4 --out "$out/function_line_mask"
}

functional() {
  step model make model-check
  step assertions make check-assertions
  step assertions_broken make check-assertions-broken
  step directed make -j 3 sim-strobe3 sim-shiftfunc sim-presetnwin
  function_part >"$out/function_part.txt" 2>&1 &
  local part_pid=$!
  function_line_mask >"$out/function_line_mask.txt" 2>&1 &
  local line_mask_pid=$!
  step function_top signoff run signoff/pnc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/function_top"
  wait $part_pid $line_mask_pid
  cat "$out/function_part.txt" "$out/function_line_mask.txt"
}

# LAYOUT
physical() {
  step flow make all
  step route_check make route-check
  step equiv_part make equiv-part
  step equiv_top make equiv-top
  step equiv_line_mask make eco-equiv
  step early_part signoff run signoff/pnc_part.toml --early build/pnc_part/layout/place.def --out "$out/early_part"
  step early_top signoff run signoff/pnc_top.toml --early build/pnc_top/layout/place.def --out "$out/early_top"
}

# The patched sources are written once, ahead of both branches that read them
step line_mask_sources make eco-src >"$out/sources.txt" 2>&1

functional >"$out/functional.txt" 2>&1 &
functional_pid=$!
physical >"$out/physical.txt" 2>&1 &
physical_pid=$!
wait $functional_pid
wait $physical_pid

cat "$out/sources.txt" "$out/functional.txt" "$out/physical.txt"
passed=$(cat "$out/sources.txt" "$out/functional.txt" "$out/physical.txt" | grep -c '^PASS')
failed=$(cat "$out/sources.txt" "$out/functional.txt" "$out/physical.txt" | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
