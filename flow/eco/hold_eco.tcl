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

# Nets on new or moved cells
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

global_route -end_incremental
puts "ECO: [dict size $touched] nets on new or moved cells"

# Routing only the touched nets again stopped twice with DRT-1231 on untouched cells beside them,
# whose pins had no access point left among the old wires. Every signal wire is therefore removed
# and the router takes the whole block again along the global routes.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr signal_nets
}
puts "ECO: $signal_nets nets to route again"
detailed_route -output_drc [setting ECO_REPORTS]/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement [setting FILL_CELLS]
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -min
puts "Hold misses after the ECO, before extraction: [sta::endpoint_violation_count min]"

write_db [setting ECO_OUT]
