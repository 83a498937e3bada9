# Core and band sizes from the synthesized areas (PRE_FLOORPLAN_TCL)

source $::env(SARDOAL_FLOW_DIR)/hooks/common.tcl

proc sardoal_size_floorplan {} {
  set block [ord::get_db_block]
  set dbu [sardoal_dbu]
  set row 0.27
  set site 0.054
  # Die margin on the M4 track pitch and the row height, so macros can sit on both grids
  set margin 2.16
  set core_utilization [expr {$::env(SARDOAL_CORE_UTILIZATION) / 100.0}]
  set band_utilization [expr {$::env(SARDOAL_BAND_UTILIZATION) / 100.0}]
  set aspect $::env(SARDOAL_CORE_ASPECT)
  set halo [lindex $::env(MACRO_PLACE_HALO) 1]

  # Areas by band
  foreach band $::sardoal_bands {
    set cell_area($band) 0.0
    set macro_area($band) 0.0
    set macro_height($band) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set band [sardoal_band_of [$inst getName]]
    if {[$master isBlock]} {
      set macro_area($band) [expr {$macro_area($band) + $area}]
      set height [expr {double([$master getHeight]) / $dbu}]
      set macro_height($band) [expr {max($macro_height($band), $height)}]
    } else {
      set cell_area($band) [expr {$cell_area($band) + $area}]
    }
  }

  # Core outline
  set total 0.0
  foreach band $::sardoal_bands {
    set total [expr {$total + $cell_area($band) + $macro_area($band)}]
  }
  set core_area [expr {$total / $core_utilization}]
  set width [expr {ceil(sqrt($core_area / $aspect) / $site) * $site}]
  set height [expr {ceil($width * $aspect / $row) * $row}]

  # The outline was frozen with the RTL, so a later synthesis keeps it and only the bands move
  if {[info exists ::env(SARDOAL_CORE_SIZE)] && $::env(SARDOAL_CORE_SIZE) ne ""} {
    lassign $::env(SARDOAL_CORE_SIZE) width height
  }

  # Need of each band at the band target, and the least height that holds its macros
  foreach band $::sardoal_bands {
    set need($band) [expr {($cell_area($band) + $macro_area($band)) / $band_utilization}]
  }
  foreach band $::sardoal_bands {
    set floor($band) [expr {$macro_height($band) > 0 ? $macro_height($band) + 2 * $halo + 2.16 : 0.0}]
  }

  # The corridor also holds the pass-through pins on the side edges, two tracks apart on M4 and M6
  set corridor_pins 0
  foreach bterm [$block getBTerms] {
    if {[string match "pt_in_*" [$bterm getName]]} {
      incr corridor_pins
    }
  }
  set pins_per_um [expr {1.0 / (2 * 0.048) + 1.0 / (2 * 0.064)}]
  set floor(south) [expr {max($floor(south), $corridor_pins / $pins_per_um + 2.16)}]

  # Bands whose share is below their floor take the floor, and the others share the rest
  set fixed {}
  while {1} {
    set free_height $height
    set free_need 0.0
    foreach band $::sardoal_bands {
      if {[lsearch -exact $fixed $band] >= 0} {
        set free_height [expr {$free_height - $floor($band)}]
      } else {
        set free_need [expr {$free_need + $need($band)}]
      }
    }
    set changed 0
    foreach band $::sardoal_bands {
      if {[lsearch -exact $fixed $band] >= 0} {
        set share($band) $floor($band)
      } else {
        set share($band) [expr {$free_height * $need($band) / $free_need}]
        if {$share($band) < $floor($band)} {
          lappend fixed $band
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  if {$free_height <= 0} {
    utl::error FLW 902 "the macros' bands need more than the core height of $height um"
  }
  # Whole rows, with the rounding taken up by the tallest band without macros' floor
  set rows_left [expr {int(round($height / $row))}]
  set widest ""
  foreach band $::sardoal_bands {
    if {[lsearch -exact $fixed $band] >= 0} {
      set band_rows($band) [expr {int(ceil($share($band) / $row))}]
    } else {
      set band_rows($band) [expr {int(round($share($band) / $row))}]
      if {$widest eq "" || $band_rows($band) > $band_rows($widest)} {
        set widest $band
      }
    }
    set rows_left [expr {$rows_left - $band_rows($band)}]
  }
  set band_rows($widest) [expr {$band_rows($widest) + $rows_left}]

  # Floorplan variables for initialize_floorplan
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$margin + $width}]
  set core_y1 [expr {$margin + $height}]
  set die_x1 [expr {$core_x1 + $margin}]
  set die_y1 [expr {$core_y1 + $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

  # Plan for the later hooks and the checks
  set plan [open [sardoal_plan_file] w]
  set json [open $::env(OBJECTS_DIR)/sardoal_floorplan.json w]
  puts $plan "set sardoal_plan(die) {0 0 $die_x1 $die_y1}"
  puts $plan "set sardoal_plan(core) {$core_x0 $core_y0 $core_x1 $core_y1}"
  puts $plan "set sardoal_plan(halo) $halo"
  puts $json "\{"
  puts $json "  \"die\": \[0, 0, $die_x1, $die_y1\],"
  puts $json "  \"core\": \[$core_x0, $core_y0, $core_x1, $core_y1\],"
  puts $json "  \"halo\": $halo,"
  puts $json "  \"core_utilization\": [format %.4f [expr {$total / ($width * $height)}]],"
  puts $json "  \"floating_units\": \[[join [lmap unit $::sardoal_floating_units {format "\"%s\"" $unit}] ", "]\],"
  puts $json "  \"bands\": \["
  set report [open $::env(REPORTS_DIR)/sardoal_floorplan.txt w]
  puts $report [format "core %.3f x %.3f um, cells and macros %.1f um2, utilization %.1f%%" \
    $width $height $total [expr {100.0 * $total / ($width * $height)}]]
  set y $core_y0
  set count 0
  foreach band $::sardoal_bands {
    incr count
    set top [expr {$y + $band_rows($band) * $row}]
    set band_area [expr {$width * ($top - $y)}]
    set used [expr {$cell_area($band) + $macro_area($band)}]
    puts $plan "set sardoal_plan(band,$band) {[format %.3f $y] [format %.3f $top]}"
    set units [dict get $::sardoal_band_units $band]
    set separator [expr {$count < [llength $::sardoal_bands] ? "," : ""}]
    puts $json [format "    {\"name\": \"%s\", \"y0\": %.3f, \"y1\": %.3f, \"units\": \[%s\], \"cell_area\": %.3f, \"macro_area\": %.3f}%s" \
      $band $y $top [join [lmap unit $units {format "\"%s\"" $unit}] ", "] $cell_area($band) $macro_area($band) $separator]
    puts $report [format "band %-8s y %7.3f .. %7.3f (%6.3f um)  cells %8.1f um2  macros %7.1f um2  utilization %5.1f%%" \
      $band $y $top [expr {$top - $y}] $cell_area($band) $macro_area($band) [expr {100.0 * $used / $band_area}]]
    set y $top
  }
  puts $json "  \]"
  puts $json "\}"
  close $plan
  close $json
  close $report
  puts [exec cat $::env(REPORTS_DIR)/sardoal_floorplan.txt]
}

sardoal_size_floorplan
