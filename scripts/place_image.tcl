read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scale 4.0
set width [expr {round([$die dx] / $dbu * $scale)}]
set height [expr {round([$die dy] / $dbu * $scale)}]

# UNIT COLOURS
# The first pattern that matches an instance path gives its colour; the rest stay grey.
set units {
  u_transform/u_column/* #1f77b4 "stage 1"
  u_transform/u_row/* #ff7f0e "stage 2"
  u_transform/u_transpose/* #2ca02c "transpose"
  u_transform/* #17becf "dequantizer, output"
  u_deblock/u_engine/u_filter/* #d62728 "edge filter"
  u_deblock/* #9467bd "deblocking"
  u_reconstruct/* #8c564b "reconstruction"
  u_info_decoder/* #e377c2 "info decoder"
  * #7f7f7f "ports, register bank, clock tree"
}

proc box_svg {box fill {opacity 1}} {
  upvar dbu dbu scale scale height height
  set x [expr {[$box xMin] / $dbu * $scale}]
  set y [expr {$height - [$box yMax] / $dbu * $scale}]
  set w [expr {max(0.5, ([$box xMax] - [$box xMin]) / $dbu * $scale)}]
  set h [expr {max(0.5, ([$box yMax] - [$box yMin]) / $dbu * $scale)}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" fill-opacity="%s"/>} $x $y $w $h $fill $opacity]
}

set svg [open $::env(IMAGE_SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} $width [expr {$height + 40}]]
puts $svg [format {<rect width="%d" height="%d" fill="white"/>} $width [expr {$height + 40}]]
puts $svg [box_svg [$block getCoreArea] #f4f4f4]

# CELLS, MACROS AND BLOCKAGES
# IMAGE_TILE (um) draws each tile in the colour of the unit with the most cell area there, which keeps
# the picture of a routed database small.
set tiles [dict create]
set tile [expr {[info exists ::env(IMAGE_TILE)] ? $::env(IMAGE_TILE) * $dbu : 0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  foreach {pattern colour label} $units {
    if {[string match $pattern [$inst getName]]} break
  }
  if {$tile == 0} {
    puts $svg [box_svg [$inst getBBox] $colour 0.8]
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {int([$box xMin] / $tile)}] [expr {int([$box yMin] / $tile)}]]
  dict incr tiles [list {*}$key $colour] [expr {[$box getDX] * [$box getDY] / 1000}]
}
set best [dict create]
dict for {key area} $tiles {
  set place [lrange $key 0 1]
  if {![dict exists $best $place] || [lindex [dict get $best $place] 1] < $area} {
    dict set best $place [list [lindex $key 2] $area]
  }
}
dict for {place entry} $best {
  lassign $place column row
  set x0 [expr {round($column * $tile)}]
  set y0 [expr {round($row * $tile)}]
  set area [odb::Rect]
  $area init $x0 $y0 [expr {round($x0 + $tile)}] [expr {round($y0 + $tile)}]
  puts $svg [box_svg $area [lindex $entry 0] 0.8]
}
foreach blockage [$block getBlockages] {
  puts $svg [box_svg [$blockage getBBox] #ffd700 0.35]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $svg [box_svg [$inst getBBox] #404040]
  set box [$inst getBBox]
  puts $svg [format {<text x="%.1f" y="%.1f" font-size="11" fill="white" font-family="DejaVu Sans">%s</text>} \
    [expr {[$box xMin] / $dbu * $scale + 3}] [expr {$height - [$box yMax] / $dbu * $scale + 14}] [$inst getOrient]]
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $svg [box_svg $box #000000]
    }
  }
}

# LEGEND
set x 4
foreach {pattern colour label} $units {
  puts $svg [format {<rect x="%d" y="%d" width="12" height="12" fill="%s"/>} $x [expr {$height + 14}] $colour]
  puts $svg [format {<text x="%d" y="%d" font-size="13" font-family="DejaVu Sans">%s</text>} [expr {$x + 16}] \
    [expr {$height + 25}] $label]
  incr x [expr {30 + 7 * [string length $label]}]
}
puts $svg </svg>
close $svg
