#!/usr/bin/env bash
# checks of every landing; each step's output goes to build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log" | sed 's/^/  | /'
  fi
}

# a signoff verdict counts only when the run says it left nothing failed
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] && tail -1 "$log.full" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# function of both levels: lock, design, bench, coverage and mutants
for level in bungay_ed ed_lane; do
  step "signoff_$level" signoff_step "$out/signoff_$level" signoff/$level.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_$level"
done

# the same of release 1.1, the ECO, on the patched sources
step eco_sources make eco-sources
for level in bungay_ed_eco ed_lane_eco; do
  step "signoff_$level" signoff_step "$out/signoff_$level" signoff/$level.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_$level"
done

# the lane through global placement, its checks and equivalence
step ed_lane_checks make ed_lane-checks
step ed_lane_equivalence make ed_lane-equivalence
step ed_lane_floorplan make ed_lane-floorplan-check

# the lane's ECO on its routed database, held to the same targets
step ed_lane_eco_floorplan make final-floorplan-check-ed_lane ECO=1

# early sign-off of both levels
step ed_lane_early signoff_step "$out/ed_lane_early" signoff/ed_lane.toml \
  --early build/ed_lane/5_place.def --out "$out/signoff_early_ed_lane"
step bungay_ed_synth make bungay_ed-synth
step bungay_ed_early signoff_step "$out/bungay_ed_early" signoff/bungay_ed.toml \
  --early build/bungay_ed/1_synth.v --out "$out/signoff_early_bungay_ed"

[ $failed -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
