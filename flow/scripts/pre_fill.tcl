# Before the fillers: the partial blockages beside the macro pin edges have served the
# placement, and fillers must cover the rows under them too, or the n-well of a row breaks
# there and the rest of the row loses its taps at the row ends.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "pre_fill: $removed placement blockages removed"
