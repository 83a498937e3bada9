# Parasitic annotation of a loaded design: every driver whose net has a load must carry the
# extraction that was read. A database whose names differ from the extraction's (the flow's
# database escapes a '/' inside a flat name, sign-off's export does not) leaves those nets
# without wires, and the timing then reads them as ideal.
#
# annotation_failures returns one line for each driver that breaks this, and for each line of the
# timer's report that can't be read; an empty list is a pass. Drivers whose net has no load (unused
# inputs, dummy clock loads) carry no wire in the extraction and are let through.

proc annotation_failures {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set failures {}
  set counts {}
  set listed {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      dict set counts full $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      # a load pin without wire under the partially annotated driver above
      lappend failures "load pin $name has no extracted wire"
    } else {
      lappend failures "unread line of report_parasitic_annotation: '$line'"
    }
  }
  if {![dict exists $counts full] || ![dict exists $counts partial]} {
    lappend failures "report_parasitic_annotation gave no driver counts"
    return $failures
  }
  if {[dict get $counts partial] != 0} {
    lappend failures "[dict get $counts partial] drivers are partially annotated"
  }
  if {[llength $listed] != [dict get $counts full] + [dict get $counts partial]} {
    lappend failures "report_parasitic_annotation lists [llength $listed] drivers against its count of [dict get $counts full]"
  }
  foreach name $listed {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins -quiet $name]
    }
    if {[llength $driver] != 1} {
      lappend failures "unannotated driver $name is not a port or pin of the design"
      continue
    }
    # The net's loads from the database: instance inputs and output ports
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
      set term [[ord::get_db_block] findITerm $name]
    }
    if {$term eq "NULL"} {
      lappend failures "unannotated driver $name is not in the database"
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      lappend failures "driver $name has no extracted wire and drives $loads loads"
    }
  }
  return $failures
}
