#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
FORMAL_BUILD=$(mkdir -p "${1:-$root/build/formal}" && cd "${1:-$root/build/formal}" && pwd)
export FORMAL_BUILD

fail() {
  echo "error: $1"
  echo FAIL
  exit 1
}

command -v sby >/dev/null || fail "sby not found"

# MUTANT
# Mutant 104 holds 'dbk_cmd.tu.component == COMP_Y' at 1 in the condition that sets pending, and only there.
awk '
  /module recon_deblock_command/ { sub(/recon_deblock_command/, "recon_deblock_command_mutant") }
  { lines[NR] = $0 }
  END {
    for (i = 1; i <= NR; i++) {
      if (lines[i + 1] ~ /^ *pending <= 1.b1;$/ && sub(/dbk_cmd\.tu\.component == COMP_Y/, "1'"'"'b1", lines[i])) {
        changed++
      }
      print lines[i]
    }
    if (changed != 1) {
      exit 1
    }
  }
' "$root/rtl/recon_deblock_command.sv" > "$FORMAL_BUILD/recon_deblock_command_mutant.sv" \
  || fail "the condition of pending was not found exactly once in recon_deblock_command.sv"
diff "$root/rtl/recon_deblock_command.sv" "$FORMAL_BUILD/recon_deblock_command_mutant.sv"

# PROOFS
# order must pass. free drops the beat-order assumption and must fail, or the miter judges nothing. reach must
# cover whole groups under the beat order.
cd "$here" || fail "no folder $here"
timeout 1800 sby -f -d "$FORMAL_BUILD/order" mutant104.sby order > "$FORMAL_BUILD/order.log" 2>&1
order=$(cat "$FORMAL_BUILD/order/status" 2>/dev/null)
timeout 1800 sby -f -d "$FORMAL_BUILD/free" mutant104.sby free > "$FORMAL_BUILD/free.log" 2>&1
free=$(cat "$FORMAL_BUILD/free/status" 2>/dev/null)
timeout 1800 sby -f -d "$FORMAL_BUILD/reach" mutant104.sby reach > "$FORMAL_BUILD/reach.log" 2>&1
reach=$(cat "$FORMAL_BUILD/reach/status" 2>/dev/null)
echo "order: ${order:-no status}"
echo "free: ${free:-no status}"
echo "reach: ${reach:-no status}"
case "$order/$free/$reach" in
  PASS*/FAIL*/PASS*) echo PASS ;;
  *) echo FAIL; exit 1 ;;
esac
