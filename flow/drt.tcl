# ROUTING LAYERS
# The floorplan stores the layer ranges in the database, and a database that lost them routed signals
# on M8, M9 and the pad layer (full-6). They are set again before every route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRE RULE
# M2 to M6 allow rectangles only (RECTONLY), and the double-width clock wires break that where they
# meet vias and pins: the first routing pass of the tree's nets left 20,641 such markers on M5. The
# trunk and zone nets keep double spacing and take the layers' own width for detailed routing.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {double([$tech_layer getWidth]) / $units}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $units}]
}
create_ndr -name clock_1w2s -width $widths -spacing $spacings
set narrow [$block findNonDefaultRule clock_1w2s]

set moved 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] in {clock_2w2s clock_trunk}} {
    $net setNonDefaultRule $narrow
    incr moved
  }
}
utl::info FLW 948 "clock rule clock_1w2s on $moved trunk and zone nets for detailed routing"
