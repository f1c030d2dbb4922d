if {[catch {
  foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_WRITTEN VIEWS_REFERENCES} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner $::env(VIEWS_CORNER)

  # DESIGN
  source [file join [file dirname [info script]] corner_libs.tcl]
  read_corner_libs $corner
  read_db $::env(VIEWS_DB)
  source [file join [file dirname [info script]] annotation.tcl]
  plain_names
  read_spef_flat $::env(VIEWS_SPEF)
  require_annotation

  # PROJECT CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4

  # CONSTRAINTS AS READ
  set written $::env(VIEWS_WRITTEN)
  write_sdc -no_timestamp -digits 4 $written

  # REFERENCE PINS
  # Every port delay must count from a register clock pin of its own clock. A delay without one would
  # mean that the clock tree was not seen when the project SDC was read.
  set handle [open $written]
  set lines [split [read $handle] \n]
  close $handle
  set pattern {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\](?: -(?:min|max|rise|fall))* -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{[^\}]+\}\]$}
  set references {}
  set delays 0
  foreach line $lines {
    if {[regexp {^\s*source\M|/opt/signoff|at_mean_arrival} $line]} {
      error "$written reaches outside the views: $line"
    }
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    incr delays
    if {![regexp $pattern $line -> clock pin]} {
      error "port delay without a reference pin in $written: $line"
    }
    if {![dict exists $references $clock]} {
      set registers {}
      foreach register [all_registers -clock $clock -clock_pins] {
        lappend registers [get_full_name $register]
      }
      if {[lsearch -exact $registers $pin] < 0} {
        error "reference pin $pin is no register clock pin of $clock"
      }
      dict set references $clock $pin
    } elseif {[dict get $references $clock] ne $pin} {
      error "$clock has two reference pins, [dict get $references $clock] and $pin"
    }
  }
  if {$delays == 0} {
    error "no port delay in $written"
  }
  set handle [open $::env(VIEWS_REFERENCES) w]
  dict for {clock pin} $references {
    puts $handle "$clock $pin"
    puts [format "%s %s at %s: late %.4f ps, early %.4f ps" $clock $pin $corner \
      [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
  }
  close $handle
  puts "$delays port delays against [dict size $references] reference pins at $corner"
} message]} {
  puts "error: $message"
  exit 1
}
