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
# The mutant runs are the longest steps. The top's mutants run apart from its bench and coverage, with the most
# cores, and all three sign-off runs go side by side.
function_part() {
  step function_part signoff run signoff/pnc_part.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/function_part"
}

function_top() {
  step function_top signoff run signoff/pnc_top.toml --only lock,design,bench,coverage -j 3 --out "$out/function_top"
}

functional() {
  step model make model-check
  step assertions make check-assertions
  step assertions_broken make check-assertions-broken
  step directed make -j 3 sim-strobe3 sim-shiftfunc sim-presetnwin
  function_part >"$out/function_part.txt" 2>&1 &
  local part_pid=$!
  function_top >"$out/function_top.txt" 2>&1 &
  local top_pid=$!
  step mutants_top signoff run signoff/pnc_top.toml --only mutants -j 6 --out "$out/mutants_top"
  wait $part_pid $top_pid
  cat "$out/function_part.txt" "$out/function_top.txt"
}

# LAYOUT
physical() {
  step flow make all
  step route_check make route-check
  step equiv_part make equiv-part
  step equiv_top make equiv-top
  step early_part signoff run signoff/pnc_part.toml --early build/pnc_part/layout/spares.def --out "$out/early_part"
  step early_top signoff run signoff/pnc_top.toml --early build/pnc_top/layout/spares.def --out "$out/early_top"
}

functional >"$out/functional.txt" 2>&1 &
functional_pid=$!
physical >"$out/physical.txt" 2>&1 &
physical_pid=$!
wait $functional_pid
wait $physical_pid

cat "$out/functional.txt" "$out/physical.txt"
passed=$(cat "$out/functional.txt" "$out/physical.txt" | grep -c '^PASS')
failed=$(cat "$out/functional.txt" "$out/physical.txt" | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
