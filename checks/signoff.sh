#!/usr/bin/env bash
# The project's sign-off run: both levels built to GDS (the lane, its views,
# then the top), the sign-off command on each level in each configuration
# (ed_lane, bungay_ed at 120 MHz, ed_lane_133, bungay_ed_133 at 133 MHz), and
# then the project's own checks, each a make target given as an argument, at
# each grade (GRADE=120 and GRADE=133). Every step's output goes to
# build/signoff_steps/STEP.log. Exits 1 unless every level says SIGNOFF PASS
# and every check passes.
#   SIGNOFF_JOBS    cores for each sign-off run (default 4)
#   SIGNOFF_RECORD  1 writes each run's figures to runs/signoff.csv (--record)
#   MAKE            make to call (default make)
set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
jobs=${SIGNOFF_JOBS:-4}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
results=()
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    results+=("pass  $name ($((SECONDS - start)) s)")
    echo "signoff: pass $name ($((SECONDS - start)) s)"
    return 0
  fi
  failed=$((failed + 1))
  results+=("FAIL  $name ($((SECONDS - start)) s)")
  echo "signoff: FAIL $name ($((SECONDS - start)) s)"
  tail -15 "$out/$name.log" | sed 's/^/  | /'
  return 1
}

# Only SIGNOFF PASS signs a level off; OPEN and PARTIAL leave it open.
level_signoff() {
  local level=$1
  signoff run signoff/$level.toml -j "$jobs" "${record[@]}" --out build/signoff/$level
  local status=$?
  [ $status -eq 0 ] && tail -1 "$out/signoff_$level.log" | grep -q '^SIGNOFF PASS'
}

# build, lane first: the top's synthesis and layout read the lane's views
built=no
if step build_ed_lane $make ed_lane-final ed_lane-gds ed_lane-views \
  && step build_bungay_ed $make bungay_ed-final bungay_ed-gds; then
  built=yes
else
  echo "signoff: the build failed, so neither sign-off nor the checks ran"
fi

# sign-off of each level in each configuration, lane before top: the top's
# levels check reads the lane's report; then the project's checks at each
# grade
if [ $built = yes ]; then
  for suffix in "" _133; do
    step signoff_ed_lane$suffix level_signoff ed_lane$suffix
    step signoff_bungay_ed$suffix level_signoff bungay_ed$suffix
  done
  for grade in 120 133; do
    for check in "$@"; do
      step "${check}_$grade" $make "$check" GRADE=$grade
    done
  done
fi

echo
echo "signoff summary"
for line in "${results[@]}"; do echo "  $line"; done
open_levels=()
for level in ed_lane bungay_ed ed_lane_133 bungay_ed_133; do
  verdict=$(tail -1 "$out/signoff_$level.log" 2>/dev/null)
  echo "  $level: ${verdict:-not run}"
  case $verdict in "SIGNOFF OPEN"*) open_levels+=("$level") ;; esac
done
if [ $failed -ne 0 ]; then
  if [ $failed -eq ${#open_levels[@]} ]; then
    echo "signoff: OPEN (${open_levels[*]} open on the rows of tb/pending; every other step passed)"
  else
    echo "signoff: FAIL ($failed steps)"
  fi
  exit 1
fi
echo "signoff: PASS"
