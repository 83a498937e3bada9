# Hand-off views of the routed block: the abstract LEF, or the Liberty timing model of one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
  return $::env($name)
}

set view [setting VIEW_KIND]
read_db [setting VIEW_ODB]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [setting VIEW_OUT]
  exit
}

# One corner a session: with several corners loaded, a generated clock's latency mixes them.
foreach file [setting VIEW_LIBERTY] {
  read_liberty $file
}

# The delivered constraints of the corner, without the boundary driver
set ::sardoal_timing_view 1
read_sdc [setting VIEW_SDC]
read_spef [setting VIEW_SPEF]
write_timing_model -library_name sardoal_dpd_[setting VIEW_CORNER] -cell_name sardoal_dpd [setting VIEW_OUT]
