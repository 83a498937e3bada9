# Crossing figures of the routed block at one corner, for doc/crossings.rst

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CROSS_CORNER]
set odb_file [setting CROSS_ODB]
set spef_file [setting CROSS_SPEF]
set sdc_file [setting CROSS_SDC]
set liberty_files [setting CROSS_LIBERTY]
set result_file [setting CROSS_RESULT]
set pairs_file [setting CROSS_PAIRS]
set started [clock milliseconds]

set domains {clk_root clk_div2 clk_div4}
set bounded {{clk_obs clk_div2} {clk_div2 clk_obs}}

# Report lines
set records {}
set failures 0

proc fail {figure detail} {
  puts "FAIL $::corner $figure: $detail"
  incr ::failures
}

proc info_line {figure detail} {
  puts "INFO $::corner $figure: $detail"
}

proc record {args} {
  lappend ::records [join $args "\t"]
}

proc finish {} {
  set seconds [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
  if {$::failures} {
    puts "crossing_table: $::failures failures at $::corner after $seconds s, no result written"
    exit 1
  }
  set handle [open $::result_file w]
  puts $handle [join [list corner $::corner $seconds] "\t"]
  foreach line $::records {
    puts $handle $line
  }
  close $handle
  puts "crossing_table: [llength $::records] records at $::corner in $seconds s"
  exit 0
}

proc stop {figure reason} {
  fail $figure $reason
  finish
}

# Inputs
if {$corner ni {SS FF}} {
  stop inputs "CROSS_CORNER is '$corner', want SS or FF"
}
foreach {name path} [list CROSS_ODB $odb_file CROSS_SPEF $spef_file CROSS_SDC $sdc_file] {
  if {$path eq "" || ![file readable $path]} {
    stop inputs "$name: no readable file '$path'"
  }
}
if {$result_file eq ""} {
  stop inputs "CROSS_RESULT names no result file"
}
if {![llength $liberty_files]} {
  stop inputs "CROSS_LIBERTY names no Liberty file"
}
foreach path $liberty_files {
  if {![file readable $path]} {
    stop inputs "CROSS_LIBERTY: no readable file '$path'"
  }
}
file delete -force $result_file

# Design and constraints
# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips.
suppress_message STA 1212
if {[catch {
  foreach path $liberty_files {
    read_liberty $path
  }
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # The extraction's own hierarchy divider, as sign-off reads it: a flat name may hold a '/'.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  source [file join [file dirname [info script]] annotation_check.tcl]
  set unannotated [annotation_failures]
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
record source $odb_file $spef_file $sdc_file

# Clocks
set missing_clocks {}
foreach clock [concat $domains clk_obs axi_aclk] {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend missing_clocks $clock
  }
}

# Multicycle paths as read
set written [file rootname $result_file].sdc
if {[catch {sta::write_sdc $written} message]} {
  stop "multicycle paths" "writing the constraints as read: $message"
}
set handle [open $written]
set multicycle {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*set_multicycle_path\M} $line]} {
    lappend multicycle $line
  }
}
close $handle
if {[llength $multicycle]} {
  fail "multicycle paths" "[llength $multicycle] in the constraints, which the crossing table assumes to be none: [lindex $multicycle 0]"
}
record multicycle [llength $multicycle]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Macro pins, whose timing rests on the typical-only Liberty of the SRAM macros
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

proc on_macro {pin} {
  if {[is_port $pin]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}]
}

# Latency of the rising clock edge at a clock pin, in seconds, late (max) or early (min).
# The divided clocks' arrivals include their source latency from clk_root's port, so all three
# domains count from the same point.
proc latency {pin side} {
  set key "[get_full_name $pin] $side"
  if {[info exists ::latency_cache($key)]} {
    return $::latency_cache($key)
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "no $side clock arrival at [get_full_name $pin]"
  }
  if {![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
    error "no propagated clock arrival at [get_full_name $pin]: [$path tag]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
  set ::latency_cache($key) $value
  return $value
}

# The clock pin of the register or macro that launches a path, carrying the launch clock
proc launch_clock_pin {start clock} {
  if {[get_property $start is_clock] && [lsearch -exact [clock_names $start] $clock] >= 0} {
    return $start
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
        && [lsearch -exact [clock_names $pin] $clock] >= 0} {
      return $pin
    }
  }
  error "no $clock clock pin at the startpoint [get_full_name $start]"
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Launch and capture edges of one path, from the timer's own report of it
proc path_edges {start end side} {
  set report [file rootname $::result_file].path
  sta::redirect_file_begin $report
  report_checks -from $start -to $end -path_delay $side -format full -digits 3
  sta::redirect_file_end
  set handle [open $report]
  set text [read $handle]
  close $handle
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)\s*$} $text]
  set bound [regexp -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+max_delay\s*$} $text]
  set slack [regexp -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)\s*$} $text]
  if {![llength $slack]} {
    error "unparsed report of [get_full_name $start] to [get_full_name $end]: no slack line"
  }
  set times {}
  foreach {whole time clock} $edges {
    lappend times $clock $time
  }
  return [list $times [lindex $bound 1] [lindex $slack 1]]
}

# A path end as plain values, since every later search frees the timer's path ends:
# {slack startpoint endpoint endpoint_clock_pin is_path_delay}
proc path_values {path_end} {
  set end [get_property $path_end endpoint]
  set end_clock [expr {[is_port $end] ? "" : [get_property $path_end endpoint_clock_pin]}]
  return [list [$path_end slack] [get_property $path_end startpoint] $end $end_clock [$path_end is_path_delay]]
}

# Paths between two clocks, one per endpoint, by kind: data, async (recovery and removal) and port
proc group_ends {from to side} {
  set kinds [dict create data {} async {} port {}]
  set lookups {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set values [path_values $path_end]
    lassign $values slack start end
    set role [$path_end check_role]
    if {[is_port $end]} {
      dict set kinds port [get_full_name $end] $values
    } elseif {$role in {recovery removal}} {
      dict set kinds async [get_full_name $end] $values
    } elseif {[is_port $start]} {
      dict set kinds port [get_full_name $end] $values
      lappend lookups $end
    } else {
      dict set kinds data [get_full_name $end] $values
    }
  }
  # Where the worst path into an endpoint starts at a port, the worst register path is looked up.
  foreach end $lookups {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to $end -path_delay $side \
                        -group_path_count 20 -endpoint_path_count 20] {
      set values [path_values $path_end]
      if {![is_port [lindex $values 1]]} {
        dict set kinds data [get_full_name $end] $values
        break
      }
    }
  }
  return $kinds
}

proc worst {ends} {
  set found ""
  dict for {name values} $ends {
    if {$found eq "" || [lindex $values 0] < [lindex $found 0]} {
      set found $values
    }
  }
  return $found
}

# Worst path of a group on one side: slack, window, launch and capture registers, latency difference
proc describe {values from to side} {
  lassign $values slack start end end_clock
  set start_pin [launch_clock_pin $start $from]
  set difference [expr {[latency $end_clock $side] - [latency $start_pin $side]}]
  lassign [path_edges $start_pin $end $side] edges bound reported
  if {[dict size $edges] != 2 || ![dict exists $edges $from] || ![dict exists $edges $to]} {
    error "unparsed report of [get_full_name $start_pin] to [get_full_name $end]: clock edges '$edges'"
  }
  if {abs($reported - [ps $slack]) > 0.05} {
    error "report of [get_full_name $start_pin] to [get_full_name $end] gives slack $reported, the search [ps $slack]"
  }
  set window [format %.1f [expr {[dict get $edges $to] - [dict get $edges $from]}]]
  set macro [expr {[on_macro $start_pin] || [on_macro $end]}]
  return [list [ps $slack] $window [get_full_name $start_pin] [get_full_name $end] [ps $difference] $macro]
}

# Every register pair of a group: each launch register of the clock in the fan-in of each endpoint
proc pair_range {from ends pairs_handle} {
  set low ""
  set high ""
  set count 0
  set macros 0
  dict for {name values} $ends {
    lassign $values slack start end end_clock
    foreach start [get_fanin -to $end -startpoints_only -flat -trace_arcs enabled] {
      if {[is_port $start] || [lsearch -exact [clock_names $start] $from] < 0} {
        continue
      }
      incr count
      if {[on_macro $start] || [on_macro $end_clock]} {
        incr macros
      }
      foreach side {max min} {
        set difference [expr {[latency $end_clock $side] - [latency $start $side]}]
        if {$low eq "" || $difference < $low} {
          set low $difference
        }
        if {$high eq "" || $difference > $high} {
          set high $difference
        }
      }
      if {$pairs_handle ne ""} {
        puts $pairs_handle "$from\t[get_full_name $start]\t[get_full_name $end_clock]\t[ps [latency $start max]]\t[ps [latency $end_clock max]]"
      }
    }
  }
  return [list $count [ps $low] [ps $high] $macros]
}

set pairs_handle [expr {$pairs_file ne "" ? [open $pairs_file w] : ""}]

# Groups among clk_root, clk_div2 and clk_div4
foreach from $domains {
  foreach to $domains {
    if {$from eq $to} {
      continue
    }
    set group "group $from -> $to"
    set absent [lmap clock [list $from $to] {expr {$clock in $missing_clocks ? $clock : [continue]}}]
    if {[llength $absent]} {
      fail $group "clock [join $absent " and "] not defined by $sdc_file"
      continue
    }
    if {[catch {
      set setup [group_ends $from $to max]
      set hold [group_ends $from $to min]
      set data_ends [lsort -unique [concat [dict keys [dict get $setup data]] [dict keys [dict get $hold data]]]]
      if {![dict size [dict get $setup data]] || ![dict size [dict get $hold data]]} {
        error "no register-to-register path"
      }
      set scan_ends [llength [lsearch -all -glob $data_ends */SI]]
      set macro_ends 0
      foreach values [dict values [dict merge [dict get $setup data] [dict get $hold data]]] {
        incr macro_ends [expr {[on_macro [lindex $values 1]] || [on_macro [lindex $values 2]]}]
      }
      set setup_row [describe [worst [dict get $setup data]] $from $to max]
      set hold_row [describe [worst [dict get $hold data]] $from $to min]
      set pairs [pair_range $from [dict merge [dict get $setup data] [dict get $hold data]] $pairs_handle]
      record domain $from $to [llength $data_ends] $scan_ends $macro_ends {*}$setup_row {*}$hold_row {*}$pairs
      info_line $group "[llength $data_ends] endpoints, setup [lindex $setup_row 0] ps, hold [lindex $hold_row 0] ps, [lindex $pairs 0] register pairs"

      # Reset release and port paths of the same clocks
      foreach {kind label} {async reset port port} {
        set late [dict get $setup $kind]
        set early [dict get $hold $kind]
        set names [lsort -unique [concat [dict keys $late] [dict keys $early]]]
        if {![llength $names]} {
          continue
        }
        set late_slack [expr {[dict size $late] ? [ps [lindex [worst $late] 0]] : "-"}]
        set early_slack [expr {[dict size $early] ? [ps [lindex [worst $early] 0]] : "-"}]
        lassign [expr {[dict size $late] ? [worst $late] : [worst $early]}] slack start end
        record $label $from $to [llength $names] $late_slack $early_slack [get_full_name $start] [get_full_name $end]
      }
    } message]} {
      fail $group $message
    }
  }
}

if {$pairs_handle ne ""} {
  close $pairs_handle
}

# Observation FIFO crossings under their bound
foreach pair $bounded {
  lassign $pair from to
  set group "bounded $from -> $to"
  set absent [lmap clock $pair {expr {$clock in $missing_clocks ? $clock : [continue]}}]
  if {[llength $absent]} {
    fail $group "clock [join $absent " and "] not defined by $sdc_file"
    continue
  }
  if {[catch {
    set setup [dict get [group_ends $from $to max] data]
    set hold [dict get [group_ends $from $to min] data]
    if {![dict size $setup]} {
      error "no path"
    }
    lassign [worst $setup] slack start end end_clock path_delay
    if {!$path_delay} {
      error "worst path [get_full_name $end] has no set_max_delay bound"
    }
    set start_pin [launch_clock_pin $start $from]
    lassign [path_edges $start_pin $end max] edges bound reported
    if {$bound eq ""} {
      error "unparsed report of [get_full_name $start_pin] to [get_full_name $end]: no max_delay line"
    }
    set unbounded 0
    dict for {name values} $setup {
      if {![lindex $values 4]} {
        incr unbounded
      }
    }
    if {$unbounded} {
      error "$unbounded of [dict size $setup] endpoints are timed without the bound"
    }
    set macro_ends 0
    foreach values [dict values $setup] {
      incr macro_ends [expr {[on_macro [lindex $values 1]] || [on_macro [lindex $values 2]]}]
    }
    record bounded $from $to [dict size $setup] $macro_ends [format %.1f $bound] [ps $slack] [dict size $hold] \
      [get_full_name $start_pin] [get_full_name $end]
    info_line $group "[dict size $setup] endpoints, bound [format %.1f $bound] ps, slack [ps $slack] ps, [dict size $hold] hold paths"
  } message]} {
    fail $group $message
  }
}

# AXI ports against axi_aclk
set axi_ports [get_ports -quiet {axi_* irq}]
if {"axi_aclk" ni $missing_clocks} {
  foreach direction {input output} {
    set group "axi ${direction}s"
    if {[catch {
      set ports [lsearch -all -inline -not -exact [lmap port $axi_ports {
        expr {[get_property $port direction] eq $direction ? [get_full_name $port] : [continue]}}] axi_aclk]
      if {$direction eq "input"} {
        set query [list -from [get_clocks axi_aclk]]
      } else {
        set query [list -to [get_clocks axi_aclk]]
      }
      set timed {}
      set figures {}
      set endpoints {}
      set macro_paths {}
      foreach side {max min} {
        set ends [find_timing_paths {*}$query -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
        set worst_slack ""
        foreach path_end $ends {
          lassign [path_values $path_end] slack start end
          set port [expr {$direction eq "input" ? $start : $end}]
          if {![is_port $port]} {
            error "path [get_full_name $start] to [get_full_name $end] has no AXI port"
          }
          lappend timed [get_full_name $port]
          lappend endpoints [get_full_name $end]
          if {[on_macro $start] || [on_macro $end]} {
            lappend macro_paths [get_full_name $end]
          }
          if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
          }
        }
        if {$worst_slack eq ""} {
          error "no $side path"
        }
        lappend figures [ps $worst_slack]
      }
      # An input port's fan-out is not one path per port, so the ports are counted from their own paths.
      if {$direction eq "input"} {
        set timed {}
        foreach port $ports {
          if {[llength [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]]} {
            lappend timed $port
          }
        }
      }
      set timed [lsort -unique $timed]
      set untimed [lmap port $ports {expr {$port in $timed ? [continue] : $port}}]

      # An output without a path must be a constant from a tie cell; any other gap is a missing constraint.
      foreach port $untimed {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
        set cells [lsort -unique [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]]
        if {$direction ne "output" || [llength $cells] != 1 || ![string match TIE* [lindex $cells 0]]} {
          error "$port has no timed path and is not driven by a tie cell (drivers: [join $cells ,])"
        }
      }
      record axi $direction [llength $ports] [llength $timed] [llength [lsort -unique $endpoints]] \
        [llength [lsort -unique $macro_paths]] {*}$figures [join $untimed ,]
      info_line $group "[llength $timed] of [llength $ports] ports timed, [llength [lsort -unique $endpoints]] endpoints, setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
    } message]} {
      fail $group $message
    }
  }
} else {
  fail "axi ports" "clock axi_aclk not defined by $sdc_file"
}

finish
