#!/usr/bin/env bash
# Gathers the hand-off of both levels of a release into OUT:
#   OUT/LEVEL/LEVEL.gds .lef _slow.lib _typ.lib _fast.lib .v .spef, and
#   OUT/LEVEL/LEVEL_MODE.sdc for func, mbist and shift
#   OUT/power   each workload's power by hierarchy and the power summary
#   OUT/ir      static drop of each rail at full and 1.25 times full load,
#               and a drop map of each level
#   OUT/sim     memory BIST, scan shift and reset simulations on the final
#               netlists, their logs and summaries
#   OUT/signoff each level's sign-off report and its summary
# and writes OUT/manifest.txt with each file's source and checksum. The
# reports come from make power, make signoff and make sim-checks, which this
# script never runs. Exits 1 on a missing view or report, or on a report that
# names other files than the views handed over, or files changed since.
#   checks/handoff.sh BUILD OUT [SUFFIX]
# SUFFIX _eco hands over release 1.1: the levels ed_lane_eco and
# bungay_ed_eco, under their modules' names, with the reports of make
# signoff and of the checks run with ECO=1. HANDOFF_LIBS names the slow
# corner's Liberty, STA the timer, PYTHON_EXE a Python with KLayout.
set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 BUILD OUT [SUFFIX]" >&2
  exit 2
fi
build=$1
out=$2
suffix=${3:-}
checks_option=${suffix:+ ECO=1}
sta=${STA:-sta}
python=${PYTHON_EXE:-python3}
reports=checks/handoff_reports.py
rm -rf "$out"
mkdir -p "$out"
manifest=$out/manifest.txt
failed=0

take() {
  local source=$1
  local target=$2
  if [ ! -s "$source" ]; then
    echo "handoff: missing $source"
    failed=1
    return 1
  fi
  cp "$source" "$target"
  echo "$(md5sum < "$target" | cut -c1-32)  ${target#$out/}  from $source" >> "$manifest"
}

# $1 file, $2.. its sources
written() {
  local target=$1
  shift
  echo "$(md5sum < "$target" | cut -c1-32)  ${target#$out/}  written from $*" >> "$manifest"
}

# A report is current when every file in its record (md5sum lines) is as it
# was and the record holds the md5 of each view that is handed over with it.
#   current REPORT RECORD VIEW..
current() {
  local report=$1
  local record=$2
  shift 2
  if [ -z "$record" ]; then
    echo "handoff: $report records no sources"
    return 1
  fi
  local changed
  if ! changed=$(md5sum -c --quiet <<< "$record" 2>&1); then
    echo "handoff: stale $report, its sources changed since:"
    echo "$changed" | sed 's/^/  /'
    return 1
  fi
  local view
  for view in "$@"; do
    if ! grep -q "^$(md5sum < "$view" | cut -c1-32) " <<< "$record"; then
      echo "handoff: stale $report, made from another $(basename "$view") than the one handed over"
      return 1
    fi
  done
}

for level in ed_lane bungay_ed; do
  mkdir -p "$out/$level"
  folder=$build/$level$suffix
  take $folder/final.gds "$out/$level/$level.gds"
  take $folder/views/$level.lef "$out/$level/$level.lef"
  for corner in slow typ fast; do
    take $folder/views/${level}_$corner.lib "$out/$level/${level}_$corner.lib"
  done
  take $folder/final.v "$out/$level/$level.v"
  take $folder/final.spef "$out/$level/$level.spef"

  # the top reads the lane as its slow view
  libs=$HANDOFF_LIBS
  if [ "$level" = bungay_ed ]; then libs="$libs $build/ed_lane$suffix/views/ed_lane_slow.lib"; fi
  for mode in func mbist shift; do
    sdc=$out/$level/${level}_$mode.sdc
    if SDC_LEVEL=$level SDC_MODE=$mode SDC_LIBS="$libs" SDC_NETLIST=$folder/final.v \
      SDC_SPEF=$folder/final.spef SDC_OUT=$sdc \
      "$sta" -no_init -no_splash -exit checks/handoff_sdc.tcl > "$out/$level/sdc_$mode.log" 2>&1 \
      && [ -s "$sdc" ]; then
      echo "$(md5sum < "$sdc" | cut -c1-32)  ${sdc#$out/}  written from sdc/$level.sdc in mode $mode" >> "$manifest"
      rm "$out/$level/sdc_$mode.log"
    else
      echo "handoff: no SDC for $level in mode $mode (see $out/$level/sdc_$mode.log)"
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "handoff: FAIL, views missing"
  exit 1
fi
netlists="$out/ed_lane/ed_lane.v $out/bungay_ed/bungay_ed.v"
parasitics="$out/ed_lane/ed_lane.spef $out/bungay_ed/bungay_ed.spef"

# power by hierarchy, each report opening with the files that it describes
mkdir -p "$out/power"
hierarchies=()
current_power=yes
power=$build/power$suffix
for run in workload power_all_disabled power_one_lane; do
  report=$power/$run/hierarchy.txt
  hierarchies+=("$report")
  if [ ! -s "$report" ]; then
    echo "handoff: missing $report (make power$checks_option)"
    current_power=no
    continue
  fi
  record=$(sed -n 's/^source: \(.*\) md5 \([0-9a-f]\{32\}\)$/\2  \1/p' "$report")
  current "$report" "$record" $netlists $parasitics && take "$report" "$out/power/${run}_hierarchy.txt" \
    || current_power=no
done
take $power/summary.txt "$out/power/summary.txt" || current_power=no
if [ $current_power = yes ]; then
  $python $reports power $power/summary.txt "${hierarchies[@]}" || current_power=no
fi
[ $current_power = yes ] || failed=1

# sign-off reports, current when each file that sign-off read is unchanged
mkdir -p "$out/signoff"
current_signoff=yes
for level in ed_lane bungay_ed; do
  report=$build/signoff/$level$suffix/report.json
  if [ ! -s "$report" ]; then
    echo "handoff: missing $report (make signoff)"
    current_signoff=no
    continue
  fi
  record=$($python $reports inputs "$report" "$build") || { current_signoff=no; continue; }
  if ! changed=$(sha256sum -c --quiet <<< "$record" 2>&1); then
    echo "handoff: stale $report, files that it read changed since:"
    echo "$changed" | sed 's/^/  /'
    current_signoff=no
    continue
  fi
  take "$report" "$out/signoff/${level}_report.json" || { current_signoff=no; continue; }
  $python $reports signoff "$report" > "$out/signoff/$level.txt" \
    && written "$out/signoff/$level.txt" "$report" || current_signoff=no
done

# static IR of both levels from their sign-off runs
if [ $current_signoff = yes ]; then
  mkdir -p "$out/ir"
  lane_signoff=$build/signoff/ed_lane$suffix
  top_signoff=$build/signoff/bungay_ed$suffix
  top_config=signoff/bungay_ed$suffix.toml
  $python $reports ir $lane_signoff $top_signoff "$out/ed_lane/ed_lane.lef" $top_config > "$out/ir/ir_drop.txt" \
    && written "$out/ir/ir_drop.txt" $lane_signoff/ir $top_signoff/ir $top_config \
    || current_signoff=no
  for level in ed_lane bungay_ed; do
    feeds=$top_config
    if [ $level = ed_lane ]; then feeds=$out/ed_lane/ed_lane.lef; fi
    $python $reports map $build/signoff/$level$suffix $level "$feeds" "$out/ir/${level}_drop.png" > /dev/null \
      && written "$out/ir/${level}_drop.png" $build/signoff/$level$suffix/ir || current_signoff=no
  done
fi
[ $current_signoff = yes ] || failed=1

# netlist simulations, current when the record that their make rule wrote is
mkdir -p "$out/sim"
current_sim=yes
mbist_runs="mbist_netlist mbist_netlist_stuck"
for bank in u_lane{0,1,2,3}.u_bank_{even,odd} u_log_bank0 u_log_bank1; do
  mbist_runs="$mbist_runs mbist_stuck_$bank"
done
mbist_runs="$mbist_runs mbist_netlist_unexpected"
checks=$build/checks$suffix
for run in scan_lane scan_top reset_netlist reset_netlist_at_zero $mbist_runs; do
  log=$checks/$run.log
  if [ ! -s "$log" ] || [ ! -s "$checks/$run.md5" ]; then
    echo "handoff: missing $log or its record $run.md5 (make sim-checks$checks_option)"
    current_sim=no
    continue
  fi
  views=$netlists
  if [ $run = scan_lane ]; then views=$out/ed_lane/ed_lane.v; fi
  current "$log" "$(cat "$checks/$run.md5")" $views && take "$log" "$out/sim/$run.log" || current_sim=no
done
if [ $current_sim = yes ]; then
  for kind in mbist scan reset; do
    case $kind in
      mbist) runs=$mbist_runs ;;
      scan) runs="scan_lane scan_top" ;;
      reset) runs="reset_netlist reset_netlist_at_zero" ;;
    esac
    $python $reports $kind $(for run in $runs; do echo "$out/sim/$run.log"; done) > "$out/sim/$kind.txt" \
      && written "$out/sim/$kind.txt" $(for run in $runs; do echo "$checks/$run.log"; done) || current_sim=no
  done
fi
[ $current_sim = yes ] || failed=1

if [ $failed -ne 0 ]; then
  echo "handoff: FAIL"
  exit 1
fi
cat "$manifest"
for level in ed_lane bungay_ed; do head -1 "$out/signoff/$level.txt"; done
grep -E '^(ed_lane full load|summary:)' "$out/ir/ir_drop.txt"
grep -h -E 'SCAN (PASS|FAIL)|RESET X' "$out/sim/scan.txt" "$out/sim/reset.txt"
awk 'NR > 1 { result = $8; for (i = 9; i <= NF; i++) result = result " " $i; print $1 ": MBIST " result ", expected " $7 }' "$out/sim/mbist.txt"
echo "handoff: $out"
