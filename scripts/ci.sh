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

# =============================================================================
# Cores
# =============================================================================

# The steps run side by side as long as their cores fit in CI_CORES. A step
# never takes more cores than CI gives, so a smaller machine runs the same
# steps with fewer at a time.
cores=${CI_CORES:-15}
least() { echo $(( $1 < $2 ? $1 : $2 )); }
signoff_jobs=$(least 8 "$cores")
layout_threads=$(least 8 "$cores")
sweep_jobs=$(least 4 "$cores")

# =============================================================================
# Step helpers
# =============================================================================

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

# Run-time SRAM views and the patched copies of every level, made once
# before any step reads them
sources() {
  make sram-lib build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    && make LEVEL=psyllid_acq_eco1 eco-sources \
    && make LEVEL=psyllid_acq_eco2 eco-sources \
    && make LEVEL=psyllid_acq_100mhz eco-sources
}

# A level's testbench from its patched copy of the sources
level_bench() {
  local level=$1
  local tag=$2
  signoff_step build/ci/bench_$tag.log signoff/$level.toml \
    --only lock,design,bench -j "$signoff_jobs" --out build/signoff/ci_bench_$tag
}

# ECO levels are not placed here, so their synthesized netlists are judged
eco_early() {
  local level=$1
  local tag=$2
  make LEVEL=$level synth-$tag && signoff_step build/ci/early_$tag.log signoff/$level.toml \
    --early build/synth_$tag/psyllid_acq.v -j "$signoff_jobs" --out build/signoff/ci_early_$tag
}

# =============================================================================
# Scheduler
# =============================================================================

declare -a steps=()
declare -A step_cores=() step_after=() step_command=() step_state=() step_start=() running=()

# task NAME CORES "STEPS IT NEEDS" COMMAND...
task() {
  local name=$1
  steps+=("$name")
  step_cores[$name]=$(least "$2" "$cores")
  step_after[$name]=$3
  shift 3
  step_command[$name]=$(printf '%q ' "$@")
  step_state[$name]=waiting
}

free=$cores
passed=0
failed=0
failures=""
ci_start=$SECONDS

finish() {
  local name=$1
  local status=$2
  local took=$(( SECONDS - ${step_start[$name]:-$SECONDS} ))
  echo "=== $name"
  cat build/ci/$name.out 2>/dev/null
  if [ "$status" -eq 0 ]; then
    step_state[$name]=passed
    passed=$((passed + 1))
    echo "=== $name: passed in $took s"
  else
    step_state[$name]=failed
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED after $took s"
  fi
}

# Starts every step whose needs have passed and whose cores are free, in
# the order of the list. A step whose need failed fails without running.
launch_ready() {
  local name need blocked changed=1
  while [ $changed -eq 1 ]; do
    changed=0
    for name in "${steps[@]}"; do
      [ "${step_state[$name]}" = waiting ] || continue
      blocked=0
      for need in ${step_after[$name]}; do
        case ${step_state[$need]} in
          passed) ;;
          failed)
            echo "$need failed, so $name did not run" > build/ci/$name.out
            finish "$name" 1
            changed=1
            blocked=1
            break
            ;;
          *) blocked=1 ;;
        esac
      done
      [ $blocked -eq 0 ] && [ "${step_cores[$name]}" -le $free ] || continue
      step_start[$name]=$SECONDS
      ( eval "${step_command[$name]}" ) > build/ci/$name.out 2>&1 &
      running[$!]=$name
      step_state[$name]=running
      free=$(( free - step_cores[$name] ))
      echo "--- $name started at $(( SECONDS - ci_start )) s on ${step_cores[$name]} of $cores cores"
    done
  done
}

run_all() {
  local pid status name
  launch_ready
  while [ ${#running[@]} -gt 0 ]; do
    wait -n -p pid
    status=$?
    name=${running[$pid]}
    unset "running[$pid]"
    free=$(( free + step_cores[$name] ))
    finish "$name" $status
    launch_ready
  done
}

# =============================================================================
# Steps
# =============================================================================

mkdir -p build/ci

# Python packages of the model's self-checks
python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install --quiet pytest

# The longest steps come first in the list, so that they start first
task model              1 ""        python3 -m pytest -q -p no:cacheprovider model
task sources            1 ""        sources

task bench              8 sources   signoff_step build/ci/bench.log signoff/psyllid_acq.toml \
                                      --only lock,design,bench,coverage,mutants -j "$signoff_jobs" --out build/signoff/ci_bench
task sweeps             4 sources   make bench-sweeps SWEEP_JOBS="$sweep_jobs"
task sweeps-eco1        4 sources   make LEVEL=psyllid_acq_eco1 bench-sweeps SWEEP_JOBS="$sweep_jobs"
task sweeps-eco2        4 sources   make LEVEL=psyllid_acq_eco2 bench-sweeps SWEEP_JOBS="$sweep_jobs"
task sweeps-100mhz      4 sources   make LEVEL=psyllid_acq_100mhz bench-sweeps SWEEP_JOBS="$sweep_jobs"
task slot-mutants       4 sources   make LEVEL=psyllid_acq_eco2 test-slot-mutants \
                                      SWEEP_JOBS="$sweep_jobs" SLOT_BUILD_JOBS="$sweep_jobs"

task flow               8 sources   make LAYOUT_THREADS="$layout_threads" ci-flow
task flow-100mhz        8 sources   make LEVEL=psyllid_acq_100mhz LAYOUT_THREADS="$layout_threads" ci-flow
task early              8 flow      signoff_step build/ci/early.log signoff/psyllid_acq.toml \
                                      --early build/psyllid_acq/placed.def -j "$signoff_jobs" --out build/signoff/ci_early
task early-100mhz       8 flow-100mhz signoff_step build/ci/early_100mhz.log signoff/psyllid_acq_100mhz.toml \
                                      --early build/psyllid_acq_100mhz/placed.def -j "$signoff_jobs" \
                                      --out build/signoff/ci_early_100mhz

task bench-eco1         8 sources   level_bench psyllid_acq_eco1 eco1
task bench-eco2         8 sources   level_bench psyllid_acq_eco2 eco2
task bench-100mhz       8 sources   level_bench psyllid_acq_100mhz 100mhz
task early-eco1         8 sources   eco_early psyllid_acq_eco1 eco1
task early-eco2         8 sources   eco_early psyllid_acq_eco2 eco2

task floorplan          1 flow      make LAYOUT_THREADS="$layout_threads" test-floorplan-check
task floorplan-100mhz   1 flow-100mhz make LEVEL=psyllid_acq_100mhz LAYOUT_THREADS="$layout_threads" test-floorplan-check
task equivalence        4 flow      make equivalence NETLIST=build/psyllid_acq/placed.v
task equivalence-100mhz 4 flow-100mhz make LEVEL=psyllid_acq_100mhz equivalence NETLIST=build/psyllid_acq_100mhz/placed.v

task four-state         2 sources   make bench-4state
task four-state-eco1    2 sources   make LEVEL=psyllid_acq_eco1 bench-4state
task four-state-eco2    2 sources   make LEVEL=psyllid_acq_eco2 bench-4state
task four-state-100mhz  2 sources   make LEVEL=psyllid_acq_100mhz bench-4state
task gls-rtl            2 sources   make gls-ref
task gls-rtl-eco1       2 sources   make LEVEL=psyllid_acq_eco1 gls-ref
task gls-rtl-eco2       2 sources   make LEVEL=psyllid_acq_eco2 gls-ref
task gls-rtl-100mhz     2 sources   make LEVEL=psyllid_acq_100mhz gls-ref
task slot-proofs        4 sources   make LEVEL=psyllid_acq_eco2 test-slot-proofs
task slot-proofs-100mhz 4 sources   make LEVEL=psyllid_acq_100mhz test-slot-proofs
task signoff-verdicts   1 ""        make test-signoff-verdicts
task gls-monitor        1 ""        make test-gls-monitor

run_all

echo "CI took $(( SECONDS - ci_start )) s on $cores cores"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
