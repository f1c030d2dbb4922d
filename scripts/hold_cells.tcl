set classes {sram scan functional}

# Ends of a net, through buffers that are not on a clock net: {kind object} for each input pin that is
# not a buffer's and for each port. The walk stops at a net met before, so a loop ends without an end.
proc net_ends {net seen_name} {
  upvar $seen_name seen
  if {[dict exists $seen [$net getName]]} {
    return {}
  }
  dict set seen [$net getName] 1
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [list port $bterm]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ends {*}[net_ends $output seen]
      }
    } else {
      lappend ends [list pin $iterm]
    }
  }
  return $ends
}

# A latch is on a scan path when its output reaches a scan input, as a lockup latch does.
proc scan_latch {inst} {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set seen {}
  foreach end [net_ends $output seen] {
    lassign $end kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

proc end_class {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [expr {[string match scan_out* [$object getName]] ? "scan" : "functional"}]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
    return scan
  }
  if {[string match DLL* [$master getName]] && $pin eq "D" && [scan_latch $inst]} {
    return scan
  }
  return functional
}

if {[catch {
  if {![info exists ::env(DB)]} {
    error "DB is not set"
  }
  if {![file readable $::env(DB)]} {
    error "cannot read $::env(DB)"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$::env(DB) holds no block"
  }

  # HOLD CELLS
  # repair_timing names the buffers of its hold repair holdN, inside the hierarchy of the load.
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      lappend hold_cells $inst
    }
  }
  if {[llength $hold_cells] == 0} {
    error "no hold repair cell (holdN) in $::env(DB), so it is not a database after repair"
  }

  # CLASS BY FINAL LOAD
  # A cell whose ends fall in several classes counts once, in the first of sram, scan, functional.
  set count [dict create sram 0 scan 0 functional 0]
  set pins [dict create sram {} scan {} functional {}]
  set masters [dict create]
  set mixed [dict create]
  set unclassified {}
  foreach inst $hold_cells {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    set output [[$inst findITerm Y] getNet]
    if {![regexp {^(BUF|HB)} $master] || $output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      lappend unclassified "[$inst getName] ($master)"
      continue
    }
    set seen {}
    set found {}
    foreach end [net_ends $output seen] {
      lassign $end kind object
      dict lappend found [end_class $end] \
        [expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
    }
    if {[dict size $found] == 0} {
      lappend unclassified "[$inst getName] ($master, no load)"
      continue
    }
    if {[dict size $found] > 1} {
      dict incr mixed [join [lmap class $classes {expr {[dict exists $found $class] ? $class : [continue]}}] +]
    }
    foreach class $classes {
      if {[dict exists $found $class]} {
        dict incr count $class
        foreach pin [dict get $found $class] {
          dict set pins $class $pin 1
        }
        break
      }
    }
  }
  if {[llength $unclassified] > 0} {
    foreach name [lrange $unclassified 0 9] {
      puts "unclassified: $name"
    }
    error "[llength $unclassified] of [llength $hold_cells] hold cells cannot be classified"
  }

  # REPORT
  puts "database $::env(DB)"
  puts "hold cells [llength $hold_cells] ([join [lmap {master number} $masters {list $master $number}] {, }])"
  dict for {classes_found cells} $mixed {
    puts "loads in $classes_found: $cells cells, counted in the first"
  }
  puts ""
  puts [format "%-11s %7s %7s %9s" class cells pins "per pin"]
  foreach class $classes {
    set cells [dict get $count $class]
    set ends [dict size [dict get $pins $class]]
    puts [format "%-11s %7d %7d %9.2f" $class $cells $ends [expr {$ends ? double($cells) / $ends : 0.0}]]
  }
  puts ""
  foreach class $classes {
    puts "FIGURE hold_cells_$class [dict get $count $class]"
  }
  puts "FIGURE hold_cells [llength $hold_cells]"
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
