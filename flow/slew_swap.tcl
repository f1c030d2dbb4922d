# Slew on the routes that the timing ECO made itself.
#
# The ECO's repair judges slew on the extraction made before its own route. Its detailed_placement
# and route change some nets after that, and on full-10 one of them ended 4 ps over the 320 ps slew
# limit at SS in the sign-off run (a seven-load net driven by an RVT INVx1). Here the routed result
# is extracted the way the sign-off run extracts it (flow/extract.tcl), and the driver of every pin
# within SLEW_SWAP_MARGIN percent of its slew limit at the slow corner is swapped to the next faster
# threshold flavour of the same cell (R to L, L to SL). The flavours share their footprint and pin
# shapes, so the routes stay as they are, and one extraction serves every round. Clock nets are left alone: their slew has its own limit and
# its own repair (flow/clock_split.tcl). Swaps go on for at most three rounds; a pin that still lies
# within the margin, or whose driver has no faster flavour, is listed with a warning and left to the
# sign-off run, which judges it. The routes of the database are not touched: the extraction runs on a
# copy in a separate OpenROAD run.
#
# Sourced at the end of flow/eco.tcl, after the detailed route, and by flow/slew_stage.tcl on a
# database that the ECO has already written. It expects the design loaded, the SDC read with
# propagated clocks, the slow and fast corners defined and scripts/annotation.tcl sourced.

proc slew_swap_faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$from" $master_name]} {
      return "[string range $master_name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

set ::slew_swap_dir [file dirname [file normalize [info script]]]

# Extracts the routed database with flow/extract.tcl in an OpenROAD run of its own, and reads the
# result on both corners (the kit's rules have one corner). extract_parasitics drops the patches that
# the detailed router adds to wires, so it must never run in the session that writes the database:
# the session writes a copy, the other run extracts that, and the copy is deleted. (Run in this
# session, the pass left full-10's database with 30,259 M2 minimum-area and 6,431 M3 corner-spacing
# markers in the sign-off run.)
proc slew_swap_extract {spef} {
  set copy [file rootname $spef]_copy.odb
  file delete -force $spef
  write_db $copy
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef FLOW_HOME=$::env(FLOW_HOME) \
      openroad -no_init -exit -threads $threads [file join $::slew_swap_dir extract.tcl] >& $log} message]} {
    error "slew_swap: the extraction run failed ($message), see $log"
  }
  file delete $copy
  if {![file exists $spef]} {
    error "slew_swap: the extraction run wrote no $spef, see $log"
  }
  read_spef_flat $spef -corner slow
  read_spef_flat $spef -corner fast
  require_annotation
}

# Pins at the slow corner whose slew slack is below margin_pct percent of their limit, as {pin limit slew} triples, read from
# the worst max_count pins of report_check_types. Stops when a line of the report does not parse.
proc slew_swap_pins {margin_pct max_count} {
  # with_output_to_variable evaluates its body in its own scope: the count goes in by value.
  with_output_to_variable report [list report_check_types -max_slew -corner slow -max_count $max_count]
  set pins {}
  set rows 0
  set in_table 0
  foreach line [split $report "\n"] {
    if {[regexp {^-{20,}} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\(\S+\))?\s*$} $line -> pin limit slew slack]} {
      incr rows
      if {$slack < $limit * $margin_pct / 100.0} {
        lappend pins [list $pin $limit $slew]
      }
    } elseif {![regexp {^\s*(max slew|Pin|Slew)} $line]} {
      error "slew_swap: unparsed line in the slew report: '$line'"
    }
  }
  if {$rows == 0} {
    error "slew_swap: no pin in the slew report:\n$report"
  }
  return $pins
}

proc slew_swap_run {spef} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set margin_pct [expr {[info exists ::env(SLEW_SWAP_MARGIN)] ? $::env(SLEW_SWAP_MARGIN) : 3}]
  set swapped 0
  set left {}
  # A threshold swap changes no wire, so one extraction serves every round: the timer takes the new
  # cell's pin capacitance and drive from Liberty.
  slew_swap_extract $spef
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_swap_pins $margin_pct 200]
    utl::info FLW 970 "slew round $round: [llength $pins] pins within $margin_pct% of the slew limit at the slow corner"
    if {[llength $pins] == 0} {
      break
    }
    set left {}
    set drivers [dict create]
    foreach entry $pins {
      lassign $entry pin_name limit slew
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        # A port: its slew comes from the SDC's input transition or the load outside.
        lappend left "$pin_name $slew (port)"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver_pins] != 1} {
        lappend left "$pin_name $slew (no single driver pin)"
        continue
      }
      # The timer's names of registers carry brackets that the database keeps escaped, so the
      # database objects come from the timer's, not by name.
      set inst_name [get_full_name [get_cells -of_objects $driver_pins]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pins]]
      set dbnet [sta::sta_to_db_net $net]
      if {$inst eq "NULL" || $inst eq "" || $dbnet eq "NULL" || $dbnet eq ""} {
        lappend left "$pin_name $slew (driver $inst_name not in the database)"
        continue
      }
      if {[$dbnet getSigType] eq "CLOCK"} {
        lappend left "$pin_name $slew (clock net)"
        continue
      }
      dict set drivers [$inst getName] "$pin_name $slew"
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set round_swaps 0
    dict for {inst_name why} $drivers {
      set inst [$block findInst $inst_name]
      set old [[$inst getMaster] getName]
      set new [slew_swap_faster $old]
      set master [expr {$new eq "" ? "NULL" : [$db findMaster $new]}]
      if {$master eq "NULL" || [$inst isDoNotTouch]} {
        lappend left "$why (driver $inst_name, $old, no faster flavour or do-not-touch)"
        continue
      }
      if {![$inst swapMaster $master]} {
        lappend left "$why (driver $inst_name, $old to $new refused)"
        continue
      }
      utl::info FLW 971 "slew: $inst_name $old to $new for [lindex $why 0] at [lindex $why 1] ps"
      incr round_swaps
      incr swapped
    }
    if {$round_swaps == 0} {
      break
    }
  }
  if {$round > 3} {
    # The last round's swaps are judged again.
    set left {}
    foreach entry [slew_swap_pins $margin_pct 200] {
      lappend left [join $entry " "]
    }
  }
  utl::info FLW 972 "slew: $swapped drivers swapped to a faster flavour"
  foreach entry $left {
    utl::warn FLW 973 "slew: left within the margin: $entry"
  }
  report_check_types -max_slew -corner slow -max_count 5
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  return $swapped
}
