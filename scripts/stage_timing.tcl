source $::env(RECON_ROOT)/scripts/corner_libs.tcl
read_corner_libs $::env(CORNER)
read_db $::env(STAGE_DB)
source $::env(RECON_ROOT)/scripts/annotation.tcl
plain_names
read_sdc $::env(RECON_ROOT)/constraints/recon_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted wires when a SPEF is given, else the global route's estimate with the clock on M7.
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef_flat $::env(STAGE_SPEF)
  require_annotation
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M7
  estimate_parasitics -global_routing
}

# The SDC is read again once the clocks are propagated, so that the port budgets count from the
# mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(RECON_ROOT)/constraints/recon_func.sdc
set_propagated_clock [all_clocks]

# REPORTS
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "setup violators: [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
puts "hold violators: [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
