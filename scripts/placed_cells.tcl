set plan_cells 116656  ;# synthesized count with the tree, pad and hold cells

if {[catch {
  set bound $plan_cells
  if {[info exists ::env(CELL_BOUND)]} {
    set bound $::env(CELL_BOUND)
  }
  if {![string is integer -strict $bound] || $bound <= 0} {
    error "CELL_BOUND is not a positive integer: $bound"
  }
  if {![info exists ::env(PLACED_DB)]} {
    error "PLACED_DB is not set"
  }
  read_db $::env(PLACED_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$::env(PLACED_DB) holds no block"
  }

  # COUNT BY LEF CLASS
  # Logic, flops, clock gates, buffers and tie cells count. Fill and decap (CORE SPACER in this
  # kit), taps (CORE WELLTAP), end caps and macros do not.
  set counted 0
  set unplaced 0
  set left_out [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU CORE_ANTENNACELL}} {
      incr counted
      if {![$inst isPlaced]} {
        incr unplaced
      }
    } else {
      dict incr left_out $type
    }
  }
  dict for {type count} $left_out {
    puts "not counted: $count $type"
  }
  if {$counted == 0} {
    error "no standard cell in $::env(PLACED_DB)"
  }
  if {$unplaced > 0} {
    error "$unplaced of $counted standard cells are not placed"
  }

  # FIGURES
  puts "FIGURE placed_cells $counted"
  puts [format "FIGURE placed_cells_ratio %.3f" [expr {double($counted) / $plan_cells}]]
  puts "bound $bound"
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}

if {$counted > $bound} {
  puts "FAIL"
  exit 1
}
puts "PASS"
