#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${POWER_BUILD:-$root/build/own/power}
netlist=${NETLIST:-$root/build/flow/results/asap7/recon/base/6_final.v}
spef=${SPEF:-}
sdc=$root/constraints/recon_func.sdc
idle_limit=15
partial_limit=40

fail() {
  echo "error: $1"
  echo FAIL
  exit 1
}

for tool in verilator sta python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "$spef" ]; then
  [ -s "$spef" ] || fail "no parasitics $spef"
  spef=$(realpath "$spef")
fi
mkdir -p "$out"
netlist=$(realpath "$netlist")
out=$(realpath "$out")
echo "netlist $netlist"
echo "parasitics ${spef:-none}"

# CELL MODELS
libraries=
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries="$libraries $(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)"
  done
done
python3 tests/own/liberty_models.py "$netlist" "$out/cells.new.v" $libraries || fail "cell models"
if cmp -s "$out/cells.new.v" "$out/cells.v"; then
  rm "$out/cells.new.v"
else
  mv "$out/cells.new.v" "$out/cells.v"
fi

# GATE-LEVEL BENCH
simulator=$out/netlist_sim/obj/power_dump
if [ ! -x "$simulator" ] || [ "$netlist" -nt "$simulator" ] || [ "$out/cells.v" -nt "$simulator" ] ||
   [ tb/recon_tb.sv -nt "$simulator" ] || [ tests/own/power_dump.sv -nt "$simulator" ]; then
  echo "building the gate-level bench"
  rm -rf "$out/netlist_sim"
  mkdir -p "$out/netlist_sim"
  started=$(date +%s)
  (cd "$out/netlist_sim" && timeout 7200 verilator --binary --timing --trace-saif --trace-underscore -j 3 \
    -Wno-fatal -Wno-lint -Wno-style --top-module power_dump --Mdir obj -o power_dump \
    "$root/rtl/recon_pkg.sv" "$root/tb/recon_tb.sv" "$netlist" "$out/cells.v" \
    "$root/tests/own/fakeram_256x128.v" "$root/tb/models/fakeram7_64x256.v" "$root/tb/models/fakeram7_128x64.v" \
    "$root/tests/own/power_dump.sv") > "$out/build.log" 2>&1 || fail "verilator build failed, see $out/build.log"
  echo "build $(($(date +%s) - started)) s"
fi

# Every run first goes whole, to pass and to give its window; idle and partial then run again
# with the activity dumped over the window alone.
run() {
  log=$1
  shift
  started=$(date +%s)
  timeout 3600 "$simulator" "$@" > "$out/$log.log" 2>&1
  echo "run $log $(($(date +%s) - started)) s"
}
run workload +test=workload +saif="$out/workload.raw.saif" &
run idle +test=idle &
run partial +test=partial &
wait
for name in workload idle partial; do
  grep -q "^BENCH PASS" "$out/$name.log" && ! grep -q "BENCH FAIL" "$out/$name.log" ||
    fail "$name run did not pass, see $out/$name.log"
done

window() {
  grep "^FIGURE ${1}_${2}_ns " "$out/$1.log" | awk '{print $3}'
}
idle_start=$(window idle start)
idle_end=$(window idle end)
partial_start=$(window partial start)
partial_end=$(window partial end)
[ -n "$idle_start" ] && [ -n "$idle_end" ] || fail "no idle window in $out/idle.log"
[ -n "$partial_start" ] && [ -n "$partial_end" ] || fail "no partial window in $out/partial.log"
echo "windows: idle $idle_start to $idle_end ns, partial $partial_start to $partial_end ns"

run idle_window +test=idle +saif="$out/idle.raw.saif" +saif_from_ns=$idle_start +saif_to_ns=$idle_end &
run partial_window +test=partial +saif="$out/partial.raw.saif" +saif_from_ns=$partial_start +saif_to_ns=$partial_end &
wait
for name in idle_window partial_window; do
  grep -q "^activity to " "$out/$name.log" || fail "$name run did not reach its end, see $out/$name.log"
done
activity() {
  python3 scripts/saif_window.py "$out/$1.raw.saif" "$out/$1.saif" "$2" power_dump \
    --scope power_dump/bench/dut --activity "$out/$1.activity"
}
activity workload 0 || fail "full-load activity"
activity idle "$idle_start" || fail "idle activity"
activity partial "$partial_start" || fail "partial activity"

# POWER BY CORNER
# One OpenSTA session a corner reads the routed netlist and its parasitics once and takes the
# three cases in turn. The ratios are judged at the slow corner, where the targets stand, and the
# typical ones are printed beside them.
for corner in TT SS; do
  name=$(echo "$corner" | tr 'A-Z' 'a-z')
  NETLIST=$netlist SPEF=$spef SDC=$sdc CORNER=$corner \
    ACTIVITIES="$out/workload.activity $out/idle.activity $out/partial.activity" \
    timeout 3600 nice -n 10 sta -no_init -exit scripts/power_activity.tcl > "$out/power_$name.log" 2>&1 &
done
started=$(date +%s)
wait
echo "power at TT and SS $(($(date +%s) - started)) s"
for name in tt ss; do
  grep -q "^error" "$out/power_$name.log" && fail "$(grep -m1 "^error" "$out/power_$name.log"), see $out/power_$name.log"
  [ "$(grep -c "^power " "$out/power_$name.log")" -eq 3 ] || fail "no power for every case, see $out/power_$name.log"
done
grep -m1 "^clock network " "$out/power_ss.log"

# TABLE AND RATIOS
period=$(sed -n 's/^test partial, .* period \([0-9.]*\) ns,.*/\1/p' "$out/partial.log")
[ -n "$period" ] || fail "no clock period in $out/partial.log"
grep -h "^power \|^sram_enable " "$out/power_tt.log" "$out/power_ss.log" > "$out/power.table"
python3 - "$out/power.table" $idle_limit $partial_limit "$partial_start" "$partial_end" "$period" <<'PYTHON'
import sys
table, idle_limit, partial_limit, start_ns, end_ns, period_ns = sys.argv[1], *map(float, sys.argv[2:])
cases = ["workload", "idle", "partial"]
corners = ["TT", "SS"]
classes = ["clock", "register", "logic", "leakage", "stdcell"]
power = {}
enable = {}
for line in open(table):
    words = line.split()
    if words[0] == "power":
        power[words[1], words[2]] = dict(zip(words[3::2], map(float, words[4::2])))
    elif words[0] == "sram_enable":
        enable[words[1], words[2]] = float(words[3])
for case in cases:
    for corner in corners:
        if (case, corner) not in power or any(name not in power[case, corner] for name in classes):
            sys.exit("error: no power for %s at %s" % (case, corner))
        # OpenSTA adds up its groups and its total apart in single precision, so they can differ by about 0.05%.
        row = power[case, corner]
        if abs(sum(row[name] for name in classes[:4]) - row["stdcell"]) > 2e-3 * row["stdcell"]:
            sys.exit("error: the classes of %s at %s do not add up to its standard-cell power" % (case, corner))

# 1080p60 STREAM
# A frame of 1920 x 1080 is 30 x 17 CTUs. The bench issues one CTU per CTU period, so a window
# of whole periods has the mean power of the stream, though it is far shorter than a frame.
ctus_per_frame = 30 * 17
ctu_period_ns = 1e9 / (60 * ctus_per_frame)
window_ns = end_ns - start_ns
periods = window_ns / ctu_period_ns
print("1080p60: 30 x 17 = %d CTUs a frame, 60 frames a second, so one CTU every %.1f ns (%.0f cycles of %.6f ns)"
      % (ctus_per_frame, ctu_period_ns, ctu_period_ns / period_ns, period_ns))
print("partial window %.3f to %.3f ns = %.1f ns = %.4f CTU periods, against a frame time of %.1f ns"
      % (start_ns, end_ns, window_ns, periods, 1e9 / 60))
if round(periods) < 1 or abs(periods - round(periods)) > 1e-3:
    sys.exit("error: the partial window is not a whole number of CTU periods")

# SRAM ESTIMATE
# 2 mW a macro at full load, scaled for each case by the time its chip enable is high against
# the full-load run. The whole allowance is taken as access power, so idle carries no SRAM leakage.
macros = sorted({macro for case, macro in enable if case == "workload"})
if len(macros) != 9:
    sys.exit("error: %d SRAM macros, expected 9" % len(macros))
sram = {}
for case in cases:
    total = 0.0
    for macro in macros:
        full = enable["workload", macro]
        if full <= 0 or (case, macro) not in enable:
            sys.exit("error: no chip-enable activity for %s in %s" % (macro, case))
        total += 2.0 * enable[case, macro] / full
    sram[case] = total

print()
print("%-9s %-6s %9s %9s %9s %9s %9s   %s" % ("case", "corner", "clock", "register", "logic", "leakage",
                                            "cells", "SRAM estimate (TT model)"))
print("%-9s %-6s %9s %9s %9s %9s %9s   %s" % ("", "", "mW", "mW", "mW", "mW", "mW", "mW"))
for case in cases:
    for corner in corners:
        row = power[case, corner]
        print("%-9s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f   %.3f" % (
            case, corner, row["clock"], row["register"], row["logic"], row["leakage"], row["stdcell"], sram[case]))
print("clock holds the clock buffers, inverters and gates with the clock nets they drive, register the flops")
print("and latches with their clock pins, logic the rest, leakage that of every standard cell")
print("SRAM: estimate from a typical-only model, 2 mW a macro at full load scaled by chip-enable time")
print()

full = power["workload", "SS"]["stdcell"]
idle = power["idle", "SS"]["stdcell"]
partial = power["partial", "SS"]["stdcell"]
if full <= 0:
    sys.exit("error: full-load power is %g" % full)
idle_pct = 100 * idle / full
partial_pct = 100 * partial / full
for corner in corners:
    print("standard cells at %s: idle %.2f%%, 1080p60 %.2f%% of full load" % (
        corner, 100 * power["idle", corner]["stdcell"] / power["workload", corner]["stdcell"],
        100 * power["partial", corner]["stdcell"] / power["workload", corner]["stdcell"]))
print("FIGURE full_stdcell_mw %.4f" % full)
print("FIGURE idle_stdcell_mw %.4f" % idle)
print("FIGURE partial_stdcell_mw %.4f" % partial)
print("FIGURE idle_power_pct %.2f" % idle_pct)
print("FIGURE partial_power_pct %.2f" % partial_pct)
print("idle %.2f%% against at most %g%%, 1080p60 %.2f%% against at most %g%%, standard cells at SS"
      % (idle_pct, idle_limit, partial_pct, partial_limit))
sys.exit(0 if idle_pct <= idle_limit and partial_pct <= partial_limit else 1)
PYTHON
verdict=$?
[ -n "$spef" ] || echo "estimate: no parasitics, so wires are left out"
[ $verdict -eq 0 ] || { echo FAIL; exit 1; }
echo PASS
