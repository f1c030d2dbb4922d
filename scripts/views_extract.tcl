if {[catch {
  foreach name {VIEWS_DB VIEWS_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  read_db $::env(VIEWS_DB)
  source [file join [file dirname [info script]] annotation.tcl]
  # Names as the netlist and the sign-off run give them (scripts/annotation.tcl).
  plain_names
  set block [ord::get_db_block]

  # ROUTING PRESENT
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "$::env(VIEWS_DB) has no routed net"
  }
  puts "routed nets: $routed"

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/recon.lef
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $::env(VIEWS_OUT)/work/die.txt w]
  puts $handle [format "%.4f %.4f %.4f %.4f" [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
    [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
  close $handle

  # PARASITICS
  # The platform's rules hold a single extraction corner, so the slow and fast SPEF are one extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef_flat $::env(VIEWS_OUT)/recon_ss.spef
} message]} {
  puts "error: $message"
  exit 1
}
