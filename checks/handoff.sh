#!/usr/bin/env bash
# Gathers the hand-off views of both levels from their final layouts into
#   OUT/LEVEL/LEVEL.gds .lef _slow.lib _typ.lib _fast.lib .v .spef
#   OUT/LEVEL/LEVEL_MODE.sdc for func, mbist and shift
# and writes OUT/manifest.txt with each file's source and checksum. Exits 1
# on a missing view.
#   checks/handoff.sh BUILD OUT
# HANDOFF_LIBS names the slow corner's Liberty, STA the timer.
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD OUT" >&2
  exit 2
fi
build=$1
out=$2
sta=${STA:-sta}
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
    return
  fi
  cp "$source" "$target"
  echo "$(md5sum < "$target" | cut -c1-32)  ${target#$out/}  from $source" >> "$manifest"
}

for level in ed_lane bungay_ed; do
  mkdir -p "$out/$level"
  take $build/$level/final.gds "$out/$level/$level.gds"
  take $build/$level/views/$level.lef "$out/$level/$level.lef"
  for corner in slow typ fast; do
    take $build/$level/views/${level}_$corner.lib "$out/$level/${level}_$corner.lib"
  done
  take $build/$level/final.v "$out/$level/$level.v"
  take $build/$level/final.spef "$out/$level/$level.spef"

  # the top reads the lane as its slow view
  libs=$HANDOFF_LIBS
  if [ "$level" = bungay_ed ]; then libs="$libs $build/ed_lane/views/ed_lane_slow.lib"; fi
  for mode in func mbist shift; do
    sdc=$out/$level/${level}_$mode.sdc
    if SDC_LEVEL=$level SDC_MODE=$mode SDC_LIBS="$libs" SDC_NETLIST=$build/$level/final.v \
      SDC_SPEF=$build/$level/final.spef SDC_OUT=$sdc \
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
  echo "handoff: FAIL"
  exit 1
fi
cat "$manifest"
echo "handoff: $out"
