# Model QA: the harness timed with the block as its Liberty model against the same harness timed flat

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "harness_compare: $name is not set"
  }
  return $::env($name)
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

set tolerance [setting COMPARE_TOLERANCE]
if {![string is double -strict $tolerance] || $tolerance < 0} {
  error "harness_compare: COMPARE_TOLERANCE must be a number of ps, not '$tolerance'"
}

# Slack by corner, kind, class, check and port, with and without reconvergence credit; an empty
# list where the port has no constrained path
set timing {}
foreach file [setting COMPARE_TABLES] {
  if {![file readable $file]} {
    fail "[file tail $file]: no timing of the harness"
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $lines] || [lindex $lines 0] eq ""} {
    fail "[file tail $file]: empty"
    continue
  }
  foreach line $lines {
    set fields [split $line \t]
    lassign $fields corner kind class check port slack bare
    if {[llength $fields] != 9 || ($slack ne "" && (![string is double -strict $slack] || ![string is double $bare]))} {
      fail "[file tail $file]: unreadable line '$line'"
      continue
    }
    dict set timing $corner $kind $class $check $port [expr {$slack eq "" ? {} : [list $slack $bare]}]
  }
}

# The model can't carry the credit, since its pins part the clock paths, so a port passes when its
# model slack lies between the flat slack without the credit and the flat slack with it, widened by
# the tolerance on both sides.
set rows {}
foreach corner [setting COMPARE_CORNERS] {
  foreach kind {model flat} {
    if {![dict exists $timing $corner $kind]} {
      fail "$corner: no $kind timing of the harness"
    }
  }
  if {![dict exists $timing $corner model] || ![dict exists $timing $corner flat]} continue
  foreach class {axi_in axi_out west east north} {
    foreach check {setup hold} {
      set label "$corner $class $check"
      if {![dict exists $timing $corner flat $class $check]} {
        fail "$label: the harness connects no port of the class"
        continue
      }
      set flat [dict get $timing $corner flat $class $check]
      set model {}
      if {[dict exists $timing $corner model $class $check]} {
        set model [dict get $timing $corner model $class $check]
      }
      set ports 0
      set outside 0
      set credit 0
      set worst {}
      dict for {port flat_timing} $flat {
        set model_timing [expr {[dict exists $model $port] ? [dict get $model $port] : {}}]
        if {![llength $flat_timing] && ![llength $model_timing]} continue
        if {![llength $flat_timing]} {
          fail "$label: $port is constrained in the model only"
          continue
        }
        if {![llength $model_timing]} {
          fail "$label: $port has no constrained path in the model"
          continue
        }
        lassign $flat_timing flat_slack flat_bare
        set model_slack [lindex $model_timing 0]
        incr ports
        set credit [expr {max($credit, $flat_slack - $flat_bare)}]
        set outside [expr {max($outside, $flat_bare - $model_slack, $model_slack - $flat_slack)}]
        foreach {name value} [list model $model_slack flat $flat_slack bare $flat_bare] {
          if {![dict exists $worst $name] || $value < [dict get $worst $name]} {
            dict set worst $name $value
          }
        }
      }
      if {!$ports} {
        if {![llength [lsearch -all -not -exact [dict values $flat] {}]]} {
          fail "$label: no port of the class has a constrained path"
        }
        continue
      }
      set difference [expr {[dict get $worst model] - [dict get $worst flat]}]
      lappend rows [list $corner $class $check $ports [dict get $worst model] [dict get $worst flat] \
        [dict get $worst bare] $difference $credit $outside]
      set text [format "%s: model %+.1f ps, flat %+.1f ps (%+.1f ps without reconvergence credit), difference\
        %+.1f ps, %d ports, at most %.1f ps outside the flat range (tolerance %s ps)" $label [dict get $worst model] \
        [dict get $worst flat] [dict get $worst bare] $difference $ports [expr {max($outside, 0)}] $tolerance]
      if {$outside > $tolerance} {
        fail $text
      } else {
        puts "PASS $text"
      }
    }
  }
}

set channel [open [setting COMPARE_OUT] w]
foreach row $rows {
  puts $channel [join [concat [lrange $row 0 3] [lmap value [lrange $row 4 end] { format %.3f $value }] \
    [list $tolerance]] \t]
}
close $channel

exit [expr {$failures > 0}]
