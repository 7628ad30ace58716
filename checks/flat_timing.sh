#!/usr/bin/env bash
# Flat timing of the top with its lanes, one session a mode and corner:
#   checks/flat_timing.sh TOP_SIGNOFF LANE_SIGNOFF OUT
# TOP_SIGNOFF and LANE_SIGNOFF are the sign-off folders of the two levels.
# FLAT_LIBS_slow_1p08V_125C and FLAT_LIBS_fast_1p32V_m40C name the Liberty of
# each corner, FLAT_JOBS the sessions run at once (one thread each), STA the
# timer and FLAT_EDIT an optional Tcl applied to the annotated netlist (a
# fault case). Exits 1 on any miss, any message it does not know, or a
# session that did not finish.
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 TOP_SIGNOFF LANE_SIGNOFF OUT" >&2
  exit 2
fi
top=$1
lane=$2
out=$3
jobs=${FLAT_JOBS:-4}
sta=${STA:-sta}
modes="func mbist shift"
corners="slow_1p08V_125C fast_1p32V_m40C"
sdc=sdc/bungay_ed.sdc
mkdir -p "$out"
failed=0

# No SDC limits clock-path slew today. If one does, this check has to
# measure it at every clock-tree pin before it can pass.
if grep -n 'set_max_transition.*-clock_path' sdc/*.sdc; then
  echo "flat: FAIL an SDC limits clock-path slew, which no project check measures yet"
  failed=1
fi

if ! command -v "$sta" > /dev/null; then
  echo "flat: FAIL no timer $sta"
  exit 1
fi

# sessions
for mode in $modes; do
  for corner in $corners; do
    libs_name=FLAT_LIBS_$corner
    libs=${!libs_name:-}
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 2; done
    FLAT_TOP=$top FLAT_LANE=$lane FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$libs \
      FLAT_SDC=$sdc FLAT_REPORTS=$out/$mode/$corner \
      "$sta" -no_init -no_splash -exit checks/flat_timing.tcl > "$out/$mode.$corner.log" 2>&1 &
  done
done
wait

# Messages a session may print besides its own lines: clk_core and clk_reg
# are asynchronous and share no period, and their crossings are bounded by
# set_max_delay.
known='^Warning 1010: No common period was found between clocks clk_core and clk_reg\.$'

for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    grep '^flat: FAIL' "$log"
    unknown=$(grep -v '^flat: ' "$log" | grep -v -E "$known" | grep -v '^$')
    if [ -n "$unknown" ]; then
      echo "flat: FAIL $mode $corner: unknown messages in $log:"
      echo "$unknown" | head -5 | sed 's/^/  | /'
      failed=1
    fi
    if ! tail -1 "$log" | grep -q "^flat: $mode $corner PASS$"; then
      echo "flat: FAIL $mode $corner: $(tail -1 "$log")"
      failed=1
    fi
  done
done

# summary
printf '%-6s %-16s %-24s %-24s %s\n' mode corner "setup WNS/TNS (ns)" "hold WNS/TNS (ns)" "worst port skew (ns)"
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    setup=$(sed -n "s/^flat: $mode $corner setup WNS \([^ ]*\) ns TNS \([^ ]*\) ns.*/\1 \/ \2/p" "$log")
    hold=$(sed -n "s/^flat: $mode $corner hold WNS \([^ ]*\) ns TNS \([^ ]*\) ns.*/\1 \/ \2/p" "$log")
    skew=$(sed -n "s/^flat: $mode $corner \([^ ]*\) \([^ ]*\) port skew \([^ ]*\) ns.*/\3 \1 \2/p" "$log" | sort -rn | head -1)
    printf '%-6s %-16s %-24s %-24s %s\n' "$mode" "$corner" "${setup:-missing}" "${hold:-missing}" "${skew:-missing}"
  done
done

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
