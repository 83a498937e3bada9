# Liberty models of the hand-off: the forwarded arcs merged into a model, the early model, or a copy without one arc

proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Start and end of the group whose header starts at start
proc group_span {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set at $open} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $at]
        }
      }
    }
  }
  error "models_liberty: unbalanced group at $start"
}

proc pin_span {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "models_liberty: no pin $pin"
  }
  return [group_span $text $start]
}

# Timing groups of a pin group, each as {text type related}
proc timing_groups {group} {
  set found {}
  set at 0
  while {[set at [string first "timing()" $group $at]] >= 0} {
    lassign [group_span $group $at] start end
    set timing [string range $group $start $end]
    set type ""
    set related ""
    regexp {timing_type : (\w+);} $timing -> type
    regexp {related_pin : "([^"]*)";} $timing -> related
    lappend found [list $timing $type $related]
    set at [expr {$end + 1}]
  }
  return $found
}

proc table {timing name} {
  set start [string first "$name\(" $timing]
  if {$start < 0} {
    error "models_liberty: no $name table"
  }
  lassign [group_span $timing $start] start end
  set text [string range $timing $start $end]
  regexp {values\("([^"]*)"\)} $text -> values
  foreach value [split [string map {" " ""} $values] ,] {
    if {![string is double -strict $value] || $value < 0 || $value > 1e4} {
      error "models_liberty: $name holds $value ps"
    }
  }
  return $text
}

# The model writer gives the clock port a rising-edge and a falling-edge arc from the mode's clock,
# each with one meaningful table. Through the divider gate the port follows the clock, so the two
# make one positive unate arc, along which the integrator's timer carries the clock.
proc forwarded_clock {group port} {
  set edges {}
  set clocks {}
  foreach entry [timing_groups $group] {
    lassign $entry timing type related
    dict set edges $type $timing
    lappend clocks $related
  }
  if {[lsort [dict keys $edges]] ne {falling_edge rising_edge} || [llength [lsort -unique $clocks]] != 1} {
    error "models_liberty: $port has arcs [dict keys $edges] from [lsort -unique $clocks], not one rising and\
      one falling edge arc from one clock"
  }
  set rise [dict get $edges rising_edge]
  set fall [dict get $edges falling_edge]
  set indent "\n      "
  set arc [join [list "timing() \{" "  related_pin : \"[lindex $clocks 0]\";" "  timing_sense : positive_unate;" \
    "  timing_type : combinational;" "  [table $rise cell_rise]" "  [table $rise rise_transition]" \
    "  [table $fall cell_fall]" "  [table $fall fall_transition]" "\}"] $indent]
  set head [string range $group 0 [expr {[string first "timing()" $group] - 1}]]
  return "$head$arc\n    \}"
}

proc check_arcs {group pin} {
  set types [lmap entry [timing_groups $group] { lindex $entry 1 }]
  if {[regexp {direction : input;} $group]} {
    set needed {setup_rising hold_rising}
  } else {
    set needed {rising_edge}
  }
  foreach type $needed {
    if {$type ni $types} {
      error "models_liberty: $pin has no $type arc (only [join $types {, }])"
    }
  }
}

proc merge {base_file forward_file out clock_port patterns constant note} {
  set text [file_text $base_file]
  set forward [file_text $forward_file]

  # Templates of the forwarded model under their own names
  set renames {}
  if {$forward_file ne $base_file} {
    set definitions {}
    foreach {match name} [regexp -all -inline {lu_table_template\((\w+)\)} $forward] {
      lassign [group_span $forward [string first $match $forward]] start end
      lappend renames $name forward_$name
      lappend definitions [string map [list "($name)" "(forward_$name)"] [string range $forward $start $end]]
    }
    set cell [string first "cell (" $text]
    set text "[string range $text 0 [expr {$cell - 1}]][join $definitions \n\n]\n\n  [string range $text $cell end]"
  }

  set pins {}
  foreach {match pin} [regexp -all -inline {pin\("([^"]+)"\)} $forward] {
    foreach pattern $patterns {
      if {$pin ne $clock_port && [string match $pattern $pin]} {
        lappend pins $pin
        break
      }
    }
  }
  if {![llength $pins]} {
    error "models_liberty: no pin of $forward_file matches $patterns"
  }
  foreach pin [concat $pins [list $clock_port]] {
    lassign [pin_span $forward $pin] start end
    set group [string range $forward $start $end]
    if {$pin eq $clock_port} {
      set group "/* $clock_port: $note */\n    [forwarded_clock $group $pin]"
    } elseif {$pin in $constant} {
      if {[llength [timing_groups $group]]} {
        error "models_liberty: $pin is listed as tied to a constant but has arcs"
      }
    } else {
      check_arcs $group $pin
    }
    set group [regsub -all {\m(template_\d+)\M} $group {forward_\1}]
    if {![llength $renames]} {
      set group [string map {forward_template_ template_} $group]
    }
    lassign [pin_span $text $pin] start end
    set text [string replace $text $start $end $group]
  }

  if {![regexp -indices {comment\s*: "[^"]*";} $text span] || [string first "*/" $note] >= 0} {
    error "models_liberty: $base_file has no library comment, or the note can't be a comment"
  }
  set text [string replace $text {*}$span "comment : \"[string map {\" '} $note]\";"]
  write_text $out $text
  puts "models_liberty: $out, [llength $pins] pins from [file tail $forward_file], $clock_port combinational"
}

proc drop {model out pin type} {
  set text [file_text $model]
  lassign [pin_span $text $pin] start end
  set group [string range $text $start $end]
  foreach entry [timing_groups $group] {
    lassign $entry timing found
    if {$found eq $type} {
      set at [string first $timing $group]
      set group [string replace $group $at [expr {$at + [string length $timing] - 1}] ""]
      write_text $out [string replace $text $start $end $group]
      puts "models_liberty: $out, $pin without its $type arc"
      return
    }
  }
  error "models_liberty: $pin has no $type arc"
}

# The model of the timer's min analysis: every clock-to-output table, and the forwarded clock's arc,
# moved by the early arrival less the late one at that port, measured in the session that wrote the
# model
proc early {model offsets_file out} {
  set text [file_text $model]
  set offsets {}
  foreach line [split [string trim [file_text $offsets_file]] \n] {
    lassign [split $line \t] pin rise fall
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise > 0 || $fall > 0} {
      error "models_liberty: unusable offsets '$line' in $offsets_file"
    }
    dict set offsets $pin [list $rise $fall]
  }
  set moved 0
  foreach {match pin} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
    lassign [pin_span $text $pin] start end
    set group [string range $text $start $end]
    set changed 0
    foreach entry [timing_groups $group] {
      lassign $entry timing type
      if {$type ni {rising_edge combinational} || ($type eq "combinational" && ![dict exists $offsets $pin])} continue
      if {![dict exists $offsets $pin]} {
        error "models_liberty: $pin has a clock-to-output arc but no early offset"
      }
      set early $timing
      foreach name {cell_rise cell_fall} offset [dict get $offsets $pin] {
        set table [table $timing $name]
        regexp {values\("([^"]*)"\)} $table -> values
        set shifted [join [lmap value [split [string map {" " ""} $values] ,] {
          format %.5f [expr {$value + $offset}] }] ,]
        set early [string map [list $table [string map [list $values $shifted] $table]] $early]
      }
      set group [string map [list $timing $early] $group]
      set changed 1
    }
    if {$changed} {
      set text [string replace $text $start $end $group]
      incr moved
    }
  }
  if {![regsub {library \((\w+)\)} $text {library (\1_early)} text]} {
    error "models_liberty: $model has no library group"
  }
  write_text $out $text
  puts "models_liberty: $out, $moved output pins with early clock-to-output"
}

set command [lindex $argv 0]
switch -- $command {
  merge { merge {*}[lrange $argv 1 end] }
  early { early {*}[lrange $argv 1 end] }
  drop { drop {*}[lrange $argv 1 end] }
  default { error "models_liberty: unknown command '$command'" }
}
