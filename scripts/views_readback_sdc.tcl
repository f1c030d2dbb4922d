if {[catch {
  foreach name {READBACK_DB READBACK_SPEF READBACK_SDC READBACK_CORNER READBACK_SIDE READBACK_SLACKS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set side $::env(READBACK_SIDE)
  set sdc $::env(READBACK_SDC)

  # SELF-CONTAINED
  # The hand-off SDC is read with /opt/signoff hidden. A line that names it or its procedures is refused
  # before the read, comments included, because it would reach outside the views.
  if {$side eq "handoff"} {
    if {[file exists /opt/signoff/sdc.tcl]} {
      error "/opt/signoff/sdc.tcl is visible, so this run cannot show that $sdc stands alone"
    }
    set handle [open $sdc]
    set number 0
    set delays 0
    set referenced 0
    foreach line [split [read $handle] \n] {
      incr number
      if {[regexp {\msource\M|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
        close $handle
        error "$sdc line $number reaches outside the views: $line"
      }
      if {[regexp {^set_(input|output)_delay } $line]} {
        incr delays
        if {[regexp { -reference_pin \[get_pins \{[^\}]+\}\] } $line]} {
          incr referenced
        }
      }
    }
    close $handle
    if {$delays == 0 || $referenced != $delays} {
      error "$sdc has $referenced of $delays port delays against a reference pin"
    }
  } elseif {$side ne "project"} {
    error "READBACK_SIDE is $side, expected project or handoff"
  }

  # DESIGN
  source [file join [file dirname [info script]] corner_libs.tcl]
  read_corner_libs $::env(READBACK_CORNER)
  read_db $::env(READBACK_DB)
  source [file join [file dirname [info script]] annotation.tcl]
  plain_names
  read_spef_flat $::env(READBACK_SPEF)
  require_annotation

  # CONSTRAINTS
  # The project SDC leaves clock propagation to the tool run. The hand-off SDC must set it itself.
  if {$side eq "project"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $sdc
    if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
      error "$sdc defined at_mean_arrival"
    }
  }
  if {[llength [all_clocks]] == 0} {
    error "$sdc creates no clock"
  }

  # SLACKS
  set handle [open $::env(READBACK_SLACKS) w]
  puts $handle [format "worst setup %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "worst hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach port [get_ports *] {
    puts $handle "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $handle
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
} message]} {
  puts "error: $message"
  exit 1
}
