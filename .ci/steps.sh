#!/bin/bash
# CI steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_names=""

# run one step with its own log and time limit
step() {
  local name=$1
  local minutes=$2
  shift 2
  echo "=== $name: $*"
  local started=$SECONDS
  if timeout --kill-after=60 $((minutes * 60)) "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "--- $name: FAIL ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
  fi
  tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
}

# lock, sources and benches, with mutants and coverage since RTL freeze
step lock 2 signoff lock
step model 5 python3 model/acq_model.py --selftest
step function_acq_slice 60 signoff run signoff/acq_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_acq_slice
step function_soapberry_acq 60 signoff run signoff/soapberry_acq.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_soapberry_acq

# flow at full size, as far as each level goes, with the routed-level check at its end
step flow_acq_slice 60 make acq_slice
step stream_merge_bad 10 make check-stream-merge-bad
step early_acq_slice 20 signoff run signoff/acq_slice.toml --early build/acq_slice/3_place.def --out build/signoff/ci_early_acq_slice
step equivalence_acq_slice 30 make acq_slice-eqcheck
step flow_soapberry_acq 60 make soapberry_acq
step early_soapberry_acq 20 signoff run signoff/soapberry_acq.toml --early build/soapberry_acq/3_place.def --out build/signoff/ci_early_soapberry_acq
step equivalence_soapberry_acq 30 make soapberry_acq-eqcheck

# late kit update: the ECO of each level with its routed-level check, that check on bad inputs, and
# the ECO's equivalence and timing under the updated kit
step eco 30 make eco
step routed_level_bad 5 make check-route-bad
step eco_equivalence_acq_slice 30 make acq_slice-eco-eqcheck
step eco_equivalence_soapberry_acq 30 make soapberry_acq-eco-eqcheck
step eco_timing_acq_slice 30 signoff run signoff/acq_slice_eco.toml --only slack,electrical,clocks --out build/signoff/ci_eco_timing_acq_slice
step eco_timing_soapberry_acq 30 signoff run signoff/soapberry_acq_eco.toml --only frozen,placement,slack,electrical,clocks --out build/signoff/ci_eco_timing_soapberry_acq

echo "CI failed steps:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
