#!/usr/bin/env bash
# Steps of a power run's simulations, for checks/power.mk:
#   checks/power_run.sh passed LOG RUN       the log is of RUN, and RUN passed
#   checks/power_run.sh window LOG           the window that the run printed, as plusargs
#   checks/power_run.sh same LOG OTHER       both logs print the same window
#   checks/power_run.sh cut VCD LOG OUT      the VCD up to the window's end
set -u
step=$1
shift

window_lines() {
  grep -E '^FIGURE power_(from|to)_ns [0-9]+$' "$1"
}

case $step in
  passed)
    log=$1
    run=$2
    if ! head -1 "$log" | grep -q "^run $run seed "; then
      echo "power: FAIL $log is not of run $run: $(head -1 "$log")"
      exit 1
    fi
    if grep -q 'BENCH FAIL' "$log" || ! tail -1 "$log" | grep -q '^BENCH PASS$'; then
      tail -10 "$log" | sed 's/^/  | /'
      echo "power: FAIL run $run does not pass on the netlist ($log)"
      exit 1
    fi
    ;;
  window)
    log=$1
    from=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$/\1/p' "$log")
    to=$(sed -n 's/^FIGURE power_to_ns \([0-9]*\)$/\1/p' "$log")
    if [ "$(echo "$from" | wc -w)" -ne 1 ] || [ "$(echo "$to" | wc -w)" -ne 1 ] || [ "$to" -le "$from" ]; then
      echo "power: FAIL no single power window in $log" >&2
      exit 1
    fi
    echo "+power_from_ns=$from +power_to_ns=$to"
    ;;
  same)
    if [ "$(window_lines "$1")" != "$(window_lines "$2")" ]; then
      echo "power: FAIL the window moved between $1 and $2"
      exit 1
    fi
    ;;
  cut)
    # The simulator writes the window's end as a time and then the values
    # of $dumpoff; the reader takes the last time as the window's end, so
    # the file ends at that time.
    vcd=$1
    log=$2
    out=$3
    to=$(sed -n 's/^FIGURE power_to_ns \([0-9]*\)$/\1/p' "$log")
    scale=$(grep -m1 '^\$timescale' "$vcd" | sed 's/^\$timescale *\([^$]*\)\$end.*/\1/' | xargs)
    case "$scale" in
      "1 ps"|"1ps") end=$((to * 1000)) ;;
      "1 ns"|"1ns") end=$to ;;
      *) echo "power: FAIL timescale '$scale' of $vcd"; exit 1 ;;
    esac
    awk -v end="$end" '/^#[0-9]+$/ { if (substr($0, 2) + 0 >= end) { print "#" end; found = 1; exit } } { print } END { exit !found }' \
      "$vcd" > "$out" || { echo "power: FAIL $vcd does not reach the window's end"; exit 1; }
    rm -f "$vcd"
    ;;
  *)
    echo "usage: $0 passed|window|same|cut ..." >&2
    exit 2
    ;;
esac
