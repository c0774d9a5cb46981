namespace eval cells {
  proc placed {block} {
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst isPlaced]} {
        incr count
      }
    }
    return $count
  }
  proc report {name cells} {
    puts [format {%-8s %d cells [%s]} $name [llength $cells] [placed [ord::get_db_block]]]
  }
}

proc report_group {name cells} {
  cells::report $name $cells
}
rename report_group report_group_cells

# words that would name no command if they were read as calls
set groups {
  mixer_cells {u_mix*}
  filter_cells {u_cic* u_fir*}
}
set limits [dict create slow_corner 1.12 fast_corner 0.88]
set format_text "%s \[not_a_command\] %d"

foreach {name pattern} $groups {
  report_group_cells $name [get_cells -quiet $pattern]
}
dict for {corner scale} $limits {
  switch -glob -- $corner {
    slow* {
      puts "$corner [expr {$scale * [llength [dict keys $limits]]}]"
    }
    default {
      catch {report_group_cells $corner {}} message
    }
  }
}
if {[catch {open missing.txt} channel]} {
  puts [format $format_text missing 0]
} elseif {[llength $groups] > 0} {
  close $channel
} else {
  $channel configure -blocking 0
}
