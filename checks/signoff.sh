#!/usr/bin/env bash
# The project's sign-off run: both levels of release 1.0 built to GDS (the
# lane, its views, then the top), then release 1.1, the ECO made from them,
# the sign-off command on each of the four levels, and then the project's
# own checks, each a make target given as an argument, on release 1.0 and
# (with ECO=1) on release 1.1. Every step's output goes to
# build/signoff_steps/STEP.log. Exits 1 unless every level says SIGNOFF PASS
# and every check passes.
#   SIGNOFF_JOBS  cores for each sign-off run (default 4)
#   MAKE          make to call (default make)
set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
jobs=${SIGNOFF_JOBS:-4}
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
  signoff run signoff/$level.toml -j "$jobs" --out build/signoff/$level
  local status=$?
  [ $status -eq 0 ] && tail -1 "$out/signoff_$level.log" | grep -q '^SIGNOFF PASS'
}

# build, lane first: the top's synthesis and layout read the lane's views
released=no
eco=no
if step build_ed_lane $make ed_lane-final ed_lane-gds ed_lane-views \
  && step build_bungay_ed $make bungay_ed-final bungay_ed-gds; then
  released=yes

  # the ECO on release 1.0's routed databases, the lane and its views first
  if step build_ed_lane_eco $make eco-sources ed_lane_eco-gds build/ed_lane_eco/views.stamp \
    && step build_bungay_ed_eco $make bungay_ed_eco-gds; then
    eco=yes
  else
    echo "signoff: the ECO's build failed, so neither its sign-off nor its checks ran"
  fi
else
  echo "signoff: the build failed, so neither sign-off nor the checks ran"
fi

# sign-off, lane before top in each release: the top's levels check reads
# the lane's report
if [ $released = yes ]; then
  step signoff_ed_lane level_signoff ed_lane
  step signoff_bungay_ed level_signoff bungay_ed
fi
if [ $eco = yes ]; then
  step signoff_ed_lane_eco level_signoff ed_lane_eco
  step signoff_bungay_ed_eco level_signoff bungay_ed_eco
fi

# the project's checks on each release
if [ $released = yes ]; then
  for check in "$@"; do
    step "$check" $make "$check" ECO=0
  done
fi
if [ $eco = yes ]; then
  for check in "$@"; do
    step "${check}_eco" $make "$check" ECO=1
  done
fi

echo
echo "signoff summary"
for line in "${results[@]}"; do echo "  $line"; done
for level in ed_lane bungay_ed ed_lane_eco bungay_ed_eco; do
  verdict=$(tail -1 "$out/signoff_$level.log" 2>/dev/null)
  echo "  $level: ${verdict:-not run}"
done
if [ $failed -ne 0 ]; then
  echo "signoff: FAIL ($failed steps)"
  exit 1
fi
echo "signoff: PASS"
