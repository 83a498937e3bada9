# Hold repair at the fast corner alone, between the tree and global routing (own stage)

# With both corners loaded, a generated clock takes the slow corner's latency up to its gate at the
# fast corner too. The flow then saw 3,353 hold misses down to -142 ps, where the fast corner alone
# has 534 down to -23 ps, and buffered them all. Hold is therefore repaired here, one corner
# loaded, and global routing repairs setup at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(SARDOAL_FLOW_SDC)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min
puts "Hold misses before repair: [sta::endpoint_violation_count min]"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
puts "Hold misses after repair: [sta::endpoint_violation_count min]"

write_db $::env(RESULTS_DIR)/4_cts.odb
