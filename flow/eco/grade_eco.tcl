# ECO of the 1.2 GHz grade's routed database, one corner and one mode a session (ECO_KIND setup at SS
# or hold at FF). Every session opens sign-off's export of the database, or an earlier session's
# result, with sign-off's extraction, and stops before timing anything if the extraction leaves a
# loaded net of the database without wires. A later session lists the nets that the earlier ones
# changed (ECO_CHANGED_NETS): those carry no extraction and are timed without wire. The last session
# (ECO_ROUTE = 1) routes the block again in at most ECO_ROUTE_ITER of the router's iterations, and
# flow/eco/route_repair.tcl then takes any violations that are left.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_eco: $name is not set"
  }
  return $::env($name)
}

set kind [setting ECO_KIND]
if {$kind ni {setup hold}} {
  error "grade_eco: ECO_KIND is $kind, not setup or hold"
}

# Libraries of sign-off's timing at this corner, since its copies of the sequential cells differ
# from the kit's
set handle [open [setting ECO_STA_TCL]]
set script [read $handle]
close $handle
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libraries]} {
  error "grade_eco: no library list in [setting ECO_STA_TCL]"
}
foreach file [subst $libraries] {
  read_liberty $file
}

read_db [setting ECO_DATABASE]
source [setting ECO_RC]
source $::env(PLATFORM_DIR)/fastroute.tcl
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [setting ECO_SPEF]] 1]
read_spef [setting ECO_SPEF]
sta::set_path_divider /

# Annotation check
source $::env(SARDOAL_ROOT)/scripts/annotation_check.tcl
set changed {}
if {[info exists ::env(ECO_CHANGED_NETS)] && $::env(ECO_CHANGED_NETS) ne ""} {
  set handle [open $::env(ECO_CHANGED_NETS)]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      dict set changed $line 1
    }
  }
  close $handle
}
proc changed_net {name} {
  set term [[ord::get_db_block] findITerm $name]
  if {$term eq "NULL"} {
    set term [[ord::get_db_block] findBTerm $name]
  }
  return [expr {$term ne "NULL" && [$term getNet] ne "NULL" && [dict exists $::changed [[$term getNet] getName]]}]
}
# A changed net's driver has no wire, or keeps its old wire with new load pins beside it (partially
# annotated). The count of partially annotated drivers is excused only with every load pin excused.
set failures {}
set excused 0
set partial {}
set loads_kept 0
foreach failure [annotation_failures] {
  if {[regexp {^driver (\S+) has no extracted wire} $failure -> pin] && [changed_net $pin]} {
    incr excused
  } elseif {[regexp {^load pin (\S+) has no extracted wire$} $failure -> pin]} {
    if {[changed_net $pin]} {
      incr excused
    } else {
      incr loads_kept
      lappend failures $failure
    }
  } elseif {[regexp {^\d+ drivers are partially annotated$} $failure]} {
    lappend partial $failure
  } else {
    lappend failures $failure
  }
}
if {[llength $partial] && ($loads_kept || !$excused)} {
  set failures [concat $failures $partial]
}
if {[llength $failures]} {
  foreach line [lrange $failures 0 19] {
    puts "ECO FAIL annotation: $line"
  }
  puts "ECO stop: [llength $failures] failures of the annotation of [setting ECO_SPEF] on [setting ECO_DATABASE]"
  exit 1
}
puts "ECO annotation: every loaded net carries the extraction, but for $excused drivers and load pins on nets that an earlier session changed"

set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
set_propagated_clock [all_clocks]
set_dont_use [setting DONT_USE_CELLS]

proc timing_line {label} {
  puts [format "ECO %s %s: setup %.1f ps (%d misses), hold %.1f ps (%d misses)" $label $::kind \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
timing_line start

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# scan_mode's port buffer (flow/hooks/post_global_place.tcl) drives the divider gates' SE pins,
# which the tree step puts in the middle of their trees, up to 110 um north of it. The net is held
# by case analysis in every mode, so repair_design leaves it alone, and sign-off read 342.9 ps at
# SS against 320 on three of those pins (run grade1). The port buffer gets a stronger cell, and
# its loads more than 30 um north of it a buffer of their own at their centroid.
proc mode_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc mode_net_worst_slew {net} {
  set worst 0.0
  foreach pin [mode_net_pins $net] {
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $rf max]])}]
      }
    }
  }
  return $worst
}
proc mode_net_repeater {} {
  set block [ord::get_db_block]
  set driver ""
  foreach inst [$block getInsts] {
    if {[regexp {^scan_mode_port_buffer} [$inst getName]]} {
      set driver $inst
    }
  }
  if {$driver eq ""} {
    error "grade_eco: no scan_mode port buffer"
  }
  set net [[$driver getFirstOutput] getNet]
  puts [format "ECO mode net: %s from %s (%s), worst slew %.1f ps before" [$net getName] [$driver getName] \
    [[$driver getMaster] getName] [mode_net_worst_slew $net]]
  set y0 [[$driver getBBox] yMax]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] - $y0 > $reach} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $loads] == 0} {
    error "grade_eco: no load of [$net getName] lies more than 30 um north of its driver"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double($sum_x) / [llength $loads] / $dbu}]
  set y [expr {double($sum_y) / [llength $loads] / $dbu}]
  replace_cell [get_cells [$driver getName]] BUFx12f_ASAP7_75t_L
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name scan_mode_north -net_name scan_mode_north
  set north [[lindex [sta::sta_to_db_pin [lindex $loads 0]] 0] getNet]
  set buffer ""
  foreach iterm [$north getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  puts [format "ECO mode net: %d loads on %s at (%.1f, %.1f) um, worst slew %.1f ps there and %.1f ps on the port buffer's net, before routing" \
    [llength $loads] $buffer $x $y [mode_net_worst_slew $north] [mode_net_worst_slew $net]]
}

# The scan enable nets are held by case analysis too, and repair_design leaves them alone. Sign-off
# read 320.7 ps at SS against 320 on five SE pins of the pass-through's west register (release
# 1.4's first layout). After repair_design, every buffer or inverter that drives SE pins and still
# has a load slower than the repair target gets the strongest cell of its kind and VT.
proc enable_net_upsize {target} {
  set block [ord::get_db_block]
  set strongest {BUF BUFx12f INV INVx8}
  sta::find_delays
  foreach net [$block getNets] {
    set driver ""
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    if {$driver eq "" || $enables == 0} {
      continue
    }
    set before [mode_net_worst_slew $net]
    if {$before <= $target} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
      puts [format "ECO enable net: %s from %s (%s), worst slew %.1f ps, not a buffer or inverter" \
        [$net getName] [$driver getName] $master $before]
      continue
    }
    set stronger "[dict get $strongest $kind]_ASAP7_75t_$vt"
    if {$stronger ne $master} {
      replace_cell [get_cells [$driver getName]] $stronger
      sta::find_delays
    }
    puts [format "ECO enable net: %s, %d SE pins, %s to %s, worst slew %.1f ps before and %.1f ps after" \
      [$net getName] $enables $master $stronger $before [mode_net_worst_slew $net]]
  }
}

remove_fillers
global_route -start_incremental
if {$kind eq "setup"} {
  mode_net_repeater
  # Slew first: sign-off's limit is the library's 320 ps, which the flow's estimates met and the
  # extraction does not on a few long nets (scan_mode to the gates' SE pins).
  repair_design -slew_margin [setting ECO_SLEW_MARGIN] -verbose
  enable_net_upsize [expr {320.0 * (100 - [setting ECO_SLEW_MARGIN]) / 100}]
  repair_timing -setup -setup_margin [setting ECO_MARGIN] -verbose
} else {
  repair_timing -hold -hold_margin [setting ECO_MARGIN] -verbose
}
detailed_placement
timing_line repaired

# Nets on new, moved or resized cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "ECO: [dict size $touched] nets on new, moved or resized cells"
set handle [open [setting ECO_TOUCHED] w]
foreach name [lsort [dict keys [dict merge $changed $touched]]] {
  puts $handle $name
}
close $handle

# A session before the last keeps the old wires and updates the global routes of the nets that it
# changed, which the last session's router follows.
global_route -end_incremental
if {[setting ECO_ROUTE] == 0} {
  write_db [setting ECO_OUT]
  exit 0
}

# Routing only the touched nets stopped in release 1.0's hold ECO with DRT-1231 on untouched cells
# beside them, so every signal wire is removed and the router takes the block again along the
# global routes.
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
detailed_route -output_drc [setting ECO_REPORTS]/eco_route_drc.rpt -droute_end_iter [setting ECO_ROUTE_ITER] \
  -verbose 1

filler_placement [setting FILL_CELLS]
global_connect
check_placement

# Pins from the pin table, for a database whose pins were placed from a centre and a size
if {[info exists ::env(ECO_PIN_TABLE)] && $::env(ECO_PIN_TABLE) ne ""} {
  source $::env(SARDOAL_ROOT)/flow/hooks/pin_table.tcl
  set moved 0
  set handle [open $::env(ECO_PIN_TABLE)]
  set table [split [read $handle] \n]
  close $handle
  set ports 0
  foreach line $table {
    if {[string match "sardoal_pin *" $line]} {
      incr moved [sardoal_pin {*}[lrange $line 1 end]]
      incr ports
    }
  }
  puts "ECO pins: $moved of $ports pins placed again from the pin table"
}
write_db [setting ECO_OUT]
