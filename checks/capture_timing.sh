#!/usr/bin/env bash
# Scan capture timed flat, one session a corner, both at once:
#   checks/capture_timing.sh TOP_BUILD LANE_BUILD SDC OUT
# TOP_BUILD and LANE_BUILD hold each level's final.v and final_CORNER.spef.
# CAPTURE_LIBS_slow and CAPTURE_LIBS_fast name the Liberty of each corner and
# STA the timer, which runs one thread a session. Exits 1 on any miss, on a
# line that it does not know, on a missing line or on a session that did not
# finish.
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 TOP_BUILD LANE_BUILD SDC OUT" >&2
  exit 2
fi
top=$1
lane=$2
sdc=$3
out=$4
sta=${STA:-sta}
corners="slow fast"
mkdir -p "$out"
failed=0

if ! command -v "$sta" > /dev/null; then
  echo "capture_timing: FAIL no timer $sta"
  exit 1
fi

# sessions
for corner in $corners; do
  libs_name=CAPTURE_LIBS_$corner
  CAPTURE_TOP=$top CAPTURE_LANE=$lane CAPTURE_CORNER=$corner CAPTURE_LIBS=${!libs_name:-} \
    CAPTURE_SDC=$sdc CAPTURE_REPORTS=$out/$corner \
    "$sta" -no_init -no_splash -exit checks/capture_timing.tcl > "$out/$corner.log" 2>&1 &
done
wait

# Every line of a log is one of these; the session itself reports its misses
# on FAIL lines.
number='[0-9]+'
slack='-?[0-9]+\.[0-9]{3}'
crossing='(clk_reg -> clk_core|clk_core -> clk_reg)'
forms() {
  local corner=$1
  echo "^capture: $corner netlist $number leaf instances, 4 lanes$"
  echo "^capture: $corner parasitics $number unloaded drivers unannotated, 0 other drivers$"
  echo "^capture: $corner held pins, SCE 0 at $number flops, RESET_B 1 at $number flops, SCE 1 at $number clock gates$"
  echo "^capture: $corner check_setup clean$"
  echo "^capture: $corner (setup|hold) WNS $slack ns TNS $slack ns, $number endpoints, $number violating$"
  echo "^capture: $corner (setup|hold) kind (flop|scan|sram|gate|output) WNS $slack ns, $number endpoints$"
  echo "^capture: $corner (setup|hold) path $slack ns [^ ]+ -> [^ ]+$"
  echo "^capture: $corner setup $crossing WNS $slack ns, $number endpoints$"
  echo "^capture: $corner hold $crossing not timed$"
  echo "^capture: $corner FAIL .+$"
  echo "^capture: $corner PASS$"
}

# lines that each corner must print exactly once
required() {
  local corner=$1
  local checks=hold
  if [ "$corner" = slow ]; then checks="setup hold"; fi
  echo "^capture: $corner netlist "
  echo "^capture: $corner parasitics "
  echo "^capture: $corner held pins, "
  echo "^capture: $corner check_setup clean$"
  for check in $checks; do
    echo "^capture: $corner $check WNS "
    for kind in flop sram gate output; do
      echo "^capture: $corner $check kind $kind WNS "
    done
    for pair in "clk_reg -> clk_core" "clk_core -> clk_reg"; do
      if [ "$check" = setup ]; then
        echo "^capture: $corner setup $pair WNS "
      else
        echo "^capture: $corner hold $pair not timed$"
      fi
    done
  done
  echo "^capture: $corner PASS$"
}

for corner in $corners; do
  log=$out/$corner.log
  grep "^capture: $corner FAIL" "$log"
  unknown=$(grep -v '^$' "$log" | grep -v -E -f <(forms "$corner"))
  if [ -n "$unknown" ]; then
    echo "capture_timing: FAIL $corner: lines not understood in $log:"
    echo "$unknown" | head -5 | sed 's/^/  | /'
    failed=1
  fi
  while IFS= read -r line; do
    count=$(grep -c -E -- "$line" "$log")
    if [ "$count" -ne 1 ]; then
      echo "capture_timing: FAIL $corner: $count lines match '$line' in $log, not 1"
      failed=1
    fi
  done < <(required "$corner")
  if ! tail -1 "$log" | grep -q "^capture: $corner PASS$"; then
    echo "capture_timing: FAIL $corner: the session ended with: $(tail -1 "$log")"
    failed=1
  fi

  # the verdict again, from the figures
  while read -r check worst violating; do
    if [ "${worst:0:1}" = - ] || [ "$violating" -ne 0 ]; then
      echo "capture_timing: FAIL $corner $check WNS $worst ns, $violating endpoints violating"
      failed=1
    fi
  done < <(sed -n -E "s/^capture: $corner (setup|hold) WNS ($slack) ns TNS $slack ns, $number endpoints, ($number) violating$/\1 \2 \3/p" "$log")
done

# summary
printf '%-6s %-6s %-9s %-10s %-10s %s\n' corner check endpoint "WNS (ns)" endpoints violating
for corner in $corners; do
  log=$out/$corner.log
  sed -n -E "s/^capture: $corner (setup|hold) WNS ($slack) ns TNS $slack ns, ($number) endpoints, ($number) violating$/\1 all \2 \3 \4/p;
             s/^capture: $corner (setup|hold) kind ([a-z]+) WNS ($slack) ns, ($number) endpoints$/\1 \2 \3 \4/p;
             s/^capture: $corner (setup) (clk_[a-z]+) -> (clk_[a-z]+) WNS ($slack) ns, ($number) endpoints$/\1 \2-\3 \4 \5/p" "$log" |
    while read -r check kind worst count violating; do
      printf '%-6s %-6s %-9s %-10s %-10s %s\n' "$corner" "$check" "$kind" "$worst" "$count" "${violating:-}"
    done
done

if [ $failed -ne 0 ]; then
  echo "capture_timing: FAIL"
  exit 1
fi
echo "capture_timing: PASS"
