if {[catch {
  foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_LIB} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }

  # LIBRARIES OF ONE CORNER
  # The kit holds two SIMPLE RVT FF releases. The dated names are the ones the platform and sign-off read.
  set corner $::env(VIEWS_CORNER)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  # The SRAMs have typical views only, so their arcs are the same in every corner's model.
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # DESIGN
  read_db $::env(VIEWS_DB)
  source [file join [file dirname [info script]] annotation.tcl]
  plain_names
  read_spef_flat $::env(VIEWS_SPEF)
  require_annotation
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # TIMING MODEL
  # write_timing_model adds any source latency to the model, so it is set to zero here.
  set_clock_latency -source 0 [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name recon_[string tolower $corner] -cell_name recon $::env(VIEWS_LIB)
} message]} {
  puts "error: $message"
  exit 1
}
