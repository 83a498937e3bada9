# Paths of one mode and corner by class, at the grade that SARDOAL_GRADE picks in the constraints

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting GRADE_PATHS_MODE]
set corner [setting GRADE_PATHS_CORNER]
set odb_file [setting GRADE_PATHS_ODB]
set spef_file [setting GRADE_PATHS_SPEF]
set sdc_file [setting GRADE_PATHS_SDC]
set liberty_files [setting GRADE_PATHS_LIBERTY]
set rc_file [setting GRADE_PATHS_RC]
set result_dir [setting GRADE_PATHS_OUT]
set path_limit [setting GRADE_PATHS_LIMIT 1000000]
set worst_count [setting GRADE_PATHS_WORST 10]
set grade [setting SARDOAL_GRADE 1062]
set session "${mode}_$corner"
set started [clock milliseconds]

set failures 0

proc fail {figure detail} {
  puts "FAIL $::session $figure: $detail"
  incr ::failures
}

proc stop {figure reason} {
  fail $figure $reason
  puts "grade_paths: stopped at $::session"
  exit 1
}

# Inputs
if {$mode ni {func shift capture}} {
  stop inputs "GRADE_PATHS_MODE is '$mode', want func, shift or capture"
}
if {$corner ni {SS TT FF}} {
  stop inputs "GRADE_PATHS_CORNER is '$corner', want SS, TT or FF"
}
foreach {name path} [list GRADE_PATHS_ODB $odb_file GRADE_PATHS_SDC $sdc_file] {
  if {$path eq "" || ![file readable $path]} {
    stop inputs "$name: no readable file '$path'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  stop inputs "GRADE_PATHS_SPEF: no readable file '$spef_file'"
}
if {$spef_file eq "" && ($rc_file eq "" || ![file readable $rc_file])} {
  stop inputs "GRADE_PATHS_RC: no readable layer RC script '$rc_file' for the placement estimate"
}
if {![llength $liberty_files]} {
  stop inputs "GRADE_PATHS_LIBERTY names no Liberty file"
}
foreach path $liberty_files {
  if {![file readable $path]} {
    stop inputs "GRADE_PATHS_LIBERTY: no readable file '$path'"
  }
}
if {$result_dir eq "" || ![file isdirectory $result_dir]} {
  stop inputs "GRADE_PATHS_OUT: no result folder '$result_dir'"
}
set result_file [file join $result_dir $session.tsv]
file delete -force $result_file [file join $result_dir $session.paths]

# Clocks are propagated on a routed database. A placed database has no tree, so its clocks stay
# ideal unless GRADE_PATHS_CLOCKS says otherwise.
set clocks [setting GRADE_PATHS_CLOCKS [expr {$spef_file eq "" ? "ideal" : "propagated"}]]
if {$clocks ni {ideal propagated}} {
  stop inputs "GRADE_PATHS_CLOCKS is '$clocks', want ideal or propagated"
}

# Design, parasitics and constraints, in sign-off's order: the port budgets refer to the register
# nearest the mean clock arrival, which the SDC finds with the parasitics read.
# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips.
suppress_message STA 1212
if {[catch {
  foreach path $liberty_files {
    read_liberty $path
  }
  read_db $odb_file
  if {$spef_file ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    read_spef $spef_file
    sta::set_path_divider /
    source [file join [file dirname [info script]] annotation_check.tcl]
    set unannotated [annotation_failures]
  } else {
    source $rc_file
  }
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
} message]} {
  stop "reading the design" $message
}
# The extraction must name the database's nets: sign-off's export, not the flow's file, whose
# names escape a '/' inside a flat name.
if {$spef_file ne "" && [llength $unannotated]} {
  foreach line [lrange $unannotated 0 19] {
    fail parasitics $line
  }
  stop parasitics "[llength $unannotated] failures of the annotation of $spef_file on $odb_file"
}
if {$spef_file ne ""} {
  set parasitics [list extraction $spef_file "annotation check passed"]
} else {
  set parasitics [list "placement estimate" $rc_file "annotation check not applied"]
  puts "INFO $session parasitics estimated from placement with $rc_file; the annotation check does not apply"
}

set want_clocks [dict get {func {clk_root clk_div2 clk_div4 axi_aclk clk_obs} shift {clk_scan axi_aclk}
  capture {clk_scan axi_aclk}} $mode]
set found_clocks [lmap clock [all_clocks] {get_name $clock}]
if {[lsort $found_clocks] ne [lsort $want_clocks]} {
  stop clocks "want [lsort $want_clocks], found [lsort $found_clocks]"
}

# Every register's clock pin must see a clock edge arrive, or its paths drop out of the count
# unseen. With the kit's clock-gate condition in the Liberty, scan_mode at 1 stops clk_scan at the
# gates, although the pins behind them still name the clock.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {![llength [get_property $pin clocks]] || $arrival eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  stop clocks "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set handle [open $result_file w]
puts $handle [join [list session $mode $corner $grade [file normalize $odb_file] {*}$parasitics $clocks] "\t"]
foreach clock [lsort $found_clocks] {
  puts $handle [join [list clock $clock [format %.3f [expr {[get_property [get_clocks $clock] period] * 1.0}]]] "\t"]
}

proc close_and_stop {figure reason} {
  close $::handle
  stop $figure $reason
}

# Every endpoint's worst path of one side, as endpoint -> {slack path_end}
proc worst_by_endpoint {ends} {
  set worst [dict create]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [$end slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $end]
    }
  }
  return $worst
}

proc all_ends {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack {*}$args]
  if {[llength $ends] >= $::path_limit} {
    error "[llength $ends] path ends reach the limit of $::path_limit"
  }
  return $ends
}

# Endpoint figures of a list of slacks (s): count, worst, total negative, failing, and the counts
# below -25, -50, -100 and -200 ps
proc figures {slacks} {
  set worst ""
  set total 0.0
  set below {0 0 0 0 0}
  foreach slack $slacks {
    set value [expr {$slack * 1e12}]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
    if {$value < 0} {
      set total [expr {$total + $value}]
    }
    set index 0
    foreach limit {0 -25 -50 -100 -200} {
      if {$value < $limit} {
        lset below $index [expr {[lindex $below $index] + 1}]
      }
      incr index
    }
  }
  if {$worst eq ""} {
    return [list 0 none 0.0 {*}$below]
  }
  return [list [llength $slacks] [format %.1f $worst] [format %.1f $total] {*}$below]
}

if {$mode ne "func"} {
  # Shift and capture: every endpoint of each side
  foreach side {max min} {
    set check [expr {$side eq "min" ? "hold" : "setup"}]
    if {[catch {
      set worst [worst_by_endpoint [all_ends $side]]
      set timer [ps [sta::worst_slack_cmd $side]]
    } message]} {
      close_and_stop $check $message
    }
    set slacks [lmap {name entry} $worst {lindex $entry 0}]
    set line [figures $slacks]
    if {[lindex $line 1] ne $timer} {
      fail $check "worst endpoint [lindex $line 1] ps against the timer's worst slack $timer ps"
    }
    puts $handle [join [list mode $check {*}$line] "\t"]
    puts "INFO $session $check: [lindex $line 0] endpoints, worst [lindex $line 1] ps, total [lindex $line 2] ps,\
      [lindex $line 3] below 0"
  }
} else {
  # Classes of func
  # Every path belongs to exactly one class, by its first and last pin: a clock gate's enable, then
  # a data port at either end, then the launch and capture clocks.
  set same_clock {clk_root>clk_root clk_div2>clk_div2 clk_div4>clk_div4 clk_obs>clk_obs}
  set crossing_classes {clk_root>clk_div2 clk_div2>clk_root clk_root>clk_div4 clk_div4>clk_root
    clk_div2>clk_div4 clk_div4>clk_div2 clk_obs>clk_div2 clk_div2>clk_obs}
  set gates {div2_free div2_capture div4_free div4_engine east west}
  set gate_classes [lmap gate $gates {string cat gate: $gate}]
  set port_classes {port:tx_in port:pt_in port:dac_out port:pt_out port:obs_in port:axi_in port:axi_out
    port:scan_in port:scan_out port:reset}
  set classes [concat $same_clock $crossing_classes $gate_classes $port_classes]

  set input_sets [dict create \
    port:tx_in [get_ports {tx_in_data* tx_in_valid}] \
    port:pt_in [get_ports {pt_in_data* pt_in_valid}] \
    port:obs_in [get_ports {obs_in_data* obs_in_valid}] \
    port:axi_in [get_ports -filter "direction == input" axi_*] \
    port:scan_in [get_ports scan_in*] \
    port:reset [get_ports {rst_n obs_rst_n}]]
  set output_sets [dict create \
    port:dac_out [get_ports {dac_out_data* dac_out_valid}] \
    port:pt_out [get_ports {pt_out_data* pt_out_valid}] \
    port:axi_out [concat [get_ports -filter "direction == output" {axi_a*ready axi_w* axi_b* axi_r*}] [get_ports irq]] \
    port:scan_out [get_ports scan_out*]]
  # Clock ports, the static mode pins, and axi_aclk, which is a clock, start and end no data path.
  set quiet_ports {clk_root clk_obs clk_scan scan_mode scan_en axi_aclk}

  set port_class [dict create]
  dict for {class ports} [dict merge $input_sets $output_sets] {
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $port_class $name]} {
        close_and_stop classes "port $name is in [dict get $port_class $name] and $class"
      }
      dict set port_class $name $class
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $port_class $name] && $name ni $quiet_ports} {
      close_and_stop classes "port $name is in no class"
    }
  }

  set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set gate_class [dict create]
  foreach cell $gate_cells {
    set name [get_full_name $cell]
    if {![regexp {u_gate_(\w+)/} $name -> gate] || $gate ni $gates} {
      close_and_stop classes "clock gate $name is in no class"
    }
    dict set gate_class $name gate:$gate
  }
  if {[dict size $gate_class] != [llength $gates]} {
    close_and_stop classes "found the clock gates [lsort [dict keys $gate_class]], want one of each of $gates"
  }

  # Register and macro clock pins by clock, the startpoints of the register classes
  set register_sets [dict create]
  foreach pin [all_registers -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] > 1} {
      close_and_stop classes "[get_full_name $pin] has the clocks [lmap clock $pin_clocks {get_name $clock}]"
    }
    if {[llength $pin_clocks]} {
      dict lappend register_sets [get_name [lindex $pin_clocks 0]] $pin
    }
  }

  proc path_class {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {![$finish is_top_level_port]} {
      set cell [get_full_name [$finish instance]]
      if {[dict exists $::gate_class $cell]} {
        return [dict get $::gate_class $cell]
      }
    }
    foreach pin [list $start $finish] {
      if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        return [expr {[dict exists $::port_class $name] ? [dict get $::port_class $name] : ""}]
      }
    }
    set class "[clock_name [get_property $end startpoint_clock]]>[clock_name [get_property $end endpoint_clock]]"
    if {$class ni $::classes} {
      return ""
    }
    return $class
  }

  # One worst path in detail. The data path runs from the launch register's clock pin (or the
  # input port) to the endpoint. An arc between two pins of one instance is a cell delay, and every
  # other arc, driver to load, is a net delay. The launch register's clock to output counts as a cell.
  proc path_detail {end side} {
    set points [get_property $end points]
    set first [lindex $points 0]
    set start [$first pin]
    set launch 0.0
    set start_cell port
    set macros {}
    if {![$start is_top_level_port]} {
      set instance [$start instance]
      set start_cell [[$instance cell] name]
      set clock_pin ""
      foreach pin [lreverse [[$end path] pins]] {
        if {$pin eq $start} {
          break
        }
        set clock_pin $pin
      }
      if {$clock_pin eq "" || [$clock_pin instance] ne $instance} {
        error "no clock pin of [get_full_name $instance] on the path to [get_full_name [get_property $end endpoint]]"
      }
      set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
      if {$clock_path eq "NULL"} {
        error "no clock arrival at [get_full_name $clock_pin]"
      }
      set clock_arrival [$clock_path arrival]
      # With ideal clocks the timer launches at the clock's edge, but the clock pin's arrival still
      # carries the cells ahead of the tree (about 4 ns through the clk_root mux on a placed
      # database). The edge time of the path's clock is taken instead.
      if {$::clocks eq "ideal"} {
        if {![regexp {(\S+) ([v^]) \(clock ideal\)} [$clock_path tag] -> launch_clock edge]
            || $launch_clock ne [clock_name [get_property $end startpoint_clock]]} {
          error "no ideal edge of the launch clock at [get_full_name $clock_pin] (tag [$clock_path tag])"
        }
        set clock_arrival [[get_clocks $launch_clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      }
      set launch [expr {[$first arrival] - $clock_arrival}]
      if {[regexp {^fake} $start_cell]} {
        lappend macros "$start_cell clock to output"
      }
    }
    set cell_delay $launch
    set net_delay 0.0
    set cells {}
    set previous $first
    foreach point [lrange $points 1 end] {
      set pin [$point pin]
      set delay [expr {[$point arrival] - [$previous arrival]}]
      set from [$previous pin]
      if {![$pin is_top_level_port] && ![$from is_top_level_port] && [$pin instance] eq [$from instance]} {
        set cell_delay [expr {$cell_delay + $delay}]
        set name [[[$pin instance] cell] name]
        lappend cells $name
        if {[regexp {^fake} $name]} {
          lappend macros "$name through"
        }
      } else {
        set net_delay [expr {$net_delay + $delay}]
      }
      set previous $point
    }
    set finish [get_property $end endpoint]
    set end_cell port
    if {![$finish is_top_level_port]} {
      set end_cell [[[$finish instance] cell] name]
      if {[regexp {^fake} $end_cell]} {
        lappend macros "$end_cell [lindex [split [get_full_name $finish] /] end]"
      }
    }
    set vt [dict create R 0 L 0 SL 0]
    foreach name $cells {
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        error "cell $name has no ASAP7 threshold suffix"
      }
      dict incr vt $suffix
    }
    set buffers [llength [lsearch -all -regexp $cells {^(BUF|INV|HB)}]]
    set total [expr {$cell_delay + $net_delay}]
    set share [expr {$total > 0 ? 100.0 * $net_delay / $total : 0.0}]
    return [list [ps [$end slack]] [$end check_role] [get_full_name $start] [get_full_name $finish] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
      $start_cell $end_cell [llength $cells] $buffers "R[dict get $vt R] L[dict get $vt L] SL[dict get $vt SL]" \
      [expr {[llength $macros] ? [join $macros ", "] : "none"}] [ps $launch] [ps $cell_delay] [ps $net_delay] \
      [format %.1f $share] [join $cells " "]]
  }

  set listed {}
  foreach side {max min} {
    set check [expr {$side eq "min" ? "hold" : "setup"}]

    # Every endpoint's worst path
    if {[catch {
      set worst [worst_by_endpoint [all_ends $side]]
      set own [dict create]
      set unclassified 0
      dict for {name entry} $worst {
        set class [path_class [lindex $entry 1]]
        if {$class eq ""} {
          set end [lindex $entry 1]
          puts $handle [join [list unclassified $check $name [get_full_name [get_property $end startpoint]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [ps [lindex $entry 0]]] "\t"]
          incr unclassified
          continue
        }
        dict lappend own $class $name
      }
      set worst [dict map {name entry} $worst {lindex $entry 0}]
      set timer_slack [sta::worst_slack_cmd $side]
      set timer [ps $timer_slack]
    } message]} {
      close_and_stop $check $message
    }
    if {$unclassified} {
      fail $check "$unclassified endpoints whose worst path is in no class"
    }
    set unclassified 0

    # Each class by the startpoints that can launch it
    set slacks [dict create]
    set details [dict create]
    set start_sets [dict merge $input_sets $register_sets]
    dict for {label starts} $start_sets {
      if {[catch {
        set ends [all_ends $side -from $starts]
        set taken [dict create]
        foreach end $ends {
          set class [path_class $end]
          set name [get_full_name [get_property $end endpoint]]
          if {$class eq ""} {
            puts $::handle [join [list unclassified $check $name [get_full_name [get_property $end startpoint]] \
              [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
              [ps [$end slack]]] "\t"]
            incr unclassified
            continue
          }
          set slack [$end slack]
          if {![dict exists $slacks $class $name] || $slack < [dict get $slacks $class $name]} {
            dict set slacks $class $name $slack
          }
          set names [expr {[dict exists $taken $class] ? [dict get $taken $class] : {}}]
          if {$name ni $names && [llength $names] < $::worst_count} {
            dict lappend taken $class $name
            dict lappend details $class [list $slack $name [path_detail $end $side]]
          }
        }
      } message]} {
        close_and_stop "$check from $label" $message
      }
    }

    if {$unclassified} {
      fail $check "$unclassified paths of the class queries are in no class"
    }

    # The class queries must give each endpoint the worst slack of the full enumeration, within 1 fs: the
    # timer keeps times in single precision, whose step between 1.86 and 3.7 ns is 0.222 fs, and two
    # queries of one path can sum its delays in another order (release 1.4's func SS, run align1: one
    # endpoint 0.222 fs apart).
    set covered [dict create]
    dict for {class ends} $slacks {
      dict for {name slack} $ends {
        if {![dict exists $worst $name]} {
          fail $check "endpoint $name of $class is missing from the full enumeration"
          continue
        }
        if {![dict exists $covered $name] || $slack < [dict get $covered $name]} {
          dict set covered $name $slack
        }
      }
    }
    set missed 0
    dict for {name slack} $worst {
      if {![dict exists $covered $name]} {
        incr missed
        if {$missed <= 10} {
          fail $check "endpoint $name ([ps $slack] ps) is reached by no class query"
        }
      } elseif {abs([dict get $covered $name] - $slack) > 1e-15} {
        incr missed
        if {$missed <= 10} {
          fail $check [format "endpoint %s: worst %s ps, %s ps in its classes (%+.4f fs apart)" $name [ps $slack] \
            [ps [dict get $covered $name]] [expr {([dict get $covered $name] - $slack) * 1e15}]]
        }
      }
    }
    if {$missed} {
      fail $check "$missed endpoints differ between the full enumeration and the class queries"
    }

    set all_slacks [dict values $worst]
    set line [figures $all_slacks]
    if {[lindex $line 1] ne $timer} {
      fail $check "worst endpoint [lindex $line 1] ps against the timer's worst slack $timer ps"
    }
    puts $handle [join [list worst $check [format %.3f [expr {$timer_slack * 1e12}]]] "\t"]
    puts $handle [join [list endpoints $check [dict size $worst] [expr {[dict size $worst] - $unclassified}]] "\t"]
    puts "INFO $session $check: worst $timer ps, [dict size $worst] endpoints, [lindex $line 3] below 0,\
      total [lindex $line 2] ps"

    foreach class $classes {
      set class_slacks [expr {[dict exists $slacks $class] ? [dict values [dict get $slacks $class]] : {}}]
      set line [figures $class_slacks]
      set owned [expr {[dict exists $own $class] ? [llength [dict get $own $class]] : 0}]
      puts $handle [join [list class $check $class {*}$line $owned] "\t"]
      puts "INFO $session $check $class: [lindex $line 0] endpoints ($owned by their worst path), worst\
        [lindex $line 1] ps, total [lindex $line 2] ps, [lindex $line 3] below 0"
      if {![dict exists $details $class]} {
        continue
      }
      set rank 0
      set seen {}
      foreach entry [lsort -real -index 0 [dict get $details $class]] {
        lassign $entry slack name detail
        if {$name in $seen} {
          continue
        }
        lappend seen $name
        incr rank
        puts $handle [join [list path $check $class $rank {*}$detail] "\t"]
        if {$rank == 1 && $slack < 0} {
          lappend listed [list $side $class [lindex $detail 2] [lindex $detail 3]]
        }
        if {$rank == $worst_count} {
          break
        }
      }
    }
  }

  # The worst failing path of each class in full
  if {[llength $listed]} {
    sta::redirect_file_begin [file join $result_dir $session.paths]
    foreach entry $listed {
      lassign $entry side class start finish
      puts "Class $class, [expr {$side eq "min" ? "hold" : "setup"}]"
      if {[llength [get_ports -quiet $start]]} {
        set from [get_ports $start]
      } else {
        set from [get_cells -of_objects [get_pins $start]]
      }
      if {[llength [get_ports -quiet $finish]]} {
        set to [get_ports $finish]
      } else {
        set to [get_pins $finish]
      }
      report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    }
    sta::redirect_file_end
  }
}

# Paths through the macros: the worst path launched at a macro and the worst ending at one. The
# macros have a typical Liberty view only, so these slacks are estimates.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $macro_cells] != 6} {
  close_and_stop macros "found [llength $macro_cells] macro instances, want 6"
}
foreach side {max min} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  foreach direction {from to} {
    if {[catch {
      set ends [find_timing_paths -path_delay $side -$direction $macro_cells -group_path_count 1 -sort_by_slack]
    } message]} {
      close_and_stop macros $message
    }
    if {![llength $ends]} {
      close_and_stop macros "no $check path $direction a macro"
    }
    set end [lindex $ends 0]
    set slack [ps [$end slack]]
    puts $handle [join [list macro $check $direction $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]] "\t"]
    puts "INFO $session $check $direction the macros: worst $slack ps"
  }
}

set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $handle [join [list runtime $seconds] "\t"]
if {!$failures} {
  puts $handle "end"
}
close $handle
if {$failures} {
  puts "grade_paths: $failures failures at $session after $seconds s"
  exit 1
}
puts "grade_paths: done at $session in $seconds s"
exit 0
