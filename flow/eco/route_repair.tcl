# Repair of the router's last violations on a routed database (the ECO's last stage). The router's
# report lists each violation with the nets at its source and its box. The wires of those nets, and
# of the small signal nets on the pins of every cell within REPAIR_REACH um of its box, are removed,
# and the router takes them again with the rest of the block's wiring held. A report without
# violations leaves the database as it is. The stage stops if a violation names no net that it can
# remove, or if the report has a line that it does not read.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_repair: $name is not set"
  }
  return $::env($name)
}

set reach [setting REPAIR_REACH]
set handle [open [setting REPAIR_DRC]]
set lines [split [read $handle] \n]
close $handle

# Violations: type, source nets, box and layer
set violations {}
set current {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    if {$current ne {}} {
      lappend violations $current
    }
    set current [dict create type $type nets {} box {} layer {}]
  } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
    # Read as text, not as a Tcl list, so that escaped names keep their backslashes
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      dict lappend current nets $name
    }
  } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
               $line -> x1 y1 x2 y2 layer]} {
    dict set current box [list $x1 $y1 $x2 $y2]
    dict set current layer $layer
  } else {
    error "route_repair: unread line in [setting REPAIR_DRC]: $line"
  }
}
if {$current ne {}} {
  lappend violations $current
}
puts "REPAIR: [llength $violations] violations in the router's report"

read_db [setting REPAIR_DATABASE]
if {[llength $violations] == 0} {
  write_db [setting REPAIR_OUT]
  exit 0
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc find_signal_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Nets named by the violations
set chosen [dict create]
set windows {}
foreach violation $violations {
  set named 0
  foreach name [dict get $violation nets] {
    set net [find_signal_net $block $name]
    if {$net eq "NULL"} {
      error "route_repair: net $name of a [dict get $violation type] violation is not in the database"
    }
    if {[$net isSpecial]} {
      continue
    }
    dict set chosen [$net getName] 1
    incr named
  }
  if {$named == 0} {
    error "route_repair: the [dict get $violation type] violation at [dict get $violation box] names no signal net"
  }
  lassign [dict get $violation box] x1 y1 x2 y2
  set layer [$tech findLayer [dict get $violation layer]]
  if {$layer eq "NULL"} {
    error "route_repair: layer [dict get $violation layer] is not in the technology"
  }
  lappend windows [list [$layer getName] \
    [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
    [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  puts "REPAIR violation: [dict get $violation type] on [dict get $violation layer] at [dict get $violation box], nets [dict get $violation nets]"
}

# Nets on the pins of every cell within the reach of a violation's box, but for clock nets and
# nets of more than REPAIR_MAX_PINS pins, whose routes the timing rests on
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach window $windows {
    lassign $window wlevel wx1 wy1 wx2 wy2
    if {[$box xMax] >= $wx1 && [$box xMin] <= $wx2 && [$box yMax] >= $wy1 && [$box yMin] <= $wy2} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] > [setting REPAIR_MAX_PINS]} {
      continue
    }
    dict set chosen [$net getName] 1
  }
}
set names [lsort [dict keys $chosen]]
puts "REPAIR: [llength $names] nets to route again, from [lindex $names 0] to [lindex $names end]"

source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
foreach name [dict keys $chosen] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [setting REPAIR_REPORT] -droute_end_iter 64 -verbose 1
filler_placement [setting FILL_CELLS]
global_connect
check_placement
write_db [setting REPAIR_OUT]
