# ROUTING LAYERS
# The floorplan stores the layer ranges in the database, and a database that lost them routed signals
# on M8, M9 and the pad layer (full-6). They are set again before every route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TRUNK LAYERS
source [file join [file dirname [info script]] trunk_layers.tcl]

# LAYER ADJUSTMENTS
# full-1r left 40,429 violations after the first pass of detailed routing, most of them end-of-line
# and short markers on M2 and M3 next to cell pins, while M4 to M7 carried 6 to 30% of their tracks.
# Global routing keeps more of M2 and M3 free for pin access and moves the rest upwards.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20

# SUPPLY OF KEPT CELLS
# global_connect skips do-not-touch cells (ODB-0383). Trees built before the kept buffers were
# joined in post_cts.tcl left their supply pins open, so those cells are joined here.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
set open_pins 0
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 949 "$open_pins supply pins without a net"
}
utl::info FLW 949 "[llength $kept] kept cells joined to the supply, no supply pin open"

# REPAIR MARGINS AT GLOBAL ROUTE
# full-6's global route repair ended clean against the flow's two-corner view, but the sign-off SDC
# read one corner at a time on the same database left -21.9 ps of setup at SS (five release-unit
# registers) and -10.1 ps of hold at FF. The repair after global route therefore works to 20 ps of
# setup margin (ps, the kit's unit). Hold keeps the flow's 10 ps, because a 20 ps hold margin put
# 13,074 endpoints under repair and passed 1,600 buffers within ten minutes.
set ::env(SETUP_SLACK_MARGIN) 20
