# Timing ECO capture_timing on release 1.1's routed database: hold in mode capture at one corner
# in each session (ECO_PHASE = capture), then hold in mode func at FF and the routing
# (ECO_PHASE = func). A session holds one mode and one corner, since the timer here gives no slack
# with two modes read. The first session (ECO_FIRST = 1) records the start state.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "capture_timing_eco: $name is not set"
  }
  return $::env($name)
}

# Libraries of sign-off's timing at the session's corner, since its copies of the sequential cells differ from the kit's
set handle [open [setting ECO_STA_TCL]]
set script [read $handle]
close $handle
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libraries]} {
  error "capture_timing_eco: no library list in [setting ECO_STA_TCL]"
}
foreach file [subst $libraries] {
  read_liberty $file
}

set phase [setting ECO_PHASE]
if {$phase ni {capture func}} {
  error "capture_timing_eco: ECO_PHASE is '$phase', want capture or func"
}
set mode $phase
read_db [setting ECO_DATABASE]
source [setting ECO_RC]
source $::env(PLATFORM_DIR)/fastroute.tcl
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [setting ECO_SPEF]] 1]
read_spef [setting ECO_SPEF]
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
set_propagated_clock [all_clocks]
set_dont_use [setting DONT_USE_CELLS]

proc timing_line {label} {
  set hold [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  puts [format "ECO %s %s: hold %.1f ps (%d misses), setup %.1f ps (%d misses)" $label $::mode \
    [expr {$hold * 1e12}] [sta::endpoint_violation_count min] [expr {$setup * 1e12}] \
    [sta::endpoint_violation_count max]]
}
timing_line start

set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Start state, from release 1.1's database in the first session: every cell's place and size and
# every net's pins
set cells_here [dict create]
foreach inst [$block getInsts] {
  dict set cells_here [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {[setting ECO_FIRST]} {
  set start_cells $cells_here
  set start_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set start_nets [$net getName] [net_pins $net]
    }
  }
  set handle [open [setting ECO_STATE] w]
  puts $handle [list $start_cells $start_nets]
  close $handle
  set removed_fill [list]
} else {
  set handle [open [setting ECO_STATE]]
  lassign [read $handle] start_cells start_nets
  close $handle
  set handle [open [setting ECO_REMOVED_FILL]]
  set removed_fill [split [string trim [read $handle]] "\n"]
  close $handle
}
set new_cells [dict create]

global_route -start_incremental
source [file join [file dirname [info script]] eco_sites.tcl]

# Hold in this session's mode and corner. Buffers go next to the endpoint that they delay, in the free
# site nearest to where the repair put them, inside the endpoint's fence where it has one.
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -verbose
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_here [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
set fill_before [llength $removed_fill]
set fence_list [fences]
free_sites $buffers
set die_width [[$block getDieArea] xMax]
dict for {name inst} $buffers {
  lassign [$inst getLocation] x y
  set fence [fence_at $x $y]
  if {$fence ne ""} {
    lassign $fence region fx0 fy0 fx1 fy1
    [lindex [$region getGroups] 0] addInst $inst
    take_site $inst $x $y [list $fx0 $fy0 $fx1 $fy1] 1
  } else {
    take_site $inst $x $y [list 0 [expr {$y - 3000}] $die_width [expr {$y + 3000}]] 0
  }
}
puts "ECO: [dict size $buffers] hold buffers in mode $mode, [expr {[llength $removed_fill] - $fill_before}] fill cells removed for them"
place_new
timing_line repaired

# A capture session ends with its global routes
if {$phase eq "capture"} {
  global_route -end_incremental
  set handle [open [setting ECO_REMOVED_FILL] w]
  puts $handle [join $removed_fill "\n"]
  close $handle
  write_db [setting ECO_OUT]
  exit
}

# Start cells must stand where they stood, in their sizes
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {[$inst getLocation] ne $location} {
    puts "ECO: start cell $name moved from $location to [$inst getLocation]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "ECO: start cell $name resized from $master to [[$inst getMaster] getName]"
    incr resized
  }
}

# Nets whose pins changed are routed again, and only those
set touched [list]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
global_route -end_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route again"
set touched_names [lsort [lmap net $touched {$net getName}]]
detailed_route -output_drc [setting ECO_REPORTS]/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement [setting FILL_CELLS]
global_connect
check_placement
write_db [setting ECO_OUT]

# Figures of the ECO. Fill cells are counted apart, since filler_placement may reuse the names of
# removed ones.
set logic_added 0
set filled 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    if {![dict exists $start_cells [$inst getName]] || [lindex [dict get $start_cells [$inst getName]] 0] ne [$inst getLocation]} {
      incr filled
    }
  } elseif {![dict exists $start_cells [$inst getName]]} {
    incr logic_added
  }
}
set handle [open [setting ECO_FIGURES] w]
puts $handle "cells_added $logic_added"
puts $handle "fill_removed [llength $removed_fill]"
puts $handle "fill_added $filled"
puts $handle "cells_moved $moved"
puts $handle "cells_resized $resized"
puts $handle "nets_rerouted [llength $touched]"
close $handle
set handle [open [setting ECO_TOUCHED] w]
puts $handle [join $touched_names "\n"]
close $handle
set handle [open [setting ECO_REMOVED_FILL] w]
puts $handle [join $removed_fill "\n"]
close $handle
puts "ECO: cells_added $logic_added, cells_moved $moved, cells_resized $resized, nets_rerouted [llength $touched], fill cells: [llength $removed_fill] removed, $filled placed"
