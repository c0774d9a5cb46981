proc placed_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      incr count
    }
  }
  return $count
}

set groups {
  mixer {u_mix*}
  filters {u_cic* u_fir*}
}
foreach {name pattern} $groups {
  report_group_cells $name [get_cells -quiet $pattern]
}
puts "placed: [count_placed_cells [ord::get_db_block]] of [placed_cells [ord::get_db_block]]"
