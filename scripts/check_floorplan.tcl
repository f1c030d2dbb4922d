set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signals route on M7 at most (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
verdict [expr {[dict get $settings MACRO_ROWS_HALO_X] == 2 && [dict get $settings MACRO_ROWS_HALO_Y] == 2}] \
  "macro keep-out of 2 um in the flow settings"

# UTILIZATION AT THE START OF PLACEMENT
# The target is 54%, within 2 points while the netlist still moves under a fixed outline.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set block [[$start_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100 * $used / $core_area}]
verdict [expr {abs($utilization - 54) <= 2}] [format "utilization at the start of placement %.1f%% (54 +/- 2)" $utilization]
odb::dbDatabase_destroy $start_db

# OUTLINE
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_ratio [expr {[$core dx] / double([$core dy])}]
set die_ratio [expr {[$die dx] / double([$die dy])}]
verdict [expr {abs($core_ratio - 2) <= 0.02 && abs($die_ratio - 2) <= 0.02}] \
  [format "outline 2:1, long side east-west (core %.2f x %.2f um, die %.2f x %.2f um)" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

# MACROS
set macros {}
set rows_clear 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 9}] "nine SRAM macros ([llength $macros])"

# A macro stands against an edge when it is within one track pitch of it, since the floorplan moves
# each macro by less than that to put its pins on the M4 and M5 tracks.
proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
lassign [track_grid M4 y] m4_origin m4_pitch
lassign [track_grid M5 x] m5_origin m5_pitch
foreach inst $macros {
  set box [$inst getBBox]
  set name "[$inst getName] ([[$inst getMaster] getName])"
  verdict [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name orientation [$inst getOrient]"
  set against_edge [expr {abs([$box yMax] - [$core yMax]) < $m4_pitch || abs([$box yMin] - [$core yMin]) < $m4_pitch}]
  verdict $against_edge "$name against the north or south core edge"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {($pin_y - $m4_origin) % $m4_pitch != 0 || ($pin_x - $m5_origin) % $m5_pitch != 0} {
      incr off_track
    }
  }
  verdict [expr {$off_track == 0}] "$name signal pins on the M4 and M5 tracks ($off_track off)"
  set keepout [expr {round(2.0 * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keepout && [$box xMin] - $keepout < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $keepout && [$box yMin] - $keepout < [$row_box yMax]} {
      verdict 0 "$name keeps rows 2 um away, row [$row getName] intrudes"
      set rows_clear 0
      break
    }
  }
}
verdict $rows_clear "no cell row within 2 um of a macro"
set east_flush 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && abs([[$inst getBBox] xMax] - [$core xMax]) < $m5_pitch} {
    set east_flush 1
  }
}
verdict $east_flush "the last line-buffer pair flush with the east core edge"

# PIN SIDES
# Clocks and resets sit within 10 um of the southwest corner, scan pins within 30 um of it on the south edge.
set sides {coef_* west blk_* west pred_* west rec_* west out_* east s_axi_* north scan_* south
  core_clk west axi_clk west core_rst_n west axi_rst_n west}
set corner_limit {core_clk 10 axi_clk 10 core_rst_n 10 axi_rst_n 10 scan_* 30}
set misplaced {}
set unmatched 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {pattern wanted} $sides {
    if {[string match $pattern $port]} { set side $wanted; break }
  }
  if {$side eq ""} {
    lappend misplaced "$port has no side"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$port unplaced"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$pin_box xMin] == [$die xMin]}] }
    east { set ok [expr {[$pin_box xMax] == [$die xMax]}] }
    north { set ok [expr {[$pin_box yMax] == [$die yMax]}] }
    south { set ok [expr {[$pin_box yMin] == [$die yMin]}] }
  }
  dict for {pattern limit} $corner_limit {
    if {[string match $pattern $port]} {
      set reach [expr {max([$pin_box xMin] - [$die xMin], [$pin_box yMin] - [$die yMin]) / $dbu}]
      set ok [expr {$ok && $reach <= $limit}]
    }
  }
  if {$layer in {M8 M9}} { set ok 0 }
  if {!$ok} { lappend misplaced "$port on the wrong side or layer $layer" }
}
verdict [expr {![llength $misplaced]}] "every signal pin on its edge ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first: [lindex $misplaced 0]" : ""}])"

# ROUTING LAYERS
set supply_top 1
set signal_high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} { set supply_top 0 }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getName] in {M8 M9}} {
        incr signal_high
        break
      }
    }
  }
}
verdict $supply_top "supply pins on M9 only"
verdict [expr {$signal_high == 0}] "no signal wire on M8 or M9 ($signal_high nets)"

# SCAN CHAINS
# A chain ends on a scan flop or lockup latch behind each scan_out, through port buffers and inverters.
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDF* $master] || [string match DLL* $master]} {
      incr stitched
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {$stitched == 0} {
  puts "SKIP  scan chain count: the chains are not stitched yet"
} else {
  verdict [expr {$stitched == 8}] "eight scan chains end on scan_out ($stitched)"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
