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
for view in recon.gds recon.lef recon.v recon_ss.spef recon_ff.spef recon_ss.lib recon_tt.lib recon_ff.lib \
  recon_func_ss.sdc recon_func_ff.sdc recon_shift_ss.sdc recon_shift_ff.sdc; do
  [ -s "$views/$view" ] || fail "no $views/$view"
done
[ -s "$views/work/die.txt" ] || fail "no die box in $views/work/die.txt"
[ -s "$views/work/database.txt" ] || fail "no database path in $views/work/database.txt"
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
# Every Liberty corner and both modes, each in its own OpenROAD run. There is no typical SDC, and the
# corners' SDCs differ in their reference pins only, which the model cannot take, so TT reads the SS one.
sessions=()
for corner in SS TT FF; do
  name=$(echo "$corner" | tr 'A-Z' 'a-z')
  sdc_corner=ss
  [ "$corner" != FF ] || sdc_corner=ff
  for mode in func shift; do
    env -u RECON_SCAN_FREE READBACK_LEF=$views/recon.lef READBACK_LIB=$views/recon_$name.lib READBACK_CORNER=$corner \
      READBACK_WRAPPER=$work/recon_wrapper.v READBACK_PORTS=$work/ports.txt \
      READBACK_SDC=$views/recon_${mode}_$sdc_corner.sdc \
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

# CONSTRAINTS AGAINST THE PROJECT SDC
# Each mode is timed on the routed database at SS and at FF, each corner in its own run, once with the
# project SDC and once with the hand-off SDC of that corner. The hand-off side runs with /opt/signoff
# hidden under an empty mount. Worst and port slacks must agree.
database=$(cat "$views/work/database.txt" 2>/dev/null)
hide='mount -t tmpfs none /opt/signoff && exec "$@"'
sessions=()
for mode in func shift; do
  for name in ss ff; do
    for side in project handoff; do
      sdc=constraints/recon_$mode.sdc
      prefix=()
      if [ "$side" = handoff ]; then
        sdc=$views/recon_${mode}_$name.sdc
        prefix=(unshare -rm sh -c "$hide" sh)
      fi
      run=${mode}_${name}_$side
      env -u RECON_SCAN_FREE READBACK_DB="$database" READBACK_SPEF=$views/recon_$name.spef READBACK_SDC="$sdc" \
        READBACK_CORNER=$(echo "$name" | tr a-z A-Z) READBACK_SIDE=$side READBACK_SLACKS=$work/slacks_$run.txt \
        "${prefix[@]}" timeout 1800 openroad -no_init -exit -threads 1 scripts/views_readback_sdc.tcl \
        > "$work/sdc_$run.log" 2>&1 &
      sessions+=("$run:$!")
      while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
        sleep 1
      done
    done
  done
done
declare -A exits
for session in "${sessions[@]}"; do
  wait "${session#*:}"
  exits[${session%:*}]=$?
done
for mode in func shift; do
  for name in ss ff; do
    run=${mode}_$name
    log=$work/sdc_$run.log
    if [ "${exits[${run}_project]}" -eq 0 ] && [ "${exits[${run}_handoff]}" -eq 0 ]; then
      python3 scripts/views_readback.py slacks "$work/slacks_${run}_project.txt" "$work/slacks_${run}_handoff.txt" \
        --label "$mode $name" > "$log" 2>&1
      check "constraints $mode $name" "$log" $?
    else
      echo "timing runs exited ${exits[${run}_project]} (project SDC) and ${exits[${run}_handoff]} (hand-off SDC)," \
        "see $work/sdc_${run}_project.log and $work/sdc_${run}_handoff.log" > "$log"
      check "constraints $mode $name" "$log" 1
    fi
    grep -E 'worst|^MISS|^timing runs' "$log"
  done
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
