# Setup repair of the placed database with a margin, ahead of the clock tree

# GRADE_REPAIR_INPUT names the placed database (3_place.odb unless set); the grade's flow gives it
# the detailed placement's own database, so that the stage always starts from placement.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(GRADE_REPAIR_INPUT)]} {
  load_design $::env(GRADE_REPAIR_INPUT) 3_place.sdc
} else {
  load_design 3_place.odb 3_place.sdc
}
estimate_parasitics -placement

set margin $::env(GRADE_REPAIR_MARGIN)
set output $::env(RESULTS_DIR)/$::env(GRADE_REPAIR_OUTPUT)

proc grade_slvt_share {} {
  set total 0
  set fast 0
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match TAPCELL* $cell] || [string match fake* $cell]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $cell]} {
      incr fast
    }
  }
  return [format "%d of %d cells, %.2f%%" $fast $total [expr {100.0 * $fast / $total}]]
}

proc grade_report {label} {
  puts "grade_place_repair $label: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    SLVT [grade_slvt_share]"
}

grade_report before

# Every endpoint below the margin is repaired, since the tree and routing take about 80 ps more from
# the rotator than placement shows.
repair_timing -setup -setup_margin $margin -verbose
grade_report repaired

# SLVT cells that the repair left with slack to spare go back to LVT.
source $::env(SARDOAL_FLOW_DIR)/hooks/vt_recovery.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement
grade_report final

write_db $output
