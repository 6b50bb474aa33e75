#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Landing checks of every level: bench, sweeps, flow, sign-off
# =============================================================================

set -u
cd "$(dirname "$0")/.."

# Kit and flow locations of this machine, where the environment lacks them
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PDK=${PDK:-sky130A}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED after $((SECONDS - start)) s"
  fi
}

# A sign-off run passes here when it ends PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local log=$1
  local config=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  cut -c1-400 "$log" | grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|figures|  +(fail|note|error))' | head -60
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# An ECO level from its patched copy of the sources
eco_bench() {
  local level=$1
  local tag=$2
  make LEVEL=$level eco-sources && signoff_step build/ci/bench_$tag.log signoff/$level.toml \
    --only lock,design,bench -j 8 --out build/signoff/ci_bench_$tag
}

# ECO levels are not placed here, so their synthesized netlists are judged
eco_early() {
  local level=$1
  local tag=$2
  make LEVEL=$level synth-$tag && signoff_step build/ci/early_$tag.log signoff/$level.toml \
    --early build/synth_$tag/psyllid_acq.v -j 8 --out build/signoff/ci_early_$tag
}

# A step run in the background, with its output held until it is collected
started() {
  local name=$1
  shift
  "$@" > build/ci/$name.out 2>&1 &
  echo $! > build/ci/$name.pid
}

collected() {
  local name=$1
  wait "$(cat build/ci/$name.pid)"
  local status=$?
  cat build/ci/$name.out
  return $status
}

mkdir -p build/ci

# Python packages of the model's self-checks
python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install --quiet pytest

step model            python3 -m pytest -q -p no:cacheprovider model
step bench            signoff_step build/ci/bench.log signoff/psyllid_acq.toml \
                      --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_bench
step bench-eco1       eco_bench psyllid_acq_eco1 eco1
step bench-eco2       eco_bench psyllid_acq_eco2 eco2

# The sweeps take 4 cores each, so the three levels run side by side and
# nothing else runs meanwhile
started sweeps        make bench-sweeps
started sweeps-eco1   make LEVEL=psyllid_acq_eco1 bench-sweeps
started sweeps-eco2   make LEVEL=psyllid_acq_eco2 bench-sweeps
step sweeps           collected sweeps
step sweeps-eco1      collected sweeps-eco1
step sweeps-eco2      collected sweeps-eco2

step four-state       make bench-4state
step four-state-eco1  make LEVEL=psyllid_acq_eco1 bench-4state
step four-state-eco2  make LEVEL=psyllid_acq_eco2 bench-4state
step gls-rtl          make gls-ref
step gls-rtl-eco1     make LEVEL=psyllid_acq_eco1 gls-ref
step gls-rtl-eco2     make LEVEL=psyllid_acq_eco2 gls-ref
step slot-mutants     make LEVEL=psyllid_acq_eco2 test-slot-mutants
step slot-proofs      make LEVEL=psyllid_acq_eco2 test-slot-proofs
step signoff-verdicts make test-signoff-verdicts
step gls-monitor      make test-gls-monitor
step flow             make ci-flow
step floorplan        make test-floorplan-check
step equivalence      make equivalence NETLIST=build/psyllid_acq/placed.v
step early            signoff_step build/ci/early.log signoff/psyllid_acq.toml \
                      --early build/psyllid_acq/placed.def -j 8 --out build/signoff/ci_early
step early-eco1       eco_early psyllid_acq_eco1 eco1
step early-eco2       eco_early psyllid_acq_eco2 eco2

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
