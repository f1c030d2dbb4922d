# Clock nets whose far sinks see too slow a clock edge, split in two at the routed database.
#
# The sign-off run holds the clock slew at every register's clock pin to 60 ps at TT. A leaf net that
# reaches a group of sinks across a long wire loses the edge on that wire, however strong its driver:
# on full-7 the leaf buffer of one filter leaf drove 19 ps at its output and 73 ps at eleven flops
# 20 um away. A copy of the driver, fed from the same input net and placed at the far group's centre,
# takes that group over. The copy adds one load to the net above, and its sinks' clock arrives about
# as early as before, since the copy is the same cell on the same input.
#
# The ECO session times the slow and fast corners only. The limit is therefore given at the slow
# corner: CLOCK_SPLIT_SLEW_PS, set from the slow-to-typical ratio of the clock pins' slews measured
# on the routed database.

# Sinks split into two groups by location (two-means); returns {near far}, near holding the sink
# nearest the driver.
proc clock_split_groups {sinks driver_x driver_y} {
  set near_seed ""
  set far_seed ""
  set near_distance 1e30
  set far_distance -1
  foreach sink $sinks {
    lassign $sink iterm x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $near_distance} {
      set near_distance $distance
      set near_seed [list $x $y]
    }
    if {$distance > $far_distance} {
      set far_distance $distance
      set far_seed [list $x $y]
    }
  }
  set centres [list $near_seed $far_seed]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < 2} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set moved {}
    for {set index 0} {$index < 2} {incr index} {
      set members [lindex $groups $index]
      if {[llength $members] == 0} {
        lappend moved [lindex $centres $index]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $members {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      lappend moved [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list [lindex $groups 0] [lindex $groups 1] [lindex $centres 1]]
}

# The worst register clock pin slew of each clock net, largest first, as {net ps} pairs.
proc clock_net_slews {} {
  set worst [dict create]
  set pins 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    incr pins
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  if {$pins == 0} {
    error "clock_net_slews: no register clock pins found"
  }
  return [lsort -stride 2 -index 1 -real -decreasing $worst]
}

proc report_clock_slews {count} {
  foreach {name slew} [lrange [clock_net_slews] 0 [expr {2 * $count - 1}]] {
    utl::info FLW 973 [format "clock net %s: %.1f ps at the slow corner" $name $slew]
  }
}

# Splits every clock net with a sink over limit_ps at the slow corner. Returns the nets that lost
# sinks, whose wires must be routed again; new cells are found by the ECO's own comparison.
proc split_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set flagged [clock_net_slews]
  set rerouted {}
  dict for {name worst} $flagged {
    if {$worst <= $limit_ps} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_x $x
        set driver_y $y
      } else {
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      utl::warn FLW 971 "clock net $name: [format %.1f $worst] ps, no driver or too few sinks to split"
      continue
    }
    lassign [clock_split_groups $sinks $driver_x $driver_y] near far centre
    if {[llength $far] == 0} {
      utl::warn FLW 972 "clock net $name: [format %.1f $worst] ps, its sinks form one group"
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    set copy [odb::dbInst_create $block $master "[$source getName]_split"]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set new_net [odb::dbNet_create $block "${name}_split"]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    lassign $centre cx cy
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {int($cx - [$master getWidth] / 2) / $site_width * $site_width}]
    set y [expr {int($cy)}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend rerouted $net
    utl::info FLW 970 [format "clock net %s: %.1f ps at the slow corner; %d of %d sinks moved to %s at (%.2f, %.2f)" \
      $name $worst [llength $far] [llength $sinks] [$copy getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $rerouted
}
