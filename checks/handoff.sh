#!/usr/bin/env bash
# Gathers the hand-off of both levels of a release into OUT:
#   OUT/LEVEL/LEVEL.gds .lef _slow.lib _typ.lib _fast.lib .v .spef, and
#   OUT/LEVEL/LEVEL_GRADE_MODE.sdc for each speed grade (120, 133) and mode
#   (func, mbist, shift)
# and, for each grade, in OUT/GRADE:
#   power   each workload's power by hierarchy and the power summary
#   ir      static drop of each rail at full and 1.25 times full load,
#           and a drop map of each level
#   sim     memory BIST, scan shift and reset simulations on the final
#           netlists, their logs and summaries
#   signoff each level's sign-off report and its summary
# and writes OUT/manifest.txt with each file's source and checksum. The
# reports come from make power, make signoff and make sim-checks (with
# GRADE=133 for the 133 MHz grade), which this script never runs. Exits 1 on
# a missing view or report, or on a report that names other files than the
# views handed over, or files changed since.
#   checks/handoff.sh BUILD OUT
# HANDOFF_LIBS names the slow corner's Liberty, STA the timer, PYTHON_EXE a
# Python with KLayout.
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD OUT" >&2
  exit 2
fi
build=$1
out=$2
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
  folder=$build/$level
  take $folder/final.gds "$out/$level/$level.gds"
  take $folder/views/$level.lef "$out/$level/$level.lef"
  for corner in slow typ fast; do
    take $folder/views/${level}_$corner.lib "$out/$level/${level}_$corner.lib"
  done
  take $folder/final.v "$out/$level/$level.v"
  take $folder/final.spef "$out/$level/$level.spef"

  # the top reads the lane as its slow view
  libs=$HANDOFF_LIBS
  if [ "$level" = bungay_ed ]; then libs="$libs $build/ed_lane/views/ed_lane_slow.lib"; fi
  for grade in 120 133; do
    for mode in func mbist shift; do
      sdc=$out/$level/${level}_${grade}_$mode.sdc
      log=$out/$level/sdc_${grade}_$mode.log
      if SDC_LEVEL=$level SDC_MODE=$mode SDC_GRADE=$grade SDC_LIBS="$libs" SDC_NETLIST=$folder/final.v \
        SDC_SPEF=$folder/final.spef SDC_OUT=$sdc \
        "$sta" -no_init -no_splash -exit checks/handoff_sdc.tcl > "$log" 2>&1 \
        && [ -s "$sdc" ]; then
        echo "$(md5sum < "$sdc" | cut -c1-32)  ${sdc#$out/}  written from sdc/$level.sdc in mode $mode at grade $grade" >> "$manifest"
        rm "$log"
      else
        echo "handoff: no SDC for $level in mode $mode at grade $grade (see $log)"
        failed=1
      fi
    done
  done
done
if [ $failed -ne 0 ]; then
  echo "handoff: FAIL, views missing"
  exit 1
fi
netlists="$out/ed_lane/ed_lane.v $out/bungay_ed/bungay_ed.v"
parasitics="$out/ed_lane/ed_lane.spef $out/bungay_ed/bungay_ed.spef"

# the reports of each grade, GRADE=133 writing to folders of their own
for grade in 120 133; do
  suffix=""
  grade_option=""
  if [ $grade = 133 ]; then
    suffix=_133
    grade_option=" GRADE=133"
  fi
  grade_out=$out/$grade
  mkdir -p "$grade_out"

  # power by hierarchy, each report opening with the files that it describes
  mkdir -p "$grade_out/power"
  hierarchies=()
  current_power=yes
  power=$build/power$suffix
  for run in workload power_all_disabled power_one_lane; do
    report=$power/$run/hierarchy.txt
    hierarchies+=("$report")
    if [ ! -s "$report" ]; then
      echo "handoff: missing $report (make power$grade_option)"
      current_power=no
      continue
    fi
    record=$(sed -n 's/^source: \(.*\) md5 \([0-9a-f]\{32\}\)$/\2  \1/p' "$report")
    current "$report" "$record" $netlists $parasitics && take "$report" "$grade_out/power/${run}_hierarchy.txt" \
      || current_power=no
  done
  take $power/summary.txt "$grade_out/power/summary.txt" || current_power=no
  if [ $current_power = yes ]; then
    $python $reports power $power/summary.txt "${hierarchies[@]}" || current_power=no
  fi
  [ $current_power = yes ] || failed=1

  # sign-off reports, current when each file that sign-off read is unchanged
  mkdir -p "$grade_out/signoff"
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
    take "$report" "$grade_out/signoff/${level}_report.json" || { current_signoff=no; continue; }
    $python $reports signoff "$report" > "$grade_out/signoff/$level.txt" \
      && written "$grade_out/signoff/$level.txt" "$report" || current_signoff=no
  done

  # static IR of both levels from their sign-off runs
  if [ $current_signoff = yes ]; then
    mkdir -p "$grade_out/ir"
    lane_signoff=$build/signoff/ed_lane$suffix
    top_signoff=$build/signoff/bungay_ed$suffix
    top_config=signoff/bungay_ed$suffix.toml
    $python $reports ir $lane_signoff $top_signoff "$out/ed_lane/ed_lane.lef" $top_config > "$grade_out/ir/ir_drop.txt" \
      && written "$grade_out/ir/ir_drop.txt" $lane_signoff/ir $top_signoff/ir $top_config \
      || current_signoff=no
    for level in ed_lane bungay_ed; do
      feeds=$top_config
      if [ $level = ed_lane ]; then feeds=$out/ed_lane/ed_lane.lef; fi
      $python $reports map $build/signoff/$level$suffix $level "$feeds" "$grade_out/ir/${level}_drop.png" > /dev/null \
        && written "$grade_out/ir/${level}_drop.png" $build/signoff/$level$suffix/ir || current_signoff=no
    done
  fi
  [ $current_signoff = yes ] || failed=1

  # netlist simulations, current when the record that their make rule wrote is
  mkdir -p "$grade_out/sim"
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
      echo "handoff: missing $log or its record $run.md5 (make sim-checks$grade_option)"
      current_sim=no
      continue
    fi
    views=$netlists
    if [ $run = scan_lane ]; then views=$out/ed_lane/ed_lane.v; fi
    current "$log" "$(cat "$checks/$run.md5")" $views && take "$log" "$grade_out/sim/$run.log" || current_sim=no
  done
  if [ $current_sim = yes ]; then
    for kind in mbist scan reset; do
      case $kind in
        mbist) runs=$mbist_runs ;;
        scan) runs="scan_lane scan_top" ;;
        reset) runs="reset_netlist reset_netlist_at_zero" ;;
      esac
      $python $reports $kind $(for run in $runs; do echo "$grade_out/sim/$run.log"; done) > "$grade_out/sim/$kind.txt" \
        && written "$grade_out/sim/$kind.txt" $(for run in $runs; do echo "$checks/$run.log"; done) || current_sim=no
    done
  fi
  [ $current_sim = yes ] || failed=1
done

if [ $failed -ne 0 ]; then
  echo "handoff: FAIL"
  exit 1
fi
cat "$manifest"
for grade in 120 133; do
  echo "grade $grade"
  for level in ed_lane bungay_ed; do head -1 "$out/$grade/signoff/$level.txt"; done
  grep -E '^(ed_lane full load|summary:)' "$out/$grade/ir/ir_drop.txt"
  grep -h -E 'SCAN (PASS|FAIL)|RESET X' "$out/$grade/sim/scan.txt" "$out/$grade/sim/reset.txt"
  awk 'NR > 1 { result = $8; for (i = 9; i <= NF; i++) result = result " " $i; print $1 ": MBIST " result ", expected " $7 }' \
    "$out/$grade/sim/mbist.txt"
done
echo "handoff: $out"
