if {[catch {
  foreach name {READBACK_LEF READBACK_LIB READBACK_CORNER READBACK_WRAPPER READBACK_PORTS READBACK_SDC READBACK_REPORT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner $::env(READBACK_CORNER)

  # VIEWS AND KIT
  # The kit's libraries of the same corner give the SDC its driving cell and macro patterns.
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(READBACK_LEF)
  source [file join [file dirname [info script]] corner_libs.tcl]
  read_corner_libs $corner
  read_liberty $::env(READBACK_LIB)
  set library recon_[string tolower $corner]
  if {[get_lib_cells -quiet $library/recon] eq ""} {
    error "$::env(READBACK_LIB) holds no cell recon in library $library"
  }

  # WRAPPER
  read_verilog $::env(READBACK_WRAPPER)
  link_design recon_wrapper
  set instance [[ord::get_db_block] findInst u_recon]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne "recon"} {
    error "u_recon is not linked to the LEF macro recon"
  }
  if {[[$instance getMaster] getLib] eq "NULL"} {
    error "macro recon has no library"
  }

  # Every port bit of the netlist must reach a LEF pin and a Liberty pin of the instance.
  set handle [open $::env(READBACK_PORTS)]
  set bits [split [string trim [read $handle]] \n]
  close $handle
  set without_lef {}
  set without_liberty {}
  foreach bit $bits {
    set term [$instance findITerm $bit]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      lappend without_lef $bit
    }
    set pin [get_pins -quiet u_recon/$bit]
    if {$pin eq "" || [$pin liberty_port] eq "NULL"} {
      lappend without_liberty $bit
    }
  }
  set lef_signals 0
  foreach term [[$instance getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr lef_signals
    }
  }
  puts "port bits [llength $bits], LEF signal pins $lef_signals,\
    without LEF pin [llength $without_lef], without Liberty pin [llength $without_liberty]"
  if {[llength $without_lef] || [llength $without_liberty] || $lef_signals != [llength $bits]} {
    error "pins differ from the netlist (LEF: [lrange $without_lef 0 4], Liberty: [lrange $without_liberty 0 4])"
  }

  # CONSTRAINTS AND PATHS
  # The port delays count from register clock pins inside the block, which the model does not have. They
  # are read without their reference pins, so they count from the clock edge at the port, and the model's
  # arcs carry the insertion delay.
  set report $::env(READBACK_REPORT)
  set handle [open $::env(READBACK_SDC)]
  set text [read $handle]
  close $handle
  set referenced [regsub -all { -reference_pin \[get_pins \{[^\}]+\}\]} $text {} text]
  if {$referenced == 0} {
    error "no port delay in $::env(READBACK_SDC) has a reference pin"
  }
  set model_sdc [file rootname $report].sdc
  set handle [open $model_sdc w]
  puts -nonewline $handle $text
  close $handle
  puts "$referenced reference pins taken out into $model_sdc"
  read_sdc $model_sdc
  report_checks -path_delay max -from [get_ports coef_valid] -format full > $report
  report_checks -path_delay min -from [get_ports coef_valid] -format full >> $report
  report_checks -path_delay max -to [get_ports out_valid] -format full >> $report
  report_checks -path_delay max -from [get_ports s_axi_awvalid] -format full >> $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  puts $text
  set paths [regexp -all -line {^\s*\S+\s+slack \((MET|VIOLATED)\)} $text]
  set through [regexp -all -line {u_recon/\S+ \(recon\)$} $text]
  set clocks [regexp -all -line {clock (core_clk|axi_clk) \(rise edge\)} $text]
  puts "paths $paths, pins of u_recon on them $through, clock edges $clocks"
  if {$paths != 4 || $through < 4 || $clocks < 8} {
    error "expected four constrained paths through u_recon in $report"
  }
} message]} {
  puts "error: $message"
  exit 1
}
