# The chains were stitched by placement before the tree existed, so neighbours on a chain often sit on
# different clock nets, and such a hop needs hold cells more often than not. Each chain is put in a new
# order that takes the flops of one clock net (a leaf gate copy or a tree buffer) together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Next element on a scan path: an SI pin, a lockup latch input or a scan_out port, through buffers.
proc restitch_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[restitch_next [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc restitch_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_output {inst} {
  return [$inst findITerm [expr {[restitch_is_flop $inst] ? "QN" : "Q"}]]
}

proc restitch_input {inst} {
  return [$inst findITerm [expr {[restitch_is_flop $inst] ? "SI" : "D"}]]
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Removes the buffers left without a load once an SI pin has moved to another net.
proc restitch_drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# Cross-cluster hops, scan wire and the hold slack of every SI pin, at the fast corner where there is one.
proc restitch_summary {chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cross 0
  set later 0
  set hops 0
  set hop_length 0
  set net_length 0
  set si_pins {}
  dict for {chain elements} $chains {
    set previous {}
    foreach inst $elements {
      if {$previous ne {} && [restitch_is_flop $inst]} {
        incr hops
        if {[restitch_is_flop $previous]
            && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr cross
          if {[dict get $::restitch_arrival [$inst getName]] > [dict get $::restitch_arrival [$previous getName]]} {
            incr later
          }
        }
        lassign [[restitch_output $previous] getAvgXY] found from_x from_y
        lassign [[$inst findITerm SI] getAvgXY] found to_x to_y
        incr hop_length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
        set box [[[$inst findITerm SI] getNet] getTermBBox]
        incr net_length [expr {[$box dx] + [$box dy]}]
        lappend si_pins [dict get $::restitch_si_pins [$inst getName]]
      }
      set previous $inst
    }
  }

  set corner [expr {[sta::find_scene fast] eq "NULL" ? {} : {-corner fast}}]
  set paths [find_timing_paths -path_delay min {*}$corner -to $si_pins -group_path_count [llength $si_pins] \
    -endpoint_path_count 1]
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set limits [list -10 0 $margin 20 1e9]
  set counts [lrepeat 5 0]
  set worst 1e9
  set below 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $margin} {
      incr below
    }
    for {set bin 0} {$slack >= [lindex $limits $bin]} {incr bin} {}
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return [dict create hops $hops cross $cross later $later hop_length [expr {double($hop_length) / $dbu}] \
    net_length [expr {double($net_length) / $dbu}] timed [llength $paths] worst $worst below $below counts $counts \
    corner [expr {$corner eq {} ? "default" : "fast"}] margin $margin]
}

# CHAINS AS STITCHED
set chains [dict create]
array unset scan_visited
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 960 "scan restitch: scan_in\[$chain\] is missing or unconnected"
  }
  set net [$scan_in getNet]
  set elements {}
  while {1} {
    set next [restitch_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 961 "scan restitch: chain $chain has [llength $next] successors after element [llength $elements]"
    }
    if {[$next getName] eq "scan_out\[$chain\]"} {
      break
    }
    if {[info exists scan_visited($next)]} {
      utl::error FLW 962 "scan restitch: chain $chain does not end on scan_out\[$chain\]"
    }
    set scan_visited($next) 1
    lappend elements $next
    set net [[restitch_output $next] getNet]
  }
  dict set chains $chain $elements
}

# CLOCK ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [dict create]
set clock_name [dict create]
foreach pin [all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  dict set arrival $name [get_property $pin arrival_max_rise]
  dict set clock_name $name [get_name [get_property $pin clocks]]
}
set ::restitch_arrival $arrival
set ::restitch_si_pins [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    dict set ::restitch_si_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
}
set before [restitch_summary $chains]

# NEW ORDER
# A chain's first and last flops and the flops on either side of a lockup latch stay in place, so the
# scan ports, the latch clocks and the clock domain order are kept. Between two such anchors the chain
# is rebuilt one flop at a time from where it stands. The next flop is the nearest among the next
# window_flops flops of the old order and the rest of the current clock net, where a hop to another
# clock net counts cluster_penalty um more and late_weight um more for each ps by which the next flop
# is clocked later.
set window_flops 80
set cluster_penalty 10.0
set late_weight 1.0
set new_chains [dict create]
dict for {chain elements} $chains {
  set anchors [list 0 [expr {[llength $elements] - 1}]]
  for {set index 1} {$index < [llength $elements] - 1} {incr index} {
    if {![restitch_is_flop [lindex $elements $index]]} {
      lappend anchors [expr {$index - 1}] $index [expr {$index + 1}]
    }
  }
  set anchors [lsort -integer -unique $anchors]

  set order [list [lindex $elements 0]]
  foreach start [lrange $anchors 0 end-1] end [lrange $anchors 1 end] {
    set old_order [lrange $elements [expr {$start + 1}] [expr {$end - 1}]]
    set left [dict create]
    set members [dict create]
    foreach inst $old_order {
      dict set left $inst [restitch_center $inst]
      dict lappend members [[$inst findITerm CLK] getNet] $inst
    }
    set here [lindex $elements $start]
    set here_center [restitch_center $here]
    set here_net [[$here findITerm CLK] getNet]
    set next_old 0
    while {[dict size $left] > 0} {
      while {![dict exists $left [lindex $old_order $next_old]]} {
        incr next_old
      }
      set candidates {}
      for {set index $next_old} {$index < [llength $old_order] && [llength $candidates] < $window_flops} {incr index} {
        if {[dict exists $left [lindex $old_order $index]]} {
          lappend candidates [lindex $old_order $index]
        }
      }
      if {[dict exists $members $here_net]} {
        lappend candidates {*}[dict get $members $here_net]
      }
      set best {}
      set best_cost 1e18
      foreach inst $candidates {
        if {![dict exists $left $inst]} {
          continue
        }
        set cost [expr {[restitch_distance $here_center [dict get $left $inst]] / double($dbu)}]
        if {[[$inst findITerm CLK] getNet] ne $here_net} {
          set cost [expr {$cost + $cluster_penalty
            + $late_weight * max(0.0, [dict get $arrival [$inst getName]] - [dict get $arrival [$here getName]])}]
        }
        if {$cost < $best_cost} {
          set best $inst
          set best_cost $cost
        }
      }
      set here $best
      set here_center [dict get $left $here]
      set here_net [[$here findITerm CLK] getNet]
      dict unset left $here
      lappend order $here
    }
    lappend order [lindex $elements $end]
  }
  if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $elements {$inst getName}]]} {
    utl::error FLW 963 "scan restitch: the new order of chain $chain does not hold the same elements"
  }
  dict set new_chains $chain $order
}

# RESTITCH
# A hop that is kept keeps its wiring, including any buffer that placement put on it.
set moved 0
dict for {chain order} $new_chains {
  set old_previous [dict create]
  set previous {}
  foreach inst [dict get $chains $chain] {
    dict set old_previous [$inst getName] $previous
    set previous $inst
  }
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    if {[dict get $old_previous [$inst getName]] ne $previous} {
      set pin [restitch_input $inst]
      set old_net [$pin getNet]
      $pin disconnect
      $pin connect [[restitch_output $previous] getNet]
      restitch_drop_unloaded $old_net
      incr moved
    }
    set previous $inst
  }
}
estimate_parasitics -placement
set after [restitch_summary $new_chains]

# REPORT
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set order_file [open $reports/3_recon_scan_order.txt w]
dict for {chain order} $new_chains {
  foreach inst $order {
    puts $order_file "$chain [$inst getName] [dict get $clock_name [$inst getName]]"
  }
}
close $order_file

set report [open $reports/4_recon_scan_restitch.rpt w]
puts $report "Scan chains ordered by clock net: $moved SI pins moved to another net"
puts $report ""
puts $report [format "%-8s %6s %14s %12s %14s %15s" "" hops cross-cluster "later clock" "hop length um" "SI net HPWL um"]
foreach label {before after} {
  set summary [set $label]
  puts $report [format "%-8s %6d %14d %12d %14.1f %15.1f" $label [dict get $summary hops] [dict get $summary cross] \
    [dict get $summary later] [dict get $summary hop_length] [dict get $summary net_length]]
}
puts $report ""
set margin [dict get $after margin]
puts $report "Hold slack of the SI pins at the [dict get $after corner] corner, in ps, against the repair margin of $margin ps"
puts $report ""
puts $report [format "%-8s %7s %8s %7s %7s %7s %7s %7s" "" worst "< margin" "< -10" "-10..0" "0..$margin" "$margin..20" ">= 20"]
foreach label {before after} {
  set summary [set $label]
  puts $report [format "%-8s %7.1f %8d %7d %7d %7d %7d %7d" $label [dict get $summary worst] [dict get $summary below] \
    {*}[dict get $summary counts]]
}
close $report
utl::info FLW 964 [format "scan restitch: %d to %d cross-cluster hops, %d to %d SI pins below %s ps of hold slack,\
  scan hops %.0f to %.0f um" [dict get $before cross] [dict get $after cross] [dict get $before below] \
  [dict get $after below] [dict get $after margin] [dict get $before hop_length] [dict get $after hop_length]]
