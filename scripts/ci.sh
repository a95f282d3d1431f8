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
# The mutant runs are the longest steps, so each level's mutants run apart from its bench and coverage, with the
# most cores, and all four sign-off runs go side by side.
function_run() {
  local name=$1 level=$2 checks=$3 cores=$4
  step "$name" signoff run "signoff/$level.toml" --only "$checks" -j "$cores" --out "$out/$name"
}

functional() {
  step model make model-check
  step assertions make check-assertions
  step assertions_broken make check-assertions-broken
  step directed make -j 3 sim-strobe3 sim-shiftfunc sim-presetnwin
  step antenna_broken make check-antenna-broken
  local runs=(
    "function_part pnc_part lock,design,bench,coverage 2"
    "mutants_part pnc_part mutants 5"
    "function_top pnc_top lock,design,bench,coverage 3"
    "mutants_top pnc_top mutants 5"
  )
  local pids=()
  for run in "${runs[@]}"; do
    read -r name level checks cores <<< "$run"
    function_run "$name" "$level" "$checks" "$cores" >"$out/$name.txt" 2>&1 &
    pids+=($!)
  done
  wait "${pids[@]}"
  for run in "${runs[@]}"; do
    cat "$out/${run%% *}.txt"
  done
}

# LAYOUT
physical() {
  step flow make all
  step route_check make route-check
  step gate make sim-gate
  step gate_broken make sim-gate-broken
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
