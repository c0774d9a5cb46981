proc placed_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    incr count
  return $count
}

puts [placed_cells [ord::get_db_block]]
