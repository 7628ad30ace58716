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

# the 133 MHz configurations: the same sources, with the bench at 7.5 ns;
# each differs from its 120 MHz configuration only by the grade, and the
# check of that fails on a changed copy
step grades python3 scripts/check_grades.py
grade_fault() {
  local copy=$out/grades_fault
  rm -rf "$copy" && mkdir -p "$copy" && cp -r designs signoff "$copy/" || return 1
  sed -i 's/"seconds": 12/"seconds": 13/' "$copy/designs/ed_lane_133.json"
  ! python3 scripts/check_grades.py "$copy" | tee /dev/stderr | grep -q "grades: PASS" \
    && python3 scripts/check_grades.py "$copy" | grep -q "grades: FAIL designs/ed_lane_133.json"
}
step grades_fault grade_fault
for level in bungay_ed_133 ed_lane_133; do
  step "signoff_$level" signoff_step "$out/signoff_$level" signoff/$level.toml \
    --only lock,design,bench --out "$out/signoff_$level"
done

# the loss counter's saturation by proof, and its fault case
step losses_proof make losses-proof
step losses_proof_fault make losses-proof-fault

# the snapshot bank's proof, and its fault cases
step snapshot_proof make snapshot-proof
step snapshot_proof_fault make snapshot-proof-fault

# the coarse gates' proofs, directed tests and their fault cases
step gate_proof make gate-proof
step gate_proof_fault make gate-proof-fault
step gate_tests make gate-tests
step gate_tests_mutants make gate-tests-mutants
step gate_tests_fault make gate-tests-fault

# the log test's snapshot gap at both clocks, and its fault cases
step gap_faults make gap-faults

# the lane through global placement, its checks and equivalence
step ed_lane_checks make ed_lane-checks
step ed_lane_equivalence make ed_lane-equivalence
step ed_lane_floorplan make ed_lane-floorplan-check

# early sign-off of both levels
step ed_lane_early signoff_step "$out/ed_lane_early" signoff/ed_lane.toml \
  --early build/ed_lane/5_place.def --out "$out/signoff_early_ed_lane"
step bungay_ed_synth make bungay_ed-synth
step bungay_ed_early signoff_step "$out/bungay_ed_early" signoff/bungay_ed.toml \
  --early build/bungay_ed/1_synth.v --out "$out/signoff_early_bungay_ed"
step ed_lane_133_early signoff_step "$out/ed_lane_133_early" signoff/ed_lane_133.toml \
  --early build/ed_lane/5_place.def --out "$out/signoff_early_ed_lane_133"
step bungay_ed_133_early signoff_step "$out/bungay_ed_133_early" signoff/bungay_ed_133.toml \
  --early build/bungay_ed/1_synth.v --out "$out/signoff_early_bungay_ed_133"

# early sign-off of the long-pattern levels from their synthesized netlists
step ed_lane_128k_synth make ed_lane_128k-synth
step ed_lane_128k_early signoff_step "$out/ed_lane_128k_early" signoff/ed_lane_128k.toml \
  --early build/ed_lane_128k/1_synth.v --out "$out/signoff_early_ed_lane_128k"
step bungay_ed_128k_synth make bungay_ed_128k-synth
step bungay_ed_128k_early signoff_step "$out/bungay_ed_128k_early" signoff/bungay_ed_128k.toml \
  --early build/bungay_ed_128k/1_synth.v --out "$out/signoff_early_bungay_ed_128k"

[ $failed -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
