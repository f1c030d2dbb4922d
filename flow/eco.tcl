source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_start.odb 5_3_eco_start.sdc
set recon_flow [file dirname [info script]]
source [file join $recon_flow .. scripts annotation.tcl]
source [file join $recon_flow clock_split.tcl]

set block [ord::get_db_block]
# The extraction names nets with plain slashes, as the sign-off run does (scripts/annotation.tcl).
utl::info FLW 953 "[plain_names] names given a plain slash"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join $recon_flow trunk_layers.tcl]

# SIGN-OFF PARASITICS
# Each corner reads the sign-off command's own extraction, and the SDC is read again once the clocks
# are propagated, so that the port budgets count from the mean arrival of the routed tree. Nets that
# the repair changes are estimated from placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef_flat $::env(ECO_SPEF_SLOW) -corner slow
read_spef_flat $::env(ECO_SPEF_FAST) -corner fast
require_annotation
set ::clock_tree_built 1
source $::env(RECON_SDC)
set_propagated_clock [all_clocks]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# On a routed design repair_timing takes changed nets' parasitics from global routes, which a
# database read from disk lacks (RSZ-0074, or a crash in the router's callback). The routed test is
# turned off, so that placement estimates serve the few changed nets.
proc design_is_routed {args} {
  return 0
}
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock nets with a slow edge at their far sinks get a copy of their driver (flow/clock_split.tcl).
set split_nets [split_clock_nets $::env(ECO_CLOCK_SPLIT_SLEW)]

# Removing the fillers and starting the incremental route leave the estimator with nets to update,
# split or not, and the repairs refuse to start on that (EST-0104). The parasitics are made again as
# above: new nets from placement, the rest from the extraction, where a split net keeps the wire that
# led to its moved sinks (pessimistic).
estimate_parasitics -placement
read_spef_flat $::env(ECO_SPEF_SLOW) -corner slow
read_spef_flat $::env(ECO_SPEF_FAST) -corner fast
require_annotation
if {[llength $split_nets] > 0} {
  report_clock_slews 5
}

# Slew and capacitance first: the routed scan-enable and select nets of full-7 reached 459 ps
# against the limit of 320 ps, which the repairs before routing, on estimated wires, did not see.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
# Every net of a new or resized cell loses its wires and is routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $split_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "[llength $changed] new or resized cells, [dict size $touched] nets routed again"

# PIN CONTACTS ON GCELL LINES
# Kept wires have vertices on gcell lines, where the router's windows meet. A vertex on the M2 shape
# of an SDFH pin (or on a macro pin) away from the pin's access point puts the pin into the window
# beyond the line without an access point, and the first pass stops with DRT-1231 (data[45]/SI of
# the release buffer, at x 255.36 um). Those nets are routed again.
proc gcell_span {lines end value} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set low [lindex $lines $index]
  if {$low == $value} {
    return [list $value $value]
  }
  set high [lindex $lines [expr {$index + 1}]]
  if {$high eq ""} {
    set high $end
  }
  return [list $low $high]
}

set grid [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set die [$block getDieArea]
set decoder [odb::dbWireDecoder]
set edge_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }

  # wire points by layer
  set points {}
  set layer ""
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set last [lrange [$decoder getPoint] 0 1]
      lappend points [list $layer {*}$last]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend points [list [[$via getBottomLayer] getName] {*}$last]
      lappend points [list [[$via getTopLayer] getName] {*}$last]
      set layer [[$decoder getLayer] getName]
    }
  }

  # split points on a gcell line and a pin shape
  foreach point [lsort -unique $points] {
    lassign $point layer x y
    if {$layer eq "M1" || ($x ni $grid_x && $y ni $grid_y)} {
      continue
    }
    lassign [gcell_span $grid_x [$die xMax] $x] left right
    lassign [gcell_span $grid_y [$die yMax] $y] bottom top
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        continue
      }
      set on_pin 0
      foreach {shape_layer rect} [join [$iterm getGeometries]] {
        if {[$shape_layer getName] eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax]
            && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          set on_pin 1
        }
      }
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] access_x access_y
        incr access_x $origin_x
        incr access_y $origin_y
        if {$access_x >= $left && $access_x <= $right && $access_y >= $bottom && $access_y <= $top} {
          set on_pin 0
        }
      }
      if {$on_pin} {
        dict set edge_nets [$net getName] $net
      }
    }
  }
}
foreach net [dict values $edge_nets] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 952 "[dict size $edge_nets] nets with a pin contact on a gcell line routed again"

global_route -end_incremental

# A pin that loses its access point in the first pass stops the router with DRT-1231. Its net loses
# its wires as well and is routed again, at most three times.
set attempt 0
while {[catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
  incr attempt
  if {$attempt > 3 || ![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error $message
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  utl::warn FLW 954 "detailed route stopped on $pin_name; net [$net getName] is routed again (attempt $attempt)"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
check_antennas

# SLEW ON THE ECO'S OWN ROUTES
# The repair above judged slew on the extraction made before this route (flow/slew_swap.tcl).
source [file join $recon_flow slew_swap.tcl]
slew_swap_run $::env(RESULTS_DIR)/5_4_eco_slew.spef

# LEAKAGE
# Threshold swaps to slower flavours where slack allows, on the same parasitics (flow/leakage_swap.tcl).
# A later ECO round leaves it out (ECO_LEAKAGE=0): it only repairs timing, and on full-13 the pass of
# the second round ended 0.1 ps below the setup slack it started from, which the pass refuses.
if {$::env(ECO_LEAKAGE)} {
  source [file join $recon_flow leakage_swap.tcl]
  leakage_swap_run $::env(RESULTS_DIR)/5_4_eco_slew.spef

  # A slower driver can still leave a pin over the slew limit (11 pins of up to 344 ps at SS on
  # full-12), so the slew pass runs once more on the swapped design.
  slew_swap_run $::env(RESULTS_DIR)/5_4_eco_slew_leakage.spef
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 951 "$open_pins supply pins without a net"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
