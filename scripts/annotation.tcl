# Reading a SPEF onto the flat database, and the check that it annotated the nets.
#
# The flat database keeps each net's full name, with the hierarchy separator '/' inside it, and the
# SPEF that OpenROAD writes names the same nets under the divider '|'. Read with the default divider
# '/', every name that holds a '/' is taken for a hierarchical path, found nowhere, and left without
# parasitics: the timing then runs on bare pins without a word. read_spef_flat reads a SPEF under
# its own divider, as the sign-off command reads it.
proc read_spef_flat {file args} {
  set channel [open $file r]
  set divider ""
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel
  if {$divider eq ""} {
    error "read_spef_flat: no *DIVIDER line in the header of $file"
  }
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    error $message
  }
}

# Fails when a SPEF left more than a small share of the net drivers without parasitics, or when
# any driver of a loaded net without parasitics matches clock_pattern. The share alone passed the flow's own
# 6_final.spef on full-8, which names the tree builder's 1,001 clock nets so that none is found:
# under 1% of the nets, but every one of them a clock net.
proc require_annotation {{limit_pct 1.0} {clock_pattern ""}} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> bare]} {
    error "parasitic annotation: no count in the report"
  }
  set drivers 0
  foreach net [get_nets -hierarchical *] {
    incr drivers
  }
  set share [expr {$drivers > 0 ? 100.0 * $bare / $drivers : 100.0}]
  puts [format "parasitic annotation: %d of %d nets without parasitics (%.2f%%)" $bare $drivers $share]
  if {$share > $limit_pct} {
    error [format "parasitic annotation: %.2f%% of the nets have no parasitics, at most %.2f%% allowed" $share $limit_pct]
  }
  if {$clock_pattern ne ""} {
    # The unannotated drivers are listed one a line, indented, after their count.
    set listed 0
    set clock_bare {}
    set in_list 0
    foreach line [split $report "\n"] {
      if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set in_list 1
      } elseif {[regexp {^Found } $line]} {
        set in_list 0
      } elseif {$in_list && [regexp {^\s+(\S+)} $line -> pin]} {
        incr listed
        # A driver whose net has no load (the tree builder's dummy loads, clkload*) has no wire.
        # A name that does not resolve to a pin counts as loaded.
        set loads 1
        set object [get_pins -quiet $pin]
        if {[llength $object] == 1} {
          set net [get_nets -quiet -of_objects $object]
          set loads [expr {[llength $net] == 1 ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 1}]
        }
        if {$loads > 0 && [regexp -nocase -- $clock_pattern $pin]} {
          lappend clock_bare $pin
        }
      }
    }
    if {$listed != $bare} {
      error "parasitic annotation: $bare unannotated drivers counted but $listed listed"
    }
    if {[llength $clock_bare] > 0} {
      error "parasitic annotation: [llength $clock_bare] clock drivers without parasitics, first [lindex $clock_bare 0]"
    }
    puts "parasitic annotation: no driver without parasitics matches '$clock_pattern'"
  }
}

# Names that the tree builder wrote with an escaped slash ('\/') are given the plain slash, as the
# sign-off command renames them before it extracts, so that a SPEF of either source names the same
# nets. Returns the count of renamed objects.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach one [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$one getName] / plain]} {
      $one rename $plain
      incr renamed
    }
  }
  return $renamed
}

# Writes a SPEF of the flat database under the divider '|', so that a slash reads as part of a name.
proc write_spef_flat {file} {
  write_spef $file
  exec sed -i {1,40s#^\*DIVIDER /$#*DIVIDER |#} $file
  set channel [open $file r]
  set header [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DIVIDER \|$} $header]} {
    error "write_spef_flat: no *DIVIDER | line in the header of $file"
  }
}
