# Clock insertion delay and skew at one corner, on a database with a built clock tree

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CLOCK_CORNER]
set odb_file [setting CLOCK_ODB]
set spef_file [setting CLOCK_SPEF]
set sdc_file [setting CLOCK_SDC]
set liberty_files [setting CLOCK_LIBERTY]
set rc_file [setting CLOCK_RC]
set limits_file [setting CLOCK_LIMITS]
set report_file [setting CLOCK_REPORT]
set mode [setting CLOCK_MODE func]

# Limits in ps
array set limit {
  insertion_clk_root 350
  insertion_clk_div2 420
  insertion_clk_div4 420
  skew_domain 80
  skew_crossing 80
}

set domains {clk_root clk_div2 clk_div4 clk_obs}
set divided {clk_div2 clk_div4}

# Report lines
set report_lines {}
set failures 0

proc result {ok figure detail} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  set line "$word $::corner $figure: $detail"
  lappend ::report_lines $line
  puts $line
  if {!$ok} {
    incr ::failures
  }
}

proc info_line {figure detail} {
  set line "INFO $::corner $figure: $detail"
  lappend ::report_lines $line
  puts $line
}

proc finish {} {
  if {$::report_file ne ""} {
    set handle [open $::report_file w]
    puts $handle "Clock tree at corner $::corner"
    puts $handle "Database $::odb_file, parasitics [expr {$::spef_file eq "" ? "estimated from placement" : $::spef_file}]"
    foreach line $::report_lines {
      puts $handle $line
    }
    close $handle
  }
  if {$::failures} {
    puts "clock_report: $::failures checks failed at $::corner"
    exit 1
  }
  puts "clock_report: all checks passed at $::corner"
  exit 0
}

proc stop {reason} {
  result 0 "inputs" $reason
  finish
}

proc read_limits {path} {
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} {
      continue
    }
    if {[llength $text] != 2 || ![string is double -strict [lindex $text 1]]} {
      close $handle
      error "$path:$number: unparsed line: $text"
    }
    lassign $text key value
    if {![info exists ::limit($key)]} {
      close $handle
      error "$path:$number: unknown limit $key"
    }
    set ::limit($key) $value
  }
  close $handle
}

# Inputs
if {$corner ni {slow fast}} {
  stop "CLOCK_CORNER is '$corner', want slow or fast"
}
foreach {name path} [list CLOCK_ODB $odb_file CLOCK_SDC $sdc_file] {
  if {$path eq "" || ![file readable $path]} {
    stop "$name: no readable file '$path'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  stop "CLOCK_SPEF: no readable file '$spef_file'"
}
if {$spef_file eq "" && ($rc_file eq "" || ![file readable $rc_file])} {
  stop "CLOCK_RC: no readable layer RC script '$rc_file' for the placement estimate"
}
if {![llength $liberty_files]} {
  stop "CLOCK_LIBERTY names no Liberty file"
}
if {$limits_file ne "" && [catch {read_limits $limits_file} message]} {
  stop $message
}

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
  if {$spef_file ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    read_spef $spef_file
    sta::set_path_divider /
    source [file join [file dirname [info script]] annotation_check.tcl]
    set unannotated [annotation_failures]
  } else {
    source $rc_file
    estimate_parasitics -placement
  }
} message]} {
  stop "reading the design: $message"
}
# The extraction must name every loaded net of the database.
if {$spef_file ne "" && [llength $unannotated]} {
  stop "parasitics: [llength $unannotated] failures of the annotation of $spef_file on $odb_file, first: [lindex $unannotated 0]"
}

# Sinks
# Registers from the timer, and every clocked input of the macros, since a write port with only
# setup checks (the table's wclk) is not a register to the timer.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [llength [get_property $pin clocks]]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

# Latency of the clock's rising edge at a sink, in ps, on the late (max) or early (min) side.
# The arrival is the timer's own for the clock pin, so it includes the divided clocks' source
# latency from clk_root's port and the derates, exactly as the timing checks see it.
proc sink_latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "no $side arrival at [get_full_name $pin]"
  }
  if {![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
    error "no propagated clock arrival at [get_full_name $pin]: [$path tag]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set start [[sta::find_clock $clock] time $edge]
  return [list $clock [expr {([$path arrival] - $start) * 1e12}]]
}

proc ps {value} {
  return [format %.1f $value]
}

# Latencies
set latency [dict create]
set members [dict create]
set unclocked {}
set multiple {}
if {[catch {
  sta::worst_slack_cmd max
  dict for {name pin} [clock_sinks] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
      lappend unclocked $name
      continue
    }
    if {[llength $clocks] > 1} {
      lappend multiple "$name ([join $clocks ,])"
      continue
    }
    set domain [lindex $clocks 0]
    foreach side {max min} {
      lassign [sink_latency $pin $side] clock value
      if {$clock ne $domain} {
        error "[get_full_name $pin] carries $domain but its arrival is from $clock"
      }
      dict set latency $name $side $value
    }
    dict set latency $name domain $domain
    dict lappend members $domain $name
  }
} message]} {
  stop "measuring latencies: $message"
}

result [expr {![llength $unclocked]}] "clocked sinks" \
  "[dict size $latency] sinks with one clock, [llength $unclocked] with none[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"
result [expr {![llength $multiple]}] "single clock per sink" \
  "[llength $multiple] sinks with more than one clock[expr {[llength $multiple] ? ": [lrange $multiple 0 4]" : ""}]"

# Insertion delay and skew per domain
# Skew compares late with late and early with early latencies, so the derates, which the timer
# applies in slack, do not count as skew.
proc spread {names side} {
  set values [lmap name $names {dict get $::latency $name $side}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Scan capture: every sink is on clk_scan, so the sinks are grouped by the func tree that reaches
# them, and each tree's insertion delay and skew and the offsets between the trees are reported.
if {$mode eq "capture"} {
  source [file join [file dirname [info script]] clock_trees.tcl]
  set tree_members [dict create]
  if {[catch {
    dict for {name pin} [clock_sinks] {
      if {[dict exists $latency $name]} {
        dict lappend tree_members [tree_of_pin $pin] $name
      }
    }
  } message]} {
    stop "clock trees: $message"
  }
  set means [dict create]
  foreach tree {clk_root clk_div2 clk_div4 clk_obs} {
    if {![dict exists $tree_members $tree]} {
      result 0 "tree $tree under clk_scan" "reaches no sink"
      continue
    }
    set names [dict get $tree_members $tree]
    lassign [spread $names max] low high mean
    lassign [spread $names min] low_early high_early mean_early
    dict set means $tree $mean
    info_line "insertion $tree under clk_scan" \
      "late max [ps $high] min [ps $low] mean [ps $mean] ps, early max [ps $high_early] min [ps $low_early] mean [ps $mean_early] ps over [llength $names] sinks"
    info_line "skew $tree under clk_scan" \
      "late [ps [expr {$high - $low}]] ps, early [ps [expr {$high_early - $low_early}]] ps"
  }
  foreach {from to} {clk_obs clk_div2 clk_root clk_div2 clk_root clk_div4 clk_obs clk_root} {
    if {[dict exists $means $from] && [dict exists $means $to]} {
      info_line "offset $from-$to under clk_scan" \
        "mean late insertion of $to less that of $from: [ps [expr {[dict get $means $to] - [dict get $means $from]}]] ps"
    }
  }
  finish
}

foreach domain $domains {
  if {[llength [get_clocks -quiet $domain]] == 0} {
    result 0 "clock $domain" "not defined by $sdc_file"
    continue
  }
  if {![dict exists $members $domain]} {
    result 0 "clock $domain" "reaches no sink"
    continue
  }
  set names [dict get $members $domain]
  lassign [spread $names max] low high mean
  lassign [spread $names min] low_early high_early mean_early
  set detail "late max [ps $high] min [ps $low] mean [ps $mean] ps over [llength $names] sinks"
  append detail ", early max [ps $high_early] min [ps $low_early] mean [ps $mean_early] ps"
  if {[info exists limit(insertion_$domain)]} {
    result [expr {$high <= $limit(insertion_$domain)}] "insertion $domain" \
      "$detail, at most $limit(insertion_$domain)"
  } else {
    info_line "insertion $domain" $detail
  }
  set skew [expr {$high - $low}]
  set skew_early [expr {$high_early - $low_early}]
  result [expr {max($skew, $skew_early) <= $limit(skew_domain)}] "skew $domain" \
    "late [ps $skew] ps, early [ps $skew_early] ps, at most $limit(skew_domain)"
}

# Crossing registers
# Endpoints of every timed path between clk_root and a divided clock come from the timer, and the
# registers that launch into each endpoint from a fan-in walk over enabled arcs, so case analysis
# holds. This gives the same pairs as a timer search for each pair, in seconds instead of minutes.
proc domain_of {name} {
  if {[dict exists $::latency $name]} {
    return [dict get $::latency $name domain]
  }
  return ""
}

proc crossing_pairs {from to} {
  set pairs [dict create]
  set endpoints [dict create]
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} {
      continue
    }
    set end_clock [get_full_name $clock_pin]
    if {[domain_of $end_clock] ni $to} {
      continue
    }
    dict set endpoints [get_full_name [get_property $path_end endpoint]] \
      [list [get_property $path_end endpoint] $end_clock]
  }
  dict for {name entry} $endpoints {
    lassign $entry pin end_clock
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      set start_clock [get_full_name $start]
      if {[domain_of $start_clock] in $from} {
        dict set pairs [list $start_clock $end_clock] 1
      }
    }
  }
  return [dict keys $pairs]
}

if {[catch {
  set pairs [concat [crossing_pairs clk_root $divided] [crossing_pairs $divided clk_root]]
} message]} {
  stop "finding crossing registers: $message"
}

foreach clock $divided {
  set count 0
  set worst -1
  foreach pair $pairs {
    lassign $pair start end
    set domains_of_pair [list [domain_of $start] [domain_of $end]]
    if {$clock ni $domains_of_pair} {
      continue
    }
    incr count
    foreach side {max min} {
      set difference [expr {abs([dict get $latency $start $side] - [dict get $latency $end $side])}]
      if {$difference > $worst} {
        set worst $difference
        set worst_pair "$start ([ps [dict get $latency $start $side]]) to $end ([ps [dict get $latency $end $side]])"
        set worst_side [expr {$side eq "max" ? "late" : "early"}]
      }
    }
  }
  if {!$count} {
    result 0 "crossing clk_root-$clock" "no register pair found"
    continue
  }
  result [expr {$worst <= $limit(skew_crossing)}] "crossing clk_root-$clock" \
    "$count register pairs, worst [ps $worst] ps ($worst_side) from $worst_pair, at most $limit(skew_crossing)"
}

finish
