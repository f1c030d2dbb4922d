# Fails when a SPEF left more than a small share of the net drivers without parasitics. A SPEF read onto
# the flat database misses every name that holds a hierarchy separator, and the timing then runs on bare
# pins without a word.
proc require_annotation {{limit_pct 1.0}} {
  with_output_to_variable report { report_parasitic_annotation }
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
}
