# Hold ECO on the routed database: shift-mode hold at the fast corner (own stage, one corner loaded)

# Sign-off found hold misses of up to 13 ps in mode shift at FF and TT, at AXI inputs and at the
# first synchronizer stages, which the flow's constraints (mode func with scan_en free) do not
# time. Hold buffers go in with a margin, and only the nets that they touch are routed again.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_eco: $name is not set"
  }
  return $::env($name)
}

# The libraries are the ones that sign-off read for this mode and corner, since its copies of the
# sequential cells differ from the kit's.
set handle [open [setting ECO_STA_TCL]]
set script [read $handle]
close $handle
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libraries]} {
  error "hold_eco: no library list in [setting ECO_STA_TCL]"
}
foreach file [subst $libraries] {
  read_liberty $file
}
read_db [setting ECO_ODB]
source [setting ECO_RC]
source $::env(PLATFORM_DIR)/fastroute.tcl
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [setting ECO_SPEF]] 1]
read_spef [setting ECO_SPEF]
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
set_propagated_clock [all_clocks]
set_dont_use [setting DONT_USE_CELLS]

report_worst_slack -min
puts "Hold misses before the ECO: [sta::endpoint_violation_count min]"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -verbose
detailed_placement

# Wires of every net on a new or moved cell are removed, so the router takes them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The nets of a cell, signal nets only
proc nets_of {inst nets_name} {
  upvar 1 $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $touched
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# A cell beside a new or moved one can lose the access point of a pin whose net keeps its old wire,
# and the router then stops with DRT-1231 once it reaches that net. Each such cell's nets lose their
# wires too and the router runs again, up to three more times.
for {set attempt 1} {1} {incr attempt} {
  set log [setting ECO_REPORTS]/eco_route_$attempt.log
  log_begin $log
  set failed [catch {
    detailed_route -output_drc [setting ECO_REPORTS]/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  log_end
  if {!$failed} {
    break
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "hold_eco: detailed routing failed: $message"
  }
  set again [dict create]
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last "/" $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "hold_eco: no instance $name for pin $pin"
    }
    nets_of $inst again
  }
  puts "ECO: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without an access point,\
    [dict size $again] more nets to route again"
  global_route -start_incremental
  destroy_wires $again
  global_route -end_incremental
}

filler_placement [setting FILL_CELLS]
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -min
puts "Hold misses after the ECO, before extraction: [sta::endpoint_violation_count min]"

write_db [setting ECO_OUT]
