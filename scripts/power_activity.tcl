if {[catch {
  foreach name {NETLIST SDC ACTIVITIES CORNER} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner $::env(CORNER)
  source [file join [file dirname [info script]] corner_libs.tcl]
  read_corner_libs $corner
  read_verilog $::env(NETLIST)
  link_design recon
  read_sdc $::env(SDC)
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    # With extracted wires the netlist is the routed one, so its clock tree gives the clock slews.
    read_spef $::env(SPEF)
    source [file join [file dirname [info script]] annotation.tcl]
    require_annotation
    set_propagated_clock [all_clocks]
  }

  # PINS AND CLOCK NETWORK
  # The clock network is the cells whose every output is a clock, that is tree buffers, inverters,
  # dummy loads and clock gates. OpenSTA puts exactly these cells in its Clock group.
  set pins {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    if {[$pin is_pwr_gnd] || $name in {VDD VSS}} {
      continue
    }
    lappend pins $pin $name
  }
  set clock_cells {}
  set clock_kinds [dict create buffers 0 inverters 0 gates 0 other 0]
  set macros {}
  foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![$inst is_leaf]} {
      continue
    }
    if {[string match fakeram* [$cell name]]} {
      lappend macros [get_full_name $inst]
    }
    set outputs 0
    set clocked 1
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_pwr_gnd] || [$pin port_name] in {VDD VSS}} {
        continue
      }
      lappend pins $pin [get_full_name $pin]
      if {[$pin is_driver]} {
        incr outputs
        if {![sta::is_clock $pin]} {
          set clocked 0
        }
      }
    }
    $iterator finish
    if {!$outputs || !$clocked} {
      continue
    }
    lappend clock_cells $inst
    switch -glob [$cell name] {
      BUF* { dict incr clock_kinds buffers }
      INV* - CKINV* { dict incr clock_kinds inverters }
      ICG* { dict incr clock_kinds gates }
      default { dict incr clock_kinds other }
    }
  }
  puts "clock network [dict get $clock_kinds buffers] buffers, [dict get $clock_kinds inverters] inverters,\
    [dict get $clock_kinds gates] clock gates, [dict get $clock_kinds other] other cells"
  puts "macros [llength $macros]"
  set scene [sta::cmd_scene]

  foreach activity_file $::env(ACTIVITIES) {
    set case [file rootname [file tail $activity_file]]
    puts "\n# CASE $case AT $corner"

    # SIMULATED ACTIVITY
    # The table holds one line a pin: full path, transitions per second and time high. Every pin
    # is set again for each case, so no activity is left over from the case before.
    set handle [open $activity_file]
    set activities [dict create]
    while {[gets $handle line] >= 0} {
      lassign [split $line] path density duty
      dict set activities $path [list $density $duty]
    }
    close $handle
    set annotated 0
    set missing {}
    foreach {pin name} $pins {
      if {[dict exists $activities $name]} {
        sta::set_power_pin_activity $pin {*}[dict get $activities $name]
        incr annotated
      } else {
        lappend missing $name
      }
    }
    puts "annotated pins $annotated, without activity [llength $missing]"
    foreach name [lrange $missing 0 9] {
      puts "  no activity: $name"
    }
    if {[llength $missing] > 0} {
      error "$case: [llength $missing] pins have no simulated activity"
    }

    # SRAM ACCESSES
    # The macro models have no power of their own worth quoting, so the time that chip enable is
    # high is passed on to scale the per-macro allowance.
    foreach macro $macros {
      if {![dict exists $activities $macro/ce_in]} {
        error "$case: no activity for $macro/ce_in"
      }
      puts "sram_enable $case $macro [lindex [dict get $activities $macro/ce_in] 1]"
    }

    # POWER BY GROUP
    report_power -digits 6
    lassign [sta::design_power $scene] \
      total_internal total_switching total_leakage total \
      register_internal register_switching register_leakage register \
      logic_internal logic_switching logic_leakage logic \
      clock_internal clock_switching clock_leakage clock \
      macro_internal macro_switching macro_leakage macro \
      pad_internal pad_switching pad_leakage pad
    set stdcell [expr {$total - $macro - $pad}]
    if {$stdcell <= 0} {
      error "$case: standard-cell power is $stdcell W"
    }

    # The clock network counted here must give the Clock group, or the split is not what it says.
    set network 0.0
    foreach inst $clock_cells {
      set network [expr {$network + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    if {abs($network - $clock) > 1e-3 * $clock} {
      error [format "%s: clock cells sum to %.6g W, Clock group %.6g W" $case $network $clock]
    }

    set milliwatts [list \
      clock [expr {($clock_internal + $clock_switching) * 1e3}] \
      register [expr {($register_internal + $register_switching) * 1e3}] \
      logic [expr {($logic_internal + $logic_switching) * 1e3}] \
      leakage [expr {($clock_leakage + $register_leakage + $logic_leakage) * 1e3}] \
      stdcell [expr {$stdcell * 1e3}]]
    set line "power $case $corner"
    foreach {class value} $milliwatts {
      append line [format " %s %.4f" $class $value]
    }
    puts $line
  }
} message]} {
  puts "error: $message"
  exit 1
}
