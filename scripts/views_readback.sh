#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
views=${VIEWS:-$root/build/views}
threads=${THREADS:-3}
work=$views/work/readback
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
python_klayout=${PYTHON_EXE:-python3}

fail() {
  echo "error: $1"
  echo "READBACK FAIL"
  exit 1
}

command -v openroad >/dev/null || fail "openroad not found"
"$python_klayout" -c "import klayout.db" 2>/dev/null || fail "$python_klayout has no klayout module"
for view in recon.gds recon.lef recon.v recon_ss.lib recon_tt.lib recon_ff.lib recon_func.sdc recon_shift.sdc; do
  [ -s "$views/$view" ] || fail "no $views/$view"
done
[ -s "$views/work/die.txt" ] || fail "no die box in $views/work/die.txt"
rm -rf "$work"
mkdir -p "$work"
results=()
failures=0

check() {
  local name=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ]; then
    results+=("$(printf '%-22s pass  %s' "$name" "$log")")
  else
    results+=("$(printf '%-22s FAIL  %s' "$name" "$log")")
    failures=$((failures + 1))
  fi
}

# WRAPPER
# One instance of recon whose ports take the netlist's own names, so the hand-off SDC reads as it is.
python3 scripts/views_readback.py wrapper "$views/recon.v" "$work/recon_wrapper.v" "$work/ports.txt" ||
  fail "no wrapper from $views/recon.v"

# ABSTRACT
python3 scripts/views_readback.py lef "$views/recon.lef" "$tech_lef" "$work/ports.txt" \
  --die "$(cat "$views/work/die.txt")" > "$work/lef.log" 2>&1
check "abstract" "$work/lef.log" $?
grep -E '^(MISS|note)' "$work/lef.log"

# LAYOUT AGAINST ABSTRACT
"$python_klayout" scripts/views_readback.py gds "$views/recon.gds" "$views/recon.lef" > "$work/gds.log" 2>&1
check "layout" "$work/gds.log" $?
grep -E '^MISS' "$work/gds.log"

# MODELS IN THE WRAPPER
# Every Liberty corner and both modes, each in its own OpenROAD run.
sessions=()
for corner in SS TT FF; do
  name=$(echo "$corner" | tr 'A-Z' 'a-z')
  for mode in func shift; do
    env -u RECON_SCAN_FREE READBACK_LEF=$views/recon.lef READBACK_LIB=$views/recon_$name.lib READBACK_CORNER=$corner \
      READBACK_WRAPPER=$work/recon_wrapper.v READBACK_PORTS=$work/ports.txt READBACK_SDC=$views/recon_$mode.sdc \
      READBACK_REPORT=$work/paths_${name}_$mode.rpt \
      timeout 600 openroad -no_init -exit -threads 1 scripts/views_readback.tcl > "$work/model_${name}_$mode.log" 2>&1 &
    sessions+=("${name}_$mode:$!")
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
      sleep 1
    done
  done
done
for session in "${sessions[@]}"; do
  wait "${session#*:}"
  check "model ${session%:*}" "$work/model_${session%:*}.log" $?
done

# CORNER ORDER
# A model written with several corners loaded takes the slow delays for the fast view, so the
# clock-to-output of out_valid must fall from SS to TT to FF.
delays=()
for name in ss tt ff; do
  delay=$(awk '/u_recon\/out_valid \(recon\)$/ {print $1; exit}' "$work/paths_${name}_func.rpt" 2>/dev/null)
  delays+=("${delay:-none}")
done
echo "clock to out_valid: SS ${delays[0]}, TT ${delays[1]}, FF ${delays[2]} ps" | tee "$work/order.log"
python3 -c 'import sys; slow, typical, fast = map(float, sys.argv[1:]); sys.exit(0 if slow > typical > fast > 0 else 1)' \
  "${delays[@]}" >> "$work/order.log" 2>&1
check "corner order" "$work/order.log" $?

# SUMMARY
printf '%s\n' "${results[@]}"
[ "$failures" -eq 0 ] || fail "$failures of ${#results[@]} read-back checks failed"
echo "READBACK PASS"
