#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
results=${RESULTS:-$root/build/flow/results/asap7/recon/base}
out=${VIEWS:-$root/build/views}
threads=${THREADS:-3}

fail() {
  echo "error: $1"
  echo "VIEWS FAIL"
  exit 1
}

elapsed() {
  echo "$1 $(($(date +%s) - $2)) s"
}

command -v openroad >/dev/null || fail "openroad not found"
for file in 6_final.odb 6_final.gds 6_final.v; do
  [ -s "$results/$file" ] || fail "no $results/$file"
done
rm -rf "$out"
mkdir -p "$out/work"
db=$results/6_final.odb
echo "database $db"

# LAYOUT AND NETLIST
cp "$results/6_final.gds" "$out/recon.gds"
physical=$(grep -cE '^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+\s' "$results/6_final.v")
[ "$physical" -eq 0 ] || fail "$results/6_final.v holds $physical fill, decap or tap cells"
cp "$results/6_final.v" "$out/recon.v"
echo "$db" > "$out/work/database.txt"

# ABSTRACT AND PARASITICS
started=$(date +%s)
VIEWS_DB=$db VIEWS_OUT=$out openroad -no_init -exit -threads "$threads" -log "$out/work/extract.log" \
  scripts/views_extract.tcl > /dev/null 2>&1 || fail "abstract or extraction failed, see $out/work/extract.log"
elapsed "abstract and extraction" "$started"
cp "$out/recon_ss.spef" "$out/recon_ff.spef"
echo "note: the platform's extraction rules hold one corner, so recon_ss.spef and recon_ff.spef are the same extraction"

# CONSTRAINTS
# The project SDC sources /opt/signoff/sdc.tcl, whose at_mean_arrival picks the reference register of the
# port delays on the layout, one corner a run. That register differs between SS and FF, so the hand-off
# SDC is written once for each mode and corner, as the project SDC reads there, with the reference pins
# written out.
started=$(date +%s)
sessions=
for mode in func shift; do
  for name in ss ff; do
    env -u RECON_SCAN_FREE VIEWS_DB="$db" VIEWS_SPEF="$out/recon_$name.spef" VIEWS_SDC=constraints/recon_$mode.sdc \
      VIEWS_CORNER=$(echo "$name" | tr a-z A-Z) VIEWS_WRITTEN="$out/work/written_${mode}_$name.sdc" \
      VIEWS_REFERENCES="$out/work/references_${mode}_$name.txt" openroad -no_init -exit -threads 1 \
      -log "$out/work/sdc_${mode}_$name.log" scripts/views_sdc.tcl > /dev/null 2>&1 &
    sessions="$sessions ${mode}_$name:$!"
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
      sleep 1
    done
  done
done
failed=
for session in $sessions; do
  wait "${session#*:}" || failed="$failed ${session%:*}"
done
elapsed "constraints" "$started"
for run in $failed; do
  echo "constraints $run failed, see $out/work/sdc_$run.log"
done
[ -z "$failed" ] || fail "constraints failed:$failed"
grep -h ' at [SF][SF]: late' "$out"/work/sdc_{func,shift}_{ss,ff}.log

unpinned='s/ -reference_pin \[get_pins {[^}]*}\]//'
for mode in func shift; do
  sed "$unpinned" "$out/work/written_${mode}_ss.sdc" > "$out/work/unpinned_${mode}_ss.sdc"
  sed "$unpinned" "$out/work/written_${mode}_ff.sdc" > "$out/work/unpinned_${mode}_ff.sdc"
  cmp -s "$out/work/unpinned_${mode}_ss.sdc" "$out/work/unpinned_${mode}_ff.sdc" ||
    fail "the $mode SDCs of SS and FF differ in more than their reference pins"
  for name in ss ff; do
    corner=$(echo "$name" | tr a-z A-Z)
    {
      echo "# Written by scripts/views.sh from constraints/recon_$mode.sdc on the routed database ($(basename "$db"))."
      echo "# Every port delay counts from the clock arrival at the register clock pin nearest the mean arrival"
      echo "# of its clock at $corner. The pins differ between corners, so this file holds at $corner only:"
      sed 's/^/#   /' "$out/work/references_${mode}_$name.txt"
      cat "$out/work/written_${mode}_$name.sdc"
    } > "$out/recon_${mode}_$name.sdc"
  done
done

# TIMING MODELS
# write_timing_model counts the input driver into every arc from a port, the clock ports too, so the
# models are written from the functional constraints without set_driving_cell.
model_sdc=$out/work/recon_func_model.sdc
grep -v '^set_driving_cell ' constraints/recon_func.sdc > "$model_sdc"
removed=$(($(wc -l < constraints/recon_func.sdc) - $(wc -l < "$model_sdc")))
[ "$removed" -eq 1 ] || fail "expected one set_driving_cell line in constraints/recon_func.sdc, found $removed"

# One OpenROAD run a corner, so no model takes another corner's clock-to-output.
started=$(date +%s)
sessions=
# The typical model takes the slow SPEF, which is the same extraction as the fast one.
for corner in SS TT FF; do
  name=$(echo "$corner" | tr 'A-Z' 'a-z')
  spef=$out/recon_ss.spef
  [ "$corner" != FF ] || spef=$out/recon_ff.spef
  env -u RECON_SCAN_FREE VIEWS_DB="$db" VIEWS_SPEF="$spef" VIEWS_SDC="$model_sdc" VIEWS_CORNER=$corner \
    VIEWS_LIB="$out/recon_$name.lib" openroad -no_init -exit -threads 1 -log "$out/work/timing_$name.log" \
    scripts/views_timing.tcl > /dev/null 2>&1 &
  sessions="$sessions $name:$!"
done
failed=
for session in $sessions; do
  wait "${session#*:}" || failed="$failed ${session%:*}"
done
elapsed "timing models" "$started"
for name in $failed; do
  echo "timing model $name failed, see $out/work/timing_$name.log"
done
[ -z "$failed" ] || fail "timing models failed:$failed"
echo "note: the SRAM macros have typical views only, so their arcs in the slow and fast models are estimates"

# CHECK
missing=0
printf "%-18s %14s\n" view bytes
for view in recon.gds recon.lef recon.v recon_ss.spef recon_ff.spef recon_ss.lib recon_tt.lib recon_ff.lib \
  recon_func_ss.sdc recon_func_ff.sdc recon_shift_ss.sdc recon_shift_ff.sdc; do
  if [ -s "$out/$view" ]; then
    printf "%-18s %14d\n" "$view" "$(stat -c %s "$out/$view")"
  else
    printf "%-18s %14s\n" "$view" missing
    missing=$((missing + 1))
  fi
done
[ "$missing" -eq 0 ] || fail "$missing views missing or empty"

# READ-BACK
started=$(date +%s)
VIEWS=$out THREADS=$threads scripts/views_readback.sh || fail "views do not read back"
elapsed "read-back" "$started"
echo "VIEWS PASS"
