read_db $::env(ODB)
write_abstract_lef $::env(LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# layers in use, as the abstract found them
set file [open $::env(LEF)]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "lef: no obstruction in $::env(LEF)"
}
set layers [lsort -unique [regexp -all -inline {LAYER \S+} [string range $text {*}$span]]]
set layers [lmap entry $layers { lindex $entry 1 }]

# pin shapes by layer, each grown by the spacing that a wire of its size needs
set openings [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      set space [$layer getSpacing $width $length]
      dict lappend openings [$layer getName] [list \
        [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
        [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
    }
  }
}

# the die less the openings, in vertical slabs, a slab joined to the next where its free spans repeat
proc free_spans {openings x0 x1 y0 y1} {
  set taken {}
  foreach box $openings {
    lassign $box left bottom right top
    if {$left < $x1 && $right > $x0} {
      lappend taken [list $bottom $top]
    }
  }
  set spans {}
  set y $y0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span bottom top
    if {$bottom > $y} {
      lappend spans [list $y $bottom]
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < $y1} {
    lappend spans [list $y $y1]
  }
  return $spans
}

proc obstruction {openings die} {
  set xs [list [$die xMin] [$die xMax]]
  foreach box $openings {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set boxes {}
  set start [lindex $xs 0]
  set previous [free_spans $openings [lindex $xs 0] [lindex $xs 1] [$die yMin] [$die yMax]]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [lindex $xs $i]
    set spans ""
    if {$i + 1 < [llength $xs]} {
      set spans [free_spans $openings $x [lindex $xs [expr {$i + 1}]] [$die yMin] [$die yMax]]
    }
    if {$spans eq $previous} continue
    foreach span $previous {
      lappend boxes [list $start [lindex $span 0] $x [lindex $span 1]]
    }
    set start $x
    set previous $spans
  }
  return $boxes
}

set lines [list "  OBS"]
foreach name $layers {
  set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[dict exists $openings $name]} {
    set boxes [obstruction [dict get $openings $name] $die]
  }
  lappend lines "    LAYER $name ;"
  foreach box $boxes {
    lappend lines "      RECT [join [lmap value $box { format %.3f [expr {double($value) / $dbu}] }]] ;"
  }
  puts "lef: $name obstructed in [llength $boxes] rectangles"
}
lappend lines "  END"

set file [open $::env(LEF) w]
puts -nonewline $file [string replace $text [expr {[lindex $span 0] + 1}] [expr {[lindex $span 1] - 1}] [join $lines \n]]
close $file
