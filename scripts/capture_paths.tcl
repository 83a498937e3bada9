# Capture-mode paths of the routed block at one corner, by the func clock trees at each end

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CAPTURE_CORNER]
set odb_file [setting CAPTURE_ODB]
set spef_file [setting CAPTURE_SPEF]
set sdc_file [setting CAPTURE_SDC]
set liberty_files [setting CAPTURE_LIBERTY]
set result_file [setting CAPTURE_RESULT]
set margin_ps [setting CAPTURE_MARGIN 20]
set path_limit [setting CAPTURE_PATHS 200000]
set started [clock milliseconds]

set failures 0

proc fail {figure detail} {
  puts "FAIL $::corner $figure: $detail"
  incr ::failures
}

proc stop {figure reason} {
  fail $figure $reason
  puts "capture_paths: stopped at $::corner"
  exit 1
}

# Inputs
if {$corner ni {SS TT FF}} {
  stop inputs "CAPTURE_CORNER is '$corner', want SS, TT or FF"
}
foreach {name path} [list CAPTURE_ODB $odb_file CAPTURE_SPEF $spef_file CAPTURE_SDC $sdc_file] {
  if {$path eq "" || ![file readable $path]} {
    stop inputs "$name: no readable file '$path'"
  }
}
if {$result_file eq ""} {
  stop inputs "CAPTURE_RESULT names no result file"
}
if {![llength $liberty_files]} {
  stop inputs "CAPTURE_LIBERTY names no Liberty file"
}
file delete -force $result_file

# Design, parasitics and constraints, in sign-off's order: the port budgets refer to the register
# nearest the mean clock arrival, which the SDC finds with the parasitics read.
# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips.
suppress_message STA 1212
if {[catch {
  foreach path $liberty_files {
    read_liberty $path
  }
  read_db $odb_file
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  source [file join [file dirname [info script]] annotation_check.tcl]
  set unannotated [annotation_failures]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
} message]} {
  stop "reading the design" $message
}
# The extraction must name the database's nets: sign-off's export, not the flow's file, whose
# names escape a '/' inside a flat name.
if {[llength $unannotated]} {
  foreach line [lrange $unannotated 0 19] {
    fail parasitics $line
  }
  stop parasitics "[llength $unannotated] failures of the annotation of $spef_file on $odb_file"
}
if {[llength [all_clocks]] != 2 || ![llength [get_clocks -quiet clk_scan]]} {
  stop clocks "want clk_scan and axi_aclk alone, found [lmap clock [all_clocks] {get_name $clock}]"
}

# Func clock tree of each clock pin
source [file join [file dirname [info script]] clock_trees.tcl]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Class of one end of a path: the func tree of its clock pin, or the port
proc end_class {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return port
  }
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  if {[get_property $pin is_clock]} {
    return [tree_of_pin $pin]
  }
  # A path can start at a register's output, where the timer starts it from the output pin
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
      return [tree_of_pin $other]
    }
  }
  error "path end $name is neither a port nor on a clocked cell"
}

# Insertion delay of each tree under clk_scan, early and late, from the port
proc sink_latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "no $side arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

set latencies [dict create]
set handle [open $result_file w]
puts $handle [join [list corner $corner [file normalize $odb_file]] "\t"]
if {[catch {
  foreach pin [all_registers -clock_pins] {
    set tree [tree_of_pin $pin]
    foreach side {min max} {
      set value [sink_latency $pin $side]
      dict lappend latencies "$tree $side" $value
    }
  }
} message]} {
  close $handle
  stop insertion $message
}
foreach key [lsort [dict keys $latencies]] {
  set values [lsort -real [dict get $latencies $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [list insertion {*}$key [llength $values] [format %.1f [lindex $values 0]] \
    [format %.1f $mean] [format %.1f [lindex $values end]]]
  puts $handle [join $line "\t"]
  puts "INFO $corner insertion [lindex $key 0] [lindex $key 1]: [llength $values] sinks, min [lindex $line 4] mean [lindex $line 5] max [lindex $line 6] ps"
}

# Every timed endpoint with its worst path, by class. The endpoints below the margin are listed.
foreach side {min max} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set ends [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 \
    -sort_by_slack -unique_paths_to_endpoint]
  if {[llength $ends] >= $path_limit} {
    fail $check "[llength $ends] endpoints reach the limit of $path_limit"
  }
  set classes [dict create]
  foreach end $ends {
    if {[catch {
      set endpoint [get_property $end endpoint]
      if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
        set to port
      } else {
        set to [end_class [get_property $end endpoint_clock_pin]]
      }
      set class "[end_class [get_property $end startpoint]] $to"
    } message]} {
      close $handle
      stop $check $message
    }
    set slack [$end slack]
    dict lappend classes $class $slack
    if {$slack * 1e12 < $margin_ps} {
      puts $handle [join [list path $check {*}$class [ps $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]] "\t"]
    }
  }
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    set worst [tcl::mathfunc::min {*}$slacks]
    set near 0
    set misses 0
    foreach slack $slacks {
      if {$slack * 1e12 < $margin_ps} {
        incr near
      }
      if {$slack < 0} {
        incr misses
      }
    }
    puts $handle [join [list class $check {*}$class [llength $slacks] $near $misses [ps $worst]] "\t"]
    puts "INFO $corner $check [lindex $class 0] to [lindex $class 1]: [llength $slacks] endpoints, $near below $margin_ps ps, $misses below 0, worst [ps $worst] ps"
  }
  puts "INFO $corner $check: worst [ps [sta::worst_slack_cmd $side]] ps over [llength $ends] endpoints"
}

# The worst hold paths in full
sta::redirect_file_begin [file rootname $result_file].paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# scan_en's own distribution. Capture holds scan_en at 0 by case analysis, and the test protocol
# changes it while clk_scan is low, with no clk_scan edge until at least one full period later
# (Sardoal-DPD integration notes, section Scan capture). Here the case analysis is lifted and scan_en
# is launched at the falling edge before each rising edge, at the reference register of the other
# ports, so its paths to the scan flops' enables get half a period for setup where the protocol gives
# a full one, and hold against the rising edge half a period earlier. CAPTURE_SCAN_EN_DELAY (ps)
# moves the launch later, for the bad input.
set scan_en_delay [setting CAPTURE_SCAN_EN_DELAY 0]
if {[catch {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_scan] -clock_fall $scan_en_delay [get_ports scan_en]
} message]} {
  close $handle
  stop scan_en $message
}
foreach side {max min} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count $path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    fail "scan_en $check" "no timed path from scan_en"
    continue
  }
  set slacks [lmap end $ends {$end slack}]
  set worst [tcl::mathfunc::min {*}$slacks]
  set misses [llength [lsearch -all -inline -regexp $slacks {^-}]]
  set first [lindex $ends 0]
  set arrival [ps [$first data_arrival_time]]
  puts $handle [join [list scan_en $check [llength $ends] $misses [ps $worst] \
    [get_full_name [get_property $first endpoint]] $arrival] "\t"]
  puts "INFO $corner scan_en $check: [llength $ends] endpoints, $misses below 0, worst [ps $worst] ps at\
    [get_full_name [get_property $first endpoint]] (data arrival $arrival ps)"
  if {$worst < 0} {
    fail "scan_en $check" "$misses endpoints below 0, worst [ps $worst] ps"
  }
}
sta::redirect_file_begin [file rootname $result_file]_scan_en.paths
report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1
sta::redirect_file_end
close $handle

set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "capture_paths: $failures failures at $corner after $seconds s"
  exit 1
}
puts "capture_paths: done at $corner in $seconds s"
exit 0
