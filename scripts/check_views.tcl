# Delivered netlist, SPEF and SDC of one mode and corner in a fresh sta session, against sign-off's slack

set failures 0
proc fail {text} {
  puts "FAIL $::label $text"
  incr ::failures
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set label "?"
if {[catch {
  set mode [setting VIEWS_MODE]
  set corner [setting VIEWS_CORNER]
  set label "$mode $corner"
  set sdc_file [setting VIEWS_SDC]
  set tolerance [setting VIEWS_TOLERANCE]
  set report_file [setting VIEWS_REPORT]
  set raw_file [setting VIEWS_RAW]
  set stem [setting VIEWS_STEM]
  foreach name {VIEWS_NETLIST VIEWS_SPEF} {
    if {![file readable [setting $name]]} {
      error "$name: [setting $name] can't be read"
    }
  }
  if {![string is double -strict $tolerance] || $tolerance < 0} {
    error "VIEWS_TOLERANCE must be a number of ps, not '$tolerance'"
  }
} message]} {
  puts "FAIL $label inputs: $message"
  exit 1
}

# Sign-off's figures for the mode and corner
set channel [open $report_file]
set report [read $channel]
close $channel
set expected {}
foreach side {setup hold} {
  if {[regexp "\"${side}_slack_${mode}_${corner}_ns\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $report -> value]} {
    dict set expected $side [expr {$value * 1000.0}]
  } else {
    fail "sign-off figure ${side}_slack_${mode}_${corner}_ns: missing from $report_file"
  }
}

# A delivered SDC reads no other file, so the helper must not be defined after it.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*(source|include|read_sdc)\s} $line]} {
    fail "constraints: the SDC reads another file ($line)"
  }
}

if {[catch {
  foreach file [setting VIEWS_LIBERTY] {
    read_liberty $file
  }
  read_verilog [setting VIEWS_NETLIST]
  link_design sardoal_dpd
  read_sdc $sdc_file
} message]} {
  fail "session: $message"
  exit 1
}
if {[namespace exists ::clock_arrival] || [llength [info commands ::at_mean_arrival]]} {
  fail "constraints: the sign-off clock-arrival helper was loaded"
  exit 1
}

# Round trip: the timer must hold what it held after the mode's own SDC. write_sdc's order of the
# derates on library cells varies between sessions, so the lines are compared sorted.
set readback ${stem}_readback.sdc
write_sdc -no_timestamp -digits 3 $readback
proc constraint_lines {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
  close $channel
  return [lsort $lines]
}
set held [constraint_lines $raw_file]
set read [constraint_lines $readback]
if {$held ne $read} {
  set lost [llength [lmap line $held { if {$line in $read} continue; set line }]]
  set added [llength [lmap line $read { if {$line in $held} continue; set line }]]
  fail "constraints: the timer holds $added lines that the mode's SDC did not set and lacks $lost of its lines"
} else {
  puts "PASS $label constraints: the timer holds the same [llength $held] lines as after the mode's SDC"
}

if {[catch {
  read_spef [setting VIEWS_SPEF]
} message]} {
  fail "session: $message"
  exit 1
}

# Sign-off also times recovery, removal and clock gating checks.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set channel [open $stem.tsv w]
foreach side {setup hold} minmax {max min} {
  set slack [sta::worst_slack_cmd $minmax]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "$side: no constrained path ($slack)"
    continue
  }
  set fresh [expr {$slack * 1e12}]
  if {![dict exists $expected $side]} continue
  set signed [dict get $expected $side]
  set difference [expr {round(($fresh - $signed) * 1000) / 1000.0}]
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $mode $corner $side $fresh $signed $difference]
  set text [format "%s: fresh session %+.3f ps, sign-off %+.3f ps, difference %.3f ps (tolerance %s ps)" \
    $side $fresh $signed $difference $tolerance]
  if {abs($difference) > $tolerance} {
    fail $text
  } else {
    puts "PASS $label $text"
  }
}
close $channel

exit [expr {$failures > 0}]
