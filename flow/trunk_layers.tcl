# Trunk layers at every global route (sourced by grt.tcl, grt_hold.tcl and eco.tcl).
# The router assigns layers by via count, and the clock range holds every clock net that drives no
# register. With MIN_CLK_ROUTING_LAYER above M4, zone nets (rule clock_2w2s) are routed as signals
# during each global route, incremental ones included, so that the range holds the trunk alone.
if {$::env(MIN_CLK_ROUTING_LAYER) ne "M4" && [info commands ::recon_global_route] eq ""} {
  rename ::global_route ::recon_global_route
  proc ::global_route {args} {
    set zone_nets {}
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {[$net getSigType] eq "CLOCK" && $rule ne "NULL" && [$rule getName] eq "clock_2w2s"} {
        $net setSigType SIGNAL
        lappend zone_nets $net
      }
    }
    set failed [catch {::recon_global_route {*}$args} message]
    foreach net $zone_nets {
      $net setSigType CLOCK
    }
    if {$failed} {
      error $message
    }
  }
}
