# SCAN FLOPS
# Swapped before the outline is sized, so the wider scan flops count.
source $::env(RECON_FLOW)/scan_swap.tcl

# OUTLINE
# The core was sized at RTL freeze as a 2:1 outline that the cells and macros filled to
# RECON_UTILIZATION at the start of placement, and RECON_CORE_SIZE holds it since. Without it the
# outline follows the netlist. The taps, added later, put about 0.4 points on top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {[info exists ::env(RECON_CORE_SIZE)] && $::env(RECON_CORE_SIZE) ne ""} {
  lassign $::env(RECON_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {$used / ($::env(RECON_UTILIZATION) / 100.0)}]
  set core_height [expr {round(sqrt($core_area / 2) / $row_height) * $row_height}]
  set core_width [expr {round(2 * $core_height / $site_width) * $site_width}]
}
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)
utl::info FLW 905 [format "core %.2f x %.2f um for %.0f um2 of cells and macros" $core_width $core_height $used]

# CONSTRAINT CHECK
source $::env(RECON_FLOW)/constrained.tcl
require_constrained floorplan
