# Hand-off views of the routed block: the abstract LEF, or the Liberty timing model of one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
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
set sdc_file [setting VIEW_SDC]
if {[set driverless [optional VIEW_SDC_DRIVERLESS]] ne ""} {
  # The test modes drive their inputs outside the guard, so the copy leaves those lines out.
  set channel [open $sdc_file]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $driverless w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel
  set sdc_file $driverless
}
read_sdc $sdc_file
# The extraction's own hierarchy divider: '/' in the flow's, '|' in sign-off's
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [setting VIEW_SPEF]] 1]
read_spef [setting VIEW_SPEF]
sta::set_path_divider /

set library [optional VIEW_LIBRARY]
if {$library eq ""} {
  set library sardoal_dpd_[setting VIEW_CORNER]
}
if {[optional VIEW_OUT] ne ""} {
  write_timing_model -library_name $library -cell_name sardoal_dpd [setting VIEW_OUT]
}

# Early clock-to-output of every output port against the late one, for the model that serves the
# timer's min analysis. The model writer keeps only the late delay, so a SoC that reads the model
# alone sees hold at the ports it captures later than it is.
if {[set early_out [optional VIEW_EARLY_OUT]] ne ""} {
  # The model writer sets the derates aside, so the offsets are measured without them too.
  unset_timing_derate
  set channel [open $early_out w]
  foreach port [get_ports -filter "direction == output" *] {
    set offsets {}
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -unconstrained \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          set clock [get_property $end startpoint_clock]
          lappend arrivals [expr {$clock eq "NULL" ? "" : [get_name $clock]}] [expr {[$end data_arrival_time] * 1e12}]
        }
      }
      lassign $arrivals late_clock late early_clock early
      if {[llength $arrivals] == 4 && $late_clock ne "" && $late_clock eq $early_clock} {
        lappend offsets [format %.3f [expr {$early - $late}]]
      }
    }
    if {[llength $offsets] == 2} {
      puts $channel [join [list [get_full_name $port] {*}$offsets] \t]
    }
  }

  # A forwarded clock arrives at its port by the clock network, which the path search doesn't report.
  foreach port [get_ports -filter "direction == output" *] {
    set pin [sta::get_port_pin $port]
    if {![sta::is_clock_src $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    set offsets {}
    foreach edge {rise fall} {
      set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      lappend offsets [format %.3f [expr {([$early arrival] - [$late arrival]) * 1e12}]]
    }
    puts $channel [join [list [get_full_name $port] {*}$offsets] \t]
  }
  close $channel
}

if {[optional VIEW_FORWARD_OUT] eq ""} {
  exit
}

# Ports timed against a clock generated inside the block
proc forward_ports {direction} {
  set found {}
  foreach pattern [setting VIEW_FORWARD_PORTS] {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction && ![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend found $port
      }
    }
  }
  return $found
}

# The forwarded model relates these ports to the block's clock port. That holds only if every path
# through them starts or ends at a register on the inner clock, a fixed division of the port's clock.
if {[set inner [optional VIEW_FORWARD_CHECK]] ne ""} {
  set inputs [forward_ports input]
  set outputs [forward_ports output]
  if {![llength $inputs] || ![llength $outputs]} {
    error "write_views: no forwarded inputs or outputs match [setting VIEW_FORWARD_PORTS]"
  }
  # The path ends of one search are gone after the next, so each is read at once.
  set options {-path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
  set registers {}
  foreach {side through} [list endpoint -from startpoint -to] {
    set ports [expr {$side eq "endpoint" ? $inputs : $outputs}]
    foreach end [find_timing_paths $through $ports {*}$options] {
      if {[get_property [get_property $end $side] is_port]} continue
      dict incr registers "$side [get_name [get_property $end ${side}_clock]]"
    }
  }
  puts "write_views: register pins of the forwarded ports by clock: $registers"
  if {[lsort [dict keys $registers]] ne [list "endpoint $inner" "startpoint $inner"]} {
    error "write_views: the forwarded ports reach registers that are not on $inner"
  }
}

foreach clock [setting VIEW_FORWARD_CLOCKS] {
  delete_generated_clock [get_clocks $clock]
}
write_timing_model -library_name ${library}_forward -cell_name sardoal_dpd [setting VIEW_FORWARD_OUT]
