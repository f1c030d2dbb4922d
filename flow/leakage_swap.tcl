# Leakage recovery on the routed database.
#
# Idle power at SS is mostly leakage, and at 0.63 V and 100 C an SLVT cell leaks about six times
# its LVT flavour, which leaks about six times its RVT one. Every standard cell off the clock
# network whose setup slack at the slow corner leaves room is swapped to the next slower threshold
# flavour of the same cell (SL to L, L to R). The flavours share their footprint and pin shapes, so
# no wire changes, and the extraction read for the slew pass serves here too. It is read again after
# every batch of swaps.
#
# Swaps go in rounds from the largest slack down (200, 120, 80 and 50 ps). After each round every
# swapped cell is judged again: a cell whose worst setup slack falls under LEAKAGE_SETUP_MARGIN ps, whose hold slack at the
# fast corner falls under the smaller of its old value and LEAKAGE_HOLD_MARGIN ps, or which drives a
# pin within 3% of its slew or capacitance limit at the slow corner goes back, until none is left.
# The pass fails when the design's setup or hold WNS ends below the lower of its starting value and
# the margin.
#
# Sourced by flow/eco.tcl after the slew pass, and by flow/leakage_stage.tcl on a database that the
# ECO has already written. It expects the parasitics of the extraction spef read on both corners.

proc leakage_slower {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match "*$from" $master_name]} {
      return "[string range $master_name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

proc leakage_faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$from" $master_name]} {
      return "[string range $master_name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

# Worst setup and hold slack in ps over the signal pins of an instance, clock pins left out. The
# instance is found by its exact name, because a pattern would read the brackets of a register name
# as a character class and find no pin (on a trial, unchecked registers then lost 890 ps).
proc leakage_slacks {inst_name} {
  set cell [sta::find_instance $inst_name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "leakage: no instance $inst_name in the timer"
  }
  set setup 1e30
  set hold 1e30
  set pins 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ne "input" && $direction ne "output"} {
      continue
    }
    incr pins
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "" && $min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  if {$pins == 0} {
    error "leakage: no signal pin on $inst_name"
  }
  return [list $setup $hold]
}

# Standard-cell leakage at the slow corner in mW, from the groups of report_power (macros left out).
proc leakage_total {} {
  with_output_to_variable report {report_power -corner slow -digits 6}
  set total 0.0
  set groups 0
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
      set total [expr {$total + $leakage * 1e3}]
      incr groups
    }
  }
  if {$groups != 3} {
    error "leakage: $groups of the three standard-cell groups in report_power:\n$report"
  }
  return $total
}

# Drivers of pins within margin_pct percent of their slew or capacitance limit at the slow corner.
proc leakage_limit_drivers {margin_pct} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable report [list report_check_types $check -corner slow -max_count 500]
    set in_table 0
    foreach line [split $report "\n"] {
      if {[regexp {^-{20,}} $line]} {
        set in_table 1
        continue
      }
      if {!$in_table || [string trim $line] eq ""} {
        continue
      }
      if {[regexp {^\s*(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)(\s+\(\S+\))?\s*$} $line -> pin_name limit value slack]} {
        if {$slack >= $limit * $margin_pct / 100.0} {
          continue
        }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
          set pin [get_ports -quiet [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {[llength $pin] != 1} {
          error "leakage: no pin or port $pin_name"
        }
        set net [get_nets -quiet -of_objects $pin]
        # Database names, which keep the brackets of register names escaped.
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        }
      } elseif {![regexp {^\s*(max slew|max capacitance|Pin|Slew|Capacitance)} $line]} {
        error "leakage: unparsed line in the limit report: '$line'"
      }
    }
  }
  return [lsort -unique $drivers]
}

# The extraction read again on both corners. A swap leaves the timer without parasitics on the nets
# of the swapped cell (on a trial, clock arrivals then moved by 15 ps), and the wires are unchanged.
proc leakage_parasitics {spef} {
  read_spef_flat $spef -corner slow
  read_spef_flat $spef -corner fast
}

proc leakage_swap_run {spef} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set setup_margin [expr {[info exists ::env(LEAKAGE_SETUP_MARGIN)] ? $::env(LEAKAGE_SETUP_MARGIN) : 10}]
  set hold_margin [expr {[info exists ::env(LEAKAGE_HOLD_MARGIN)] ? $::env(LEAKAGE_HOLD_MARGIN) : 5}]
  set steps [expr {[info exists ::env(LEAKAGE_STEPS)] ? $::env(LEAKAGE_STEPS) : {200 120 80 50}}]

  set setup_start [sta::worst_slack_cmd max]
  set hold_start [sta::worst_slack_cmd min]
  set leakage_start [leakage_total]
  utl::info FLW 980 [format "leakage: %.4f mW at the slow corner, setup WNS %.1f ps, hold WNS %.1f ps" \
    $leakage_start [expr {$setup_start * 1e12}] [expr {$hold_start * 1e12}]]

  # CANDIDATES
  # Clock-network cells keep their flavour: the tree's insertion and skew were built on it.
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    if {[leakage_slower [$master getName]] eq ""} {
      continue
    }
    # The timer's clock network is the test: not every net of the tree carries the CLOCK type (on
    # a trial without it, swapped tree cells left hold at -155 ps).
    set on_clock [string match "ICG*" [$master getName]]
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      error "leakage: no instance [$inst getName] in the timer"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin is_clock]} {
        set on_clock 1
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      continue
    }
    lappend candidates [$inst getName]
  }
  utl::info FLW 981 "leakage: [llength $candidates] cells off the clock network with a slower flavour"

  set kept [dict create]
  set hold_before [dict create]
  foreach step $steps {
    # SWAP
    # Slacks are read for every candidate before the first swap of the step, because a query after a
    # swap makes the timer update again.
    set chosen {}
    foreach inst_name $candidates {
      lassign [leakage_slacks $inst_name] setup hold
      if {$setup >= $step} {
        lappend chosen $inst_name $hold
      }
    }
    set swapped {}
    foreach {inst_name hold} $chosen {
      set inst [$block findInst $inst_name]
      set old [[$inst getMaster] getName]
      set master [$db findMaster [leakage_slower $old]]
      if {$master eq "NULL" || ![$inst swapMaster $master]} {
        continue
      }
      if {![dict exists $hold_before $inst_name]} {
        dict set hold_before $inst_name $hold
      }
      lappend swapped $inst_name
    }
    leakage_parasitics $spef

    # REVERT
    set reverted 0
    while {1} {
      set back [leakage_limit_drivers 3]
      foreach inst_name $swapped {
        lassign [leakage_slacks $inst_name] setup hold
        set hold_floor [expr {min([dict get $hold_before $inst_name], $hold_margin)}]
        if {$setup < $setup_margin || $hold < $hold_floor} {
          lappend back $inst_name
        }
      }
      set undone 0
      foreach inst_name [lsort -unique $back] {
        set index [lsearch -exact $swapped $inst_name]
        if {$index < 0} {
          continue
        }
        set inst [$block findInst $inst_name]
        set master [$db findMaster [leakage_faster [[$inst getMaster] getName]]]
        $inst swapMaster $master
        set swapped [lreplace $swapped $index $index]
        incr undone
      }
      if {$undone > 0} {
        leakage_parasitics $spef
      }
      incr reverted $undone
      if {$undone == 0} {
        break
      }
    }
    foreach inst_name $swapped {
      dict incr kept $inst_name
    }
    utl::info FLW 982 [format "leakage: step %s ps, %d swaps kept, %d reverted, %.4f mW, setup WNS %.1f ps, hold WNS %.1f ps" \
      $step [llength $swapped] $reverted [leakage_total] [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }

  # RESULT
  set setup_end [sta::worst_slack_cmd max]
  set hold_end [sta::worst_slack_cmd min]
  set leakage_end [leakage_total]
  set flavours [dict create]
  foreach inst [$block getInsts] {
    foreach suffix {SL L R} {
      if {[string match "*_ASAP7_75t_$suffix" [[$inst getMaster] getName]]} {
        dict incr flavours $suffix
      }
    }
  }
  utl::info FLW 983 [format "leakage: %.4f mW (was %.4f), %d cells moved, setup WNS %.1f ps, hold WNS %.1f ps, flavours %s" \
    $leakage_end $leakage_start [dict size $kept] [expr {$setup_end * 1e12}] [expr {$hold_end * 1e12}] $flavours]
  if {$setup_end < min($setup_start, $setup_margin * 1e-12) || $hold_end < min($hold_start, $hold_margin * 1e-12)} {
    error "leakage: WNS ended below its start or margin"
  }
  return [dict size $kept]
}
