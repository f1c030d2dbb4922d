#!/bin/sh
# usage: tech_lef.sh PLATFORM_TECH_LEF OUTPUT_LEF
set -e

# V1 CORNER SPACING
# The platform gives V1 one 18 nm spacing, so the router may place two end-capped cuts 20.6 nm
# apart corner to corner (V1.S.2 asks for 23 nm). The table keeps 18 nm for cuts that overlap in
# projection and asks 23 nm for the rest.
awk '
  /^LAYER V1[ \t]*$/ { in_v1 = 1 }
  in_v1 && /^END V1/ {
    print " PROPERTY LEF58_CUTCLASS \""
    print " CUTCLASS V1 WIDTH 0.018 ;"
    print " \" ;"
    print " PROPERTY LEF58_SPACINGTABLE \""
    print "    SPACINGTABLE"
    print " DEFAULT 0.018"
    print " PRL 0.0"
    print " CUTCLASS V1"
    print "        V1 0.023 0.018"
    print "    ;"
    print " \" ;"
    in_v1 = 0
    patched = 1
  }
  { print }
  END { if (!patched) { print "tech_lef.sh: no LAYER V1 block" > "/dev/stderr"; exit 1 } }
' "$1" > "$2.tmp"
mv "$2.tmp" "$2"
