set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(RECON_CLOCK_ZONES) ::zone_columns ::zone_rows
set ::zone_width [expr {[$core dx] / double($::zone_columns)}]
set ::zone_height [expr {[$core dy] / double($::zone_rows)}]
set ::trunk_master [[ord::get_db] findMaster $::env(RECON_TRUNK_BUFFER)]
set ::trunk_step [expr {round($::env(RECON_TRUNK_STEP) * $dbu)}]

proc zone_of {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {min($::zone_columns - 1, max(0, int(($x - [$core xMin]) / $::zone_width)))}]
  set row [expr {min($::zone_rows - 1, max(0, int(($y - [$core yMin]) / $::zone_height)))}]
  return "${column}_$row"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach {px py} $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $points] / 2}]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# GATE COPIES
# A clock gate that drives further gates gets a copy in each further zone that holds its loads, so
# that no gated net crosses a zone. A leaf gate, which drives registers only, gets a copy for each
# cluster of its registers in the stronger RECON_LEAF_DRIVER master and drives them without a tree.
# This saves the two or three buffer levels that the builder puts under every gated net. Copies share
# the enable and test enable. The other gates and their copies take the RECON_UNIT_DRIVER master.
# Returns a list of zone and gate pairs.
set ::leaf_registers $::env(RECON_LEAF_REGISTERS)
set ::leaf_span [expr {$::env(RECON_LEAF_SPAN) * $dbu}]
set ::leaf_master [[ord::get_db] findMaster $::env(RECON_LEAF_DRIVER)]
set ::unit_master [[ord::get_db] findMaster $::env(RECON_UNIT_DRIVER)]
set ::leaf_nets [dict create]
set ::register_leaves [dict create]

# Halves a group of {iterm x y} along its longer side until each part has at most RECON_LEAF_REGISTERS
# registers within RECON_LEAF_SPAN um (half perimeter). Cuts fall on whole clusters where possible.
proc register_clusters {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $members]
  if {$count <= $::leaf_registers && $width + $height <= $::leaf_span || $count == 1} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set parts [expr {($count + $::leaf_registers - 1) / $::leaf_registers}]
  set cut [expr {$parts > 1 ? $::leaf_registers * (($parts + 1) / 2) : $count / 2}]
  return [concat [register_clusters [lrange $sorted 0 [expr {$cut - 1}]]] \
    [register_clusters [lrange $sorted $cut end]]]
}

proc split_gate {gate} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set gates [dict create]
  set registers [dict create]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      foreach {zone server} [split_gate $inst] {
        lassign [$server getLocation] x y
        dict lappend gates $zone [list [$server findITerm CLK] $x $y]
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      dict lappend registers [zone_of $x $y] [list $iterm $x $y]
    }
  }

  # Groups of zone, kind and members; the largest one keeps the gate itself.
  set groups {}
  if {[dict size $gates] == 0} {
    dict for {zone members} $registers {
      foreach cluster [register_clusters $members] {
        lappend groups [list $zone leaf $cluster]
      }
    }
  } else {
    dict for {zone members} $registers {
      dict lappend gates $zone {*}$members
    }
    dict for {zone members} $gates {
      lappend groups [list $zone zone $members]
    }
  }
  set groups [lsort -command {apply {{a b} {expr {[llength [lindex $b 2]] - [llength [lindex $a 2]]}}}} $groups]

  set servers {}
  set index 0
  foreach group $groups {
    lassign $group zone kind members
    if {$index == 0} {
      set server $gate
      set net $output
    } else {
      set suffix [expr {$kind eq "leaf" ? "leaf_$index" : "zone_$zone"}]
      set server [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$server findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_${suffix}_net"]
      $net setSigType CLOCK
      [$server findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr ::clock_gate_clones
    }
    if {$kind eq "leaf"} {
      $server swapMaster $::leaf_master
      dict set ::leaf_nets [$net getName] 1
      dict lappend ::register_leaves [$gate getName] $zone $net
    } else {
      $server swapMaster $::unit_master
    }
    if {$kind eq "leaf" || [llength $groups] > 1} {
      set points {}
      foreach member $members {
        lappend points {*}[lrange $member 1 2]
      }
      $server setLocation {*}[centroid $points]
      $server setPlacementStatus PLACED
    }
    lappend servers $zone $server
    if {![info exists ::zone_gate([$gate getName],$zone)]} {
      set ::zone_gate([$gate getName],$zone) $net
    }
    incr index
  }
  return $servers
}

# TRUNK BUFFERS
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::trunk_buffers $buffer
  return $output
}

# Repeaters from one point to another, vertical first, no further apart than the trunk step.
# Returns the net that arrives at the end point.
proc trunk_wire {net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / double($::trunk_step))) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / ($count + 1)}]
    if {$distance <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $vertical)}]
      set y $y1
    }
    set net [trunk_buffer "[$::trunk_clock getName]_trunk_[incr ::trunk_index]" $x $y $net]
  }
  return $net
}

# TRUNK AND TAPS OF ONE CLOCK
# The port drives a root buffer and a spine runs east from it. Each zone column takes its ribs off the
# spine, and each tap drives the unit gate copies of its zone, which stand beside it, and one register
# buffer for the rest of the zone's loads (ungated registers and the copies of leaf gates on the port
# clock). The tap net then needs no tree, and a unit gate is one stage below its tap.
proc build_trunk {port} {
  set block [ord::get_db_block]
  set ::trunk_clock [$block findBTerm $port]
  set ::trunk_index 0
  set port_net [$::trunk_clock getNet]

  # Taps stand at the centroid of their zone's registers.
  set loads [dict create]
  set points [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      foreach {zone server} [split_gate $inst] {
        dict lappend loads $zone [$server findITerm CLK]
        foreach sink [registers_below [[$server findITerm GCLK] getNet]] {
          lassign [$sink getAvgXY] found x y
          dict lappend points $zone $x $y
        }
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      dict lappend loads [zone_of $x $y] $iterm
      dict lappend points [zone_of $x $y] $x $y
    }
  }
  set taps [dict create]
  dict for {zone iterms} $loads {
    if {![dict exists $points $zone]} {
      lassign [[lindex $iterms 0] getAvgXY] found x y
      dict lappend points $zone $x $y
    }
    dict set taps $zone [centroid [dict get $points $zone]]
  }

  set port_box [$::trunk_clock getBBox]
  set port_x [$port_box xMin]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set core [$block getCoreArea]
  set root_x [expr {max($port_x, [$core xMin])}]
  set root [trunk_buffer "${port}_root" $root_x $port_y $port_net]

  # The spine runs at the height of the tap farthest from the port, so that the tap which sets the
  # insertion delay is reached without a detour. Nearer taps take the detour on their ribs.
  set farthest -1
  dict for {zone tap} $taps {
    lassign $tap x y
    set distance [expr {abs($x - $root_x) + abs($y - $port_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set spine_y $y
    }
  }
  set columns [dict create]
  dict for {zone tap} $taps {
    dict lappend columns [lindex [split $zone _] 0] $zone
  }

  # SPINE
  # Repeaters stand evenly along the spine, at most RECON_TRUNK_STEP apart, from the root to the
  # last column. Each column's ribs start from the spine net that passes it, so a column adds no
  # stage to the columns beyond it. A tap within RECON_TAP_REACH um of its branch point hangs on the
  # spine net directly.
  set branches [dict create]
  foreach column [lsort -integer [dict keys $columns]] {
    set x 0
    foreach zone [dict get $columns $column] {
      set x [expr {$x + [lindex [dict get $taps $zone] 0]}]
    }
    dict set branches $column [expr {round($x / double([llength [dict get $columns $column]]))}]
  }
  set last_x [dict get $branches [lindex [lsort -integer [dict keys $branches]] end]]
  set vertical [expr {abs($spine_y - $port_y)}]
  set length [expr {$vertical + abs($last_x - $root_x)}]
  set count [expr {int(ceil($length / double($::trunk_step))) - 1}]
  set spine_nets [list $root]
  set spine_starts [list 0]
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / ($count + 1)}]
    if {$distance <= $vertical} {
      set x $root_x
      set y [expr {$port_y + ($spine_y > $port_y ? $distance : -$distance)}]
    } else {
      set x [expr {$root_x + ($distance - $vertical)}]
      set y $spine_y
    }
    lappend spine_nets [trunk_buffer "${port}_trunk_[incr ::trunk_index]" $x $y [lindex $spine_nets end]]
    lappend spine_starts $distance
  }
  set reach [expr {$::env(RECON_TAP_REACH) * [$block getDbUnitsPerMicron]}]

  foreach column [lsort -integer [dict keys $columns]] {
    set branch [list [dict get $branches $column] $spine_y]
    set distance [expr {$vertical + abs([lindex $branch 0] - $root_x)}]
    set segment 0
    foreach start $spine_starts {
      if {$start <= $distance} {
        set spine [lindex $spine_nets $segment]
      }
      incr segment
    }
    foreach zone [dict get $columns $column] {
      set tap [dict get $taps $zone]
      if {abs([lindex $tap 0] - [lindex $branch 0]) + abs([lindex $tap 1] - [lindex $branch 1]) <= $reach} {
        set rib $spine
      } else {
        set rib [trunk_buffer "${port}_rib_$zone" {*}$branch $spine]
        set rib [trunk_wire $rib $branch $tap]
      }
      set tap_net [trunk_buffer "${port}_tap_$zone" {*}$tap $rib]
      set register_net ""
      foreach iterm [dict get $loads $zone] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[is_clock_gate $inst] && ![dict exists $::leaf_nets [[[$inst findITerm GCLK] getNet] getName]]} {
          $inst setLocation {*}$tap
          $inst setPlacementStatus PLACED
          $iterm connect $tap_net
        } else {
          if {$register_net eq ""} {
            set register_net [trunk_buffer "${port}_tap_${zone}_registers" {*}$tap $tap_net]
            lappend ::clock_tree_nets $register_net
          }
          $iterm connect $register_net
        }
      }
      lappend ::clock_taps $tap_net
      lappend ::clock_tree_nets {*}[gated_nets $tap_net]
    }
  }
}

proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
      set output [[$inst findITerm GCLK] getNet]
      if {![dict exists $::leaf_nets [$output getName]]} {
        lappend found $output {*}[gated_nets $output]
      }
    }
  }
  return $found
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set ::clock_gate_clones 0
set ::clock_taps {}
set ::clock_tree_nets {}
set ::trunk_buffers {}
foreach port {core_clk axi_clk} {
  build_trunk $port
}
utl::info FLW 943 "[llength $::clock_taps] clock taps, [llength $::trunk_buffers] trunk buffers,\
  $::clock_gate_clones clock gate copies, [dict size $::leaf_nets] gates that drive their registers without a tree"
