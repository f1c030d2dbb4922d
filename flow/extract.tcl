# Parasitics of a routed database for the timing ECO, made the way the sign-off run makes its own:
# the platform's extraction rules, with the via resistances that the platform's RC setup gives, names
# with plain slashes and the divider '|' (see scripts/annotation.tcl).
source [file join [file dirname [info script]] .. scripts annotation.tcl]
read_db $::env(EXTRACT_DB)
utl::info FLW 960 "[plain_names] names given a plain slash"
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef_flat $::env(EXTRACT_SPEF)
