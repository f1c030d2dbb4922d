# The leakage pass of flow/leakage_swap.tcl on a database that the timing ECO has already written,
# set up as flow/eco.tcl sets up its session: 5_route_preleakage.odb in, 5_route.odb out (see stage-leakage).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_preleakage.odb 5_route.sdc
set recon_flow [file dirname [info script]]
source [file join $recon_flow .. scripts annotation.tcl]
source [file join $recon_flow slew_swap.tcl]
source [file join $recon_flow leakage_swap.tcl]
utl::info FLW 953 "[plain_names] names given a plain slash"
set ::clock_tree_built 1
source $::env(RECON_SDC)
set_propagated_clock [all_clocks]
slew_swap_extract $::env(RESULTS_DIR)/5_6_leakage.spef
leakage_swap_run $::env(RESULTS_DIR)/5_6_leakage.spef
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
