#!/usr/bin/env bash
# checks of every landing; each step's output goes to build/ci/STEP.log
# Steps run in groups side by side, each group in order, so that no two
# steps build the same files. Every step prints its measured time.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out/results"
mkdir -p "$out/results"
signoff_jobs=4
started=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$out/results/$name"
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$out/results/$name"
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log" | sed "s/^/  $name | /"
  fi
}

# a signoff verdict counts only when the run says it left nothing failed
signoff_step() {
  local log=$1
  shift
  signoff run -j "$signoff_jobs" "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] && tail -1 "$log.full" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# the 133 MHz configurations differ from the 120 MHz ones only by the grade,
# and the check of that fails on a changed copy
grade_fault() {
  local copy=$out/grades_fault
  rm -rf "$copy" && mkdir -p "$copy" && cp -r designs signoff "$copy/" || return 1
  sed -i 's/"seconds": 12/"seconds": 13/' "$copy/designs/ed_lane_133.json"
  ! python3 scripts/check_grades.py "$copy" | tee /dev/stderr | grep -q "grades: PASS" \
    && python3 scripts/check_grades.py "$copy" | grep -q "grades: FAIL designs/ed_lane_133.json"
}

# release 3.0's top: lock, design, the bench once, coverage and mutants,
# then the bench at 7.5 ns; the long-pattern RTL's bench once, through the
# depth patch on a copy
group_top() {
  step signoff_bungay_ed signoff_step "$out/signoff_bungay_ed" signoff/bungay_ed.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_bungay_ed"
  step signoff_bungay_ed_133 signoff_step "$out/signoff_bungay_ed_133" signoff/bungay_ed_133.toml \
    --only lock,design,bench --out "$out/signoff_bungay_ed_133"
  step bank_depth_128k make bank-depth-128k
}

# release 3.0's lane in the same bench: coverage and mutants of its own
group_lane() {
  step signoff_ed_lane signoff_step "$out/signoff_ed_lane" signoff/ed_lane.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_ed_lane"
  step signoff_ed_lane_133 signoff_step "$out/signoff_ed_lane_133" signoff/ed_lane_133.toml \
    --only lock,design,bench --out "$out/signoff_ed_lane_133"
  step grades python3 scripts/check_grades.py
  step grades_fault grade_fault
}

# proofs of the loss counter and the snapshot bank, with their fault cases,
# the log test's snapshot gap at both clocks with its fault cases, and the
# tests of the register port's mends on the mended and the unmended RTL
group_proofs() {
  step losses_proof make losses-proof
  step losses_proof_fault make losses-proof-fault
  step snapshot_proof make snapshot-proof
  step snapshot_proof_fault make snapshot-proof-fault
  step gap_faults make gap-faults
  step top_port_faults make top-port-faults
  step top_port_faults_fault make top-port-faults-fault
  step top_port_faults_mutant make top-port-faults-mutant
}

# the coarse gates: proofs at release 3.0's widths, directed tests and
# their fault cases
group_gates() {
  step gate_proof make gate-proof GATE_PROOF_CONFIGS=bungay_ed
  step gate_proof_fault make gate-proof-fault GATE_PROOF_CONFIGS=bungay_ed
  step gate_tests make gate-tests
  step gate_tests_mutants make gate-tests-mutants
  step gate_tests_fault make gate-tests-fault
}

# the coarse gates' proofs at the long-pattern widths, and their fault cases
group_gates_128k() {
  step gate_proof_128k make gate-proof GATE_PROOF_CONFIGS=bungay_ed_128k
  step gate_proof_fault_128k make gate-proof-fault GATE_PROOF_CONFIGS=bungay_ed_128k
}

# release 3.0's lane through global placement with its checks and
# equivalence, the one partition placed; early sign-off of every level, the
# long-pattern levels from their synthesized netlists
group_layout() {
  step ed_lane_checks make ed_lane-checks
  step ed_lane_equivalence make ed_lane-equivalence
  step ed_lane_floorplan make ed_lane-floorplan-check
  step ed_lane_early signoff_step "$out/ed_lane_early" signoff/ed_lane.toml \
    --early build/ed_lane/5_place.def --out "$out/signoff_early_ed_lane"
  step ed_lane_133_early signoff_step "$out/ed_lane_133_early" signoff/ed_lane_133.toml \
    --early build/ed_lane/5_place.def --out "$out/signoff_early_ed_lane_133"
  step bungay_ed_synth make bungay_ed-synth
  step bungay_ed_early signoff_step "$out/bungay_ed_early" signoff/bungay_ed.toml \
    --early build/bungay_ed/1_synth.v --out "$out/signoff_early_bungay_ed"
  step bungay_ed_133_early signoff_step "$out/bungay_ed_133_early" signoff/bungay_ed_133.toml \
    --early build/bungay_ed/1_synth.v --out "$out/signoff_early_bungay_ed_133"
  step ed_lane_128k_synth make ed_lane_128k-synth
  step ed_lane_128k_early signoff_step "$out/ed_lane_128k_early" signoff/ed_lane_128k.toml \
    --early build/ed_lane_128k/1_synth.v --out "$out/signoff_early_ed_lane_128k"
  step bungay_ed_128k_synth make bungay_ed_128k-synth
  step bungay_ed_128k_early signoff_step "$out/bungay_ed_128k_early" signoff/bungay_ed_128k.toml \
    --early build/bungay_ed_128k/1_synth.v --out "$out/signoff_early_bungay_ed_128k"
}

groups=(group_top group_lane group_proofs group_gates group_gates_128k group_layout)
for group in "${groups[@]}"; do
  "$group" &
done
wait

passed=$(grep -l '^pass' "$out"/results/* 2>/dev/null | wc -l)
failed=$(grep -l '^FAIL' "$out"/results/* 2>/dev/null | wc -l)
expected=$(declare -f "${groups[@]}" | grep -c '^ *step ')
echo "ci: steps by time"
for result in "$out"/results/*; do
  read -r verdict seconds < "$result"
  printf '%6d s  %s  %s\n' "$seconds" "$verdict" "$(basename "$result")"
done | sort -rn
echo "ci: $passed passed, $failed failed of $expected steps in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
