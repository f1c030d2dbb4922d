#!/usr/bin/env bash
# Delay per um of a repeated clock line at SS for each buffer, layer and spacing of the study.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=${STUDY_WORK:-$here/../../build/trunk_study}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
rm -rf "$work"
mkdir -p "$work"
cd "$work"
python3 "$here/gen.py"
printf '%-22s %-3s %5s %8s %8s %8s %7s\n' buffer layer um stage_ps cell_ps ps_per_um slew_ps
while read -r master layer length name; do
  line=$(CASE="$master $layer $length $name" openroad -no_init -exit -threads 1 "$here/stage.tcl" 2>&1 | grep '^RESULT ') \
    || { echo "error: no result for $name"; exit 1; }
  set -- $line
  printf '%-22s %-3s %5s %8s %8s %8s %7s\n' "$2" "$3" "$4" "$5" "$6" "$7" "$8"
done < <(tclsh <<< "source cases.tcl; foreach c \$cases {puts \$c}")
