# Keep-outs of the compact variant: a hard blockage over each bank and its
# halo, as in the base floorplan, made once ORFS's macro placer has run

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    utl::error FLW 146 "Keep-outs: [$inst getName] has no halo"
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] \
    [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]
}
