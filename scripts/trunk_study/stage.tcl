set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty $dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
lassign $::env(CASE) master layer length name
read_verilog chain_$master.v
link_design chain
create_clock -name clk -period 1000 [get_ports in]
set_input_transition 40 [get_ports in]
set_propagated_clock [all_clocks]
read_spef $name.spef
set_output_delay 0 -clock clk [get_ports out]
report_checks -path_delay max > /dev/null
proc at {pin} {
  set p [get_pins $pin]
  return [expr {([get_property $p arrival_max_rise] + [get_property $p arrival_max_fall]) / 2.0}]
}
# steady-state stage: b5/A to b7/A, two stages
set stage [expr {([at b7/A] - [at b5/A]) / 2.0}]
set slew [get_property [get_pins b6/A] slew_max]
set cell [expr {([at b6/Y] - [at b6/A] + [at b7/Y] - [at b7/A]) / 2.0}]
puts [format "RESULT %s %s %d %.2f %.2f %.4f %.1f" $master $layer $length $stage $cell [expr {$stage / $length}] $slew]
