if {[catch {
  foreach name {LATENCY_DB LATENCY_SPEF LATENCY_SDC LATENCY_CORNER} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  source [file join [file dirname [info script]] corner_libs.tcl]
  source [file join [file dirname [info script]] clock_network.tcl]

  # DESIGN
  set corner $::env(LATENCY_CORNER)
  read_corner_libs $corner
  read_db $::env(LATENCY_DB)
  source [file join [file dirname [info script]] annotation.tcl]
  plain_names
  set block [ord::get_db_block]
  read_sdc $::env(LATENCY_SDC)

  # Clocks are propagated before the parasitics are read, so the clock nets keep their wires.
  set_propagated_clock [all_clocks]
  read_spef_flat $::env(LATENCY_SPEF)
  require_annotation 1.0 {clk}

  # The SDC is read again on the propagated tree, so that the port budgets count from the mean arrival.
  set ::clock_tree_built 1
  read_sdc $::env(LATENCY_SDC)
  set_propagated_clock [all_clocks]

  # SINKS BY CLOCK PORT
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [get_full_name $pin] is not connected"
    }
    set root [lindex [clock_path $net] 0]
    if {$root ni {core_clk axi_clk}} {
      error "clock pin [get_full_name $pin] is not reached from a clock port (walk ended at $root)"
    }
    dict lappend sinks $root [list $pin [[[$iterm getInst] getMaster] isBlock]]
  }

  # PORT REGISTERS
  # Registers that meet a port directly or through the buffers and hold cells that repair puts there.
  proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk axi_clk core_rst_n axi_rst_n scan_en}} {
      continue
    }
    set neighbours {}
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets next]
        foreach iterm [$next getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          lappend neighbours $inst
          if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    } else {
      lassign [net_driver $net] kind inst
      while {$kind eq "inst"} {
        lappend neighbours $inst
        if {![is_buffer $inst]} {
          break
        }
        lassign [net_driver [[$inst findITerm A] getNet]] kind inst
      }
    }
    foreach inst $neighbours {
      if {[dict exists $registers [$inst getName]]} {
        dict set port_registers [$inst getName] 1
      }
    }
  }

  # ARRIVAL BY CLOCK
  # Late and early rising arrival at each sink, with the SDC's 5% derates, from the clock port.
  proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [format "%6d %8.1f %8.1f %8.1f" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  puts [format "%-6s %-8s %-16s %-5s %6s %8s %8s %8s" corner clock group edge sinks min mean max]
  foreach clock {core_clk axi_clk} {
    set groups [dict create]
    foreach sink [dict get $sinks $clock] {
      lassign $sink pin is_macro
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set members {all}
      if {$is_macro} {
        lappend members sram
      }
      if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend members "port registers"
      }
      foreach group $members {
        dict lappend groups "$group late" $late
        dict lappend groups "$group early" $early
      }
    }
    foreach group {all sram "port registers"} {
      foreach edge {late early} {
        if {[dict exists $groups "$group $edge"]} {
          puts [format "%-6s %-8s %-16s %-5s %s" $corner $clock $group $edge [summary [dict get $groups "$group $edge"]]]
        }
      }
    }
  }
  # PORT SLACK BY INTERFACE
  # Worst setup and hold slack of the paths from each group of inputs and to each group of outputs.
  set port_groups {
    "coef, blk in"  {from {coef_valid coef_data* coef_last blk_valid blk_data*}}
    "pred, rec in"  {from {pred_valid pred_data* rec_ready}}
    "out in"        {from {out_ready}}
    "s_axi in"      {from {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}}
    "coef, blk out" {to {coef_ready blk_ready}}
    "pred, rec out" {to {pred_ready rec_valid rec_data*}}
    "out out"       {to {out_valid out_data* out_pos*}}
    "s_axi out"     {to {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}}
  }
  puts ""
  puts [format "%-6s %-14s %-5s %9s  %s" corner ports check slack endpoint]
  foreach {group selection} $port_groups {
    lassign $selection direction patterns
    set ports [get_ports $patterns]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "no $check path for $group"
      }
      set worst [lindex $ends 0]
      puts [format "%-6s %-14s %-5s %9.1f  %s %s" $corner $group $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
} message]} {
  puts "error: $message"
  exit 1
}
