#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS:-$root/build/flow/results/asap7/recon/base}
out=${LATENCY_BUILD:-$root/build/own/latency}
[ $# -gt 0 ] || set -- SS TT FF
mkdir -p "$out"

# One OpenROAD run a corner, two at a time, on the sign-off command's extraction (SPEF= names another;
# the kit's rules have one corner, so each corner reads the same file).
running=0
for corner in "$@"; do
  if [ $running -eq 2 ]; then
    wait
    running=0
  fi
  env -u RECON_SCAN_FREE LATENCY_DB="$results/6_final.odb" LATENCY_SPEF="${SPEF:-$root/build/signoff-full/parasitics/SS.spef}" \
    LATENCY_SDC="$root/constraints/recon_func.sdc" LATENCY_CORNER=$corner \
    nice -n 10 openroad -no_init -exit -threads 1 -log "$out/latency_$corner.log" \
    "$root/scripts/clock_latency.tcl" > /dev/null 2>&1 &
  running=$((running + 1))
done
wait

failed=0
for corner in "$@"; do
  if grep -q "^error" "$out/latency_$corner.log" || ! grep -q "^$corner " "$out/latency_$corner.log"; then
    echo "latency at $corner failed, see $out/latency_$corner.log"
    failed=1
  fi
  grep -E "^(corner|$corner) " "$out/latency_$corner.log"
done
[ $failed -eq 0 ] || { echo FAIL; exit 1; }
echo PASS
