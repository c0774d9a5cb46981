# The session's own commands are taken before this check defines any, and its procs stay in a namespace of their
# own, so that none of them can stand in for a command of the flow.
set session_commands [info commands]

namespace eval ::tcl_commands {
  variable definitions {}
  variable calls {}
  variable dynamic {}
  variable errors {}
}

proc ::tcl_commands::escaped {text index} {
  set count 0
  while {$index > 0 && [string index $text [expr {$index - 1}]] eq "\\"} {
    incr count
    incr index -1
  }
  return [expr {$count % 2}]
}

proc ::tcl_commands::line_of {text index line} {
  return [expr {$line + [regexp -all "\n" [string range $text 0 [expr {$index - 1}]]]}]
}

# command ranges of a script, comments left out
proc ::tcl_commands::commands {text file line} {
  variable errors
  set ranges {}
  set length [string length $text]
  set separators [regexp -all -inline -indices {[\n;]} $text]
  set i 0
  while {$i < $length} {
    set char [string index $text $i]
    if {[string is space $char] || $char eq ";"} {
      incr i
      continue
    }
    if {$char eq "\\" && [string index $text [expr {$i + 1}]] eq "\n"} {
      incr i 2
      continue
    }

    # a comment runs to a newline that no backslash escapes, whatever braces it holds
    if {$char eq "#"} {
      set end $i
      while {[set end [string first "\n" $text $end]] >= 0 && [escaped $text $end]} {
        incr end
      }
      set i [expr {$end < 0 ? $length : $end + 1}]
      continue
    }

    set end -1
    foreach pair $separators {
      set at [lindex $pair 0]
      if {$at <= $i || [escaped $text $at]} continue
      if {[info complete [string range $text $i [expr {$at - 1}]]]} {
        set end [expr {$at - 1}]
        break
      }
    }
    if {$end < 0} {
      if {![info complete [string range $text $i end]]} {
        lappend errors "$file:[line_of $text $i $line]: incomplete command"
        return $ranges
      }
      set end [expr {$length - 1}]
    }
    lappend ranges [list $i $end]
    set i [expr {$end + 2}]
  }
  return $ranges
}

# word ranges of one command
proc ::tcl_commands::words {text} {
  set ranges {}
  set length [string length $text]
  set spaces [regexp -all -inline -indices {\s} $text]
  set i 0
  while {$i < $length} {
    set char [string index $text $i]
    if {[string is space $char]} {
      incr i
      continue
    }
    if {$char eq "\\" && [string index $text [expr {$i + 1}]] eq "\n"} {
      incr i 2
      continue
    }
    set end [expr {$length - 1}]
    foreach pair $spaces {
      set at [lindex $pair 0]
      if {$at <= $i || [escaped $text $at]} continue
      if {[info complete [string range $text $i [expr {$at - 1}]]]} {
        set end [expr {$at - 1}]
        break
      }
    }
    lappend ranges [list $i $end]
    set i [expr {$end + 1}]
  }
  return $ranges
}

proc ::tcl_commands::braced {word} {
  return [expr {[string index $word 0] eq "\{" && [string index $word end] eq "\}"}]
}

# Ranges of the scripts inside [...] in a word. In an expression a braced part is a literal and is passed over.
proc ::tcl_commands::substitutions {text {expression 0}} {
  set ranges {}
  set length [string length $text]
  set i 0
  while {$i < $length} {
    set char [string index $text $i]
    if {$char eq "\\"} {
      incr i 2
      continue
    }
    if {$char eq "\$" && [string index $text [expr {$i + 1}]] eq "\{"} {
      set close [string first "\}" $text $i]
      set i [expr {$close < 0 ? $length : $close + 1}]
      continue
    }
    if {$expression && $char eq "\{"} {
      set close $i
      while {[set close [string first "\}" $text [expr {$close + 1}]]] >= 0} {
        if {![escaped $text $close] && [info complete [string range $text $i $close]]} break
      }
      set i [expr {$close < 0 ? $length : $close + 1}]
      continue
    }
    if {$char eq "\["} {
      set close $i
      while {[set close [string first "\]" $text [expr {$close + 1}]]] >= 0} {
        if {![escaped $text $close] && [info complete [string range $text $i $close]]} break
      }
      if {$close < 0} {
        return $ranges
      }
      lappend ranges [list [expr {$i + 1}] [expr {$close - 1}]]
      set i [expr {$close + 1}]
      continue
    }
    incr i
  }
  return $ranges
}

proc ::tcl_commands::qualify {name namespace} {
  if {[string match ::* $name]} {
    return [string trimleft $name :]
  }
  if {$namespace eq ""} {
    return $name
  }
  return ${namespace}::$name
}

proc ::tcl_commands::script {text file line namespace} {
  foreach range [commands $text $file $line] {
    lassign $range start end
    command [string range $text $start $end] $file [line_of $text $start $line] $namespace
  }
}

# one command, its name first and then the scripts inside its words
proc ::tcl_commands::command {text file line namespace} {
  variable definitions
  variable calls
  variable dynamic

  set ranges [words $text]
  set words {}
  foreach range $ranges {
    lappend words [string range $text {*}$range]
  }
  set count [llength $words]
  set name [lindex $words 0]
  if {[braced $name]} {
    set name [string range $name 1 end-1]
  } elseif {[string match {"*"} $name] && [string length $name] > 1} {
    set name [string range $name 1 end-1]
  }
  if {[string match {{\*}?*} [lindex $words 0]] || [regexp {[$\[]} $name]} {
    dict incr dynamic $file
    set name ""
  } else {
    lappend calls [list $file $line $name $namespace]
  }

  # roles of the words that are not plain values
  set roles [dict create]
  set body_namespace $namespace
  switch -- [string trimleft $name :] {
    if {
      set i 1
      while {$i < $count} {
        dict set roles $i expression
        incr i
        if {[lindex $words $i] eq "then"} {
          incr i
        }
        dict set roles $i script
        incr i
        if {[lindex $words $i] eq "elseif"} {
          incr i
        } elseif {[lindex $words $i] eq "else"} {
          dict set roles [expr {$i + 1}] script
          break
        } elseif {$i == $count - 1} {
          dict set roles $i script
          break
        } else {
          break
        }
      }
    }
    while {
      dict set roles 1 expression
      dict set roles 2 script
    }
    for {
      dict set roles 1 script
      dict set roles 2 expression
      dict set roles 3 script
      dict set roles 4 script
    }
    foreach - lmap {
      if {$count >= 4} {
        dict set roles [expr {$count - 1}] script
      }
    }
    proc {
      if {$count == 4} {
        set defined [qualify [lindex $words 1] $namespace]
        dict set definitions $defined $file:$line
        set body_namespace [namespace qualifiers ::$defined]
        set body_namespace [string trimleft $body_namespace :]
        dict set roles 3 script
      }
    }
    rename {
      if {$count == 3 && [lindex $words 2] ni {"" {{}} {""}}} {
        dict set definitions [qualify [lindex $words 2] $namespace] $file:$line
      }
    }
    interp {
      if {[lindex $words 1] eq "alias" && $count >= 5} {
        dict set definitions [qualify [lindex $words 3] $namespace] $file:$line
      }
    }
    catch - time {
      dict set roles 1 script
    }
    try {
      dict set roles 1 script
      set i 2
      while {$i < $count} {
        switch -- [lindex $words $i] {
          on - trap {
            dict set roles [expr {$i + 3}] script
            incr i 4
          }
          finally {
            dict set roles [expr {$i + 1}] script
            incr i 2
          }
          default {
            break
          }
        }
      }
    }
    dict {
      switch -- [lindex $words 1] {
        for - map {
          dict set roles 4 script
        }
        update - with {
          dict set roles [expr {$count - 1}] script
        }
      }
    }
    switch {
      set i 1
      while {$i < $count && [string match -* [lindex $words $i]]} {
        set option [lindex $words $i]
        incr i
        if {$option eq "--"} break
        if {$option in {-matchvar -indexvar}} {
          incr i
        }
      }
      incr i
      if {$i == $count - 1} {
        dict set roles $i cases
      } else {
        for {incr i} {$i < $count} {incr i 2} {
          dict set roles $i script
        }
      }
    }
    eval {
      if {$count == 2} {
        dict set roles 1 script
      }
    }
    uplevel {
      if {$count == 2 || $count == 3} {
        dict set roles [expr {$count - 1}] script
      }
    }
    namespace {
      if {[lindex $words 1] eq "eval" && $count == 4} {
        set body_namespace [string trimleft [qualify [lindex $words 2] $namespace] :]
        dict set roles 3 script
      }
    }
    expr {
      for {set i 1} {$i < $count} {incr i} {
        dict set roles $i expression
      }
    }
  }

  # Every word that is not braced is substituted, the command's name included.
  for {set i 0} {$i < $count} {incr i} {
    set word [lindex $words $i]
    set start [lindex $ranges $i 0]
    if {[string match {{\*}?*} $word]} {
      set word [string range $word 3 end]
      incr start 3
    }
    set role [expr {[dict exists $roles $i] ? [dict get $roles $i] : "value"}]
    if {[braced $word]} {
      set inner [string range $word 1 end-1]
      set offset [expr {$start + 1}]
      switch -- $role {
        script {
          script $inner $file [line_of $text $offset $line] $body_namespace
        }
        expression {
          foreach range [substitutions $inner 1] {
            lassign $range first last
            script [string range $inner $first $last] $file [line_of $inner $first [line_of $text $offset $line]] $namespace
          }
        }
        cases {
          cases $inner $file [line_of $text $offset $line] $namespace
        }
      }
      continue
    }
    foreach range [substitutions $word] {
      lassign $range first last
      script [string range $word $first $last] $file [line_of $text [expr {$start + $first}] $line] $namespace
    }
  }
}

# the braced pattern and body list of a switch
proc ::tcl_commands::cases {text file line namespace} {
  set ranges [words $text]
  for {set i 1} {$i < [llength $ranges]} {incr i 2} {
    lassign [lindex $ranges $i] start end
    set body [string range $text $start $end]
    if {[braced $body]} {
      script [string range $body 1 end-1] $file [line_of $text [expr {$start + 1}] $line] $namespace
    }
  }
}

proc ::tcl_commands::read_file {path} {
  variable errors
  if {![file isfile $path]} {
    lappend errors "$path: does not exist"
    return 0
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  script $text $path 1 ""
  return 1
}

# The flow's files are those that OpenROAD runs or sources, the SDCs included. synth.tcl runs in Yosys,
# flat_timing.tcl in OpenSTA, and clock_slew.tcl and rc_correlation.tcl in tclsh. The OpenROAD sessions that those
# two write are data here and are not checked.
set excluded {flow/scripts/synth.tcl flow/checks/flat_timing.tcl flow/checks/clock_slew.tcl flow/checks/rc_correlation.tcl}
if {[info exists ::env(TCL_FILES)] && [string trim $::env(TCL_FILES)] ne ""} {
  set files $::env(TCL_FILES)
} else {
  set files {}
  foreach pattern {flow/scripts/*.tcl flow/handoff/*.tcl flow/checks/*.tcl flow/sdc/*.sdc} {
    foreach path [lsort [glob -nocomplain $pattern]] {
      if {$path ni $excluded} {
        lappend files $path
      }
    }
  }
}

# The SDCs source the sign-off tool's helpers. Only their names are read, and no call in that file is judged.
set sdc_helpers [expr {[info exists ::env(SIGNOFF_SDC)] ? $::env(SIGNOFF_SDC) : "/opt/signoff/sdc.tcl"}]
set read 0
foreach path $files {
  incr read [::tcl_commands::read_file $path]
}
::tcl_commands::read_file $sdc_helpers

# A name is looked up in the namespace of its caller and then globally, as Tcl does. Autoloaded Tcl commands
# (parray and the like) count as well.
set checked 0
set dynamic 0
foreach path $files {
  if {[dict exists $::tcl_commands::dynamic $path]} {
    incr dynamic [dict get $::tcl_commands::dynamic $path]
  }
}
set undefined 0
foreach call $::tcl_commands::calls {
  lassign $call path line name namespace
  if {$path eq $sdc_helpers} continue
  incr checked
  set candidates [list [string trimleft $name :]]
  if {![string match ::* $name] && $namespace ne ""} {
    set candidates [linsert $candidates 0 ${namespace}::$name]
  }
  set found 0
  foreach candidate $candidates {
    set pattern [string map {* \\* ? \\? [ \\[ ] \\] \\ \\\\} $candidate]
    if {[dict exists $::tcl_commands::definitions $candidate] || $candidate in $session_commands
        || [llength [info commands ::$pattern]] || (![string match *::* $candidate] && [auto_load $candidate])} {
      set found 1
      break
    }
  }
  if {!$found} {
    puts "$path:$line: $name is not a command"
    incr undefined
  }
}

foreach error $::tcl_commands::errors {
  puts $error
}
set verdict [expr {$undefined == 0 && [llength $::tcl_commands::errors] == 0 && $read > 0 ? "PASS" : "FAIL"}]
puts "$verdict  tcl commands: $read of [llength $files] files read, $checked commands checked,\
  $dynamic dynamic words skipped, $undefined undefined"
if {$verdict ne "PASS"} {
  exit 1
}
