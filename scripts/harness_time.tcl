# Model QA harness at one corner, the block as its Liberty model or flat: worst slack through each port

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "harness_time: $name is not set"
  }
  return $::env($name)
}

set kind [setting HARNESS_KIND]
set corner [setting HARNESS_CORNER]

foreach file [setting HARNESS_LIBERTY] {
  read_liberty $file
}
if {$kind eq "model"} {
  read_liberty [setting HARNESS_MODEL]
  if {[info exists ::env(HARNESS_EARLY)] && $::env(HARNESS_EARLY) ne ""} {
    read_liberty -min $::env(HARNESS_EARLY)
  }
} else {
  read_verilog [setting HARNESS_NETLIST]
}
read_verilog [setting HARNESS_VERILOG]
link_design harness_top
read_sdc [setting HARNESS_SDC]

# The block's parasitics, then its input port nets again from the harness's drivers
if {$kind eq "flat"} {
  source [file join [file dirname [info script]] harness_spef.tcl]
  read_spef -path u_dpd [setting HARNESS_SPEF]
  set nets {}
  foreach pin [get_pins -filter "direction == input" u_dpd/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set drivers [concat [get_ports -quiet -of_objects $net] \
      [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $drivers] != 1} continue
    set driver [get_full_name [lindex $drivers 0]]
    if {[string match */* $driver]} {
      set driver [regsub {/([^/]+)$} $driver {:\1}]
    }
    lappend nets [list [get_full_name $net] $driver [string range [get_full_name $pin] [string length u_dpd/] end]]
  }
  harness_spef [setting HARNESS_SPEF] [setting HARNESS_STITCH] u_dpd $nets
  read_spef [setting HARNESS_STITCH]
  report_parasitic_annotation
}

# Port classes of the block
proc port_class {port direction} {
  foreach {pattern in out} {
    axi_aclk {} {}
    axi_* axi_in axi_out
    irq {} axi_out
    tx_in_* west {}
    pt_in_* west {}
    dac_out_* {} east
    pt_out_* {} east
    obs_in_* north {}
  } {
    if {[string match $pattern $port]} {
      return [expr {$direction eq "input" ? $in : $out}]
    }
  }
  return ""
}

# Ports that the harness connects
set ports {}
foreach pin [get_pins u_dpd/*] {
  set port [string range [get_full_name $pin] [string length u_dpd/] end]
  set class [port_class $port [get_property $pin direction]]
  set net [get_nets -quiet -of_objects $pin]
  if {$class eq "" || $net in {"" NULL}} continue
  set outside [lmap other [get_pins -quiet -of_objects $net] {
    if {[string match u_dpd/* [get_full_name $other]]} continue
    set other
  }]
  if {[llength $outside]} {
    lappend ports [list $pin $port $class]
  }
}

# Worst slack through each port, or "" where it has no constrained path
proc port_slacks {ports} {
  set found {}
  foreach entry $ports {
    lassign $entry pin port class
    foreach check {setup hold} side {max min} {
      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {![llength $ends]} {
        dict set found "$class $check $port" {}
        continue
      }
      set end [lindex $ends 0]
      dict set found "$class $check $port" [list [expr {[$end slack] * 1e12}] \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
    }
  }
  return $found
}

# Clock reconvergence credit needs a clock path shared by launch and capture, and the Liberty model
# parts the paths at its pins. Each port is timed with the credit and without it.
set credited [port_slacks $ports]
set sta_crpr_enabled 0
set plain [port_slacks $ports]

# The model's checks are taken with no transition at the port, so the harness reports the one that
# its drivers give.
foreach entry $ports {
  lassign $entry pin port class
  if {[get_property $pin direction] ne "input"} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    puts [format "INFO %s %s %s %s: transition %.1f ps from %s" $kind $corner $class $port \
      [get_property $driver slew_max] [get_full_name $driver]]
  }
}

set channel [open [setting HARNESS_OUT] w]
dict for {key timing} $credited {
  lassign $key class check port
  if {![llength $timing]} {
    puts "INFO $kind $corner $class $check $port: no constrained path"
    puts $channel [join [list $corner $kind $class $check $port {} {} {} {}] \t]
    continue
  }
  lassign $timing slack launch capture
  set bare [lindex [dict get $plain $key] 0]
  puts [format "INFO %s %s %s %s %s: %+.3f ps, %+.3f ps without reconvergence credit, %s to %s" \
    $kind $corner $class $check $port $slack $bare $launch $capture]
  puts $channel [join [list $corner $kind $class $check $port [format %.3f $slack] [format %.3f $bare] \
    $launch $capture] \t]
}
close $channel
puts "harness_time: [dict size $credited] port checks in [setting HARNESS_OUT]"
