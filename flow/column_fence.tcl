# Without a fence, timing-driven global placement pulls the column transform out of stage 1 and spreads
# a whole combine unit across the die. The strip of 20 um left at the west edge keeps room for the port
# registers and the dequantizer, because a fence shuts every other cell out of its area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set transpose_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set transpose_left [expr {min($transpose_left, [[$inst getBBox] xMin])}]
  }
}
set port_strip [expr {round(20 * $dbu)}]

set region [odb::dbRegion_create $block stage1_column]
odb::dbBox_create $region [expr {[$core xMin] + $port_strip}] [$core yMin] $transpose_left [$core yMax]
set group [odb::dbGroup_create $region stage1_column]
foreach inst [$block getInsts] {
  if {[string match u_transform/u_column/* [$inst getName]]} {
    $group addInst $inst
  }
}
utl::info FLW 965 "column fence: [llength [$group getInsts]] instances"
