source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] trunk_layers.tcl]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20

# TIMING ON THE GLOBAL ROUTES
# The global route stage repairs hold, then legalizes and routes the moved cells' nets again, which
# changes leaf clock wires after the last timing check: full-6 left -10.1 ps of hold at FF that way.
# The SDC is read again once the clocks are propagated, so that the port budgets count from the mean
# arrival of the routed tree.
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(RECON_SDC)
set_propagated_clock [all_clocks]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
utl::info FLW 952 "$changed new or resized cells after hold repair at global route"

# CHECK
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
