# The column fence only steers global placement. Buffers, ties and lockup latches added after it lie
# inside the fence without belonging to it, and legalization would fail on them, so it is removed here.
set block [ord::get_db_block]
set group [$block findGroup stage1_column]
if {$group ne "NULL"} {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
