# Pin edges and ranges (PRE_IO_PLACEMENT_TCL)

source $::env(SARDOAL_FLOW_DIR)/hooks/common.tcl

proc sardoal_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 903 "no ports match $patterns"
  }
  return $names
}

proc sardoal_pin_region {ports edge from to} {
  set names [sardoal_ports $ports]
  set region [format "%s:%.2f-%.2f" $edge $from $to]
  puts "pins $region: [llength $names] ports"
  set_io_pin_constraint -pin_names $names -region $region
}

proc sardoal_constrain_pins {} {
  global sardoal_plan
  sardoal_load_plan
  lassign $sardoal_plan(core) core_x0 core_y0 core_x1 core_y1
  lassign $sardoal_plan(band,south) south_y0 south_y1
  lassign $sardoal_plan(band,actuator) actuator_y0 actuator_y1
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set width [expr {$core_x1 - $core_x0}]
  set gap [expr {max(20.0, 0.25 * $width)}]

  # West: soft bits in the corridor, samples in the actuator band
  sardoal_pin_region {pt_in_*} left $core_y0 [expr {$south_y1 + 4.0}]
  sardoal_pin_region {tx_in_*} left [expr {$actuator_y0 + 4.0}] [expr {$actuator_y1 - 4.0}]

  # East: the same bands on the output side
  sardoal_pin_region {pt_out_*} right $core_y0 [expr {$south_y1 + 4.0}]
  sardoal_pin_region {dac_out_*} right [expr {$actuator_y0 + 4.0}] [expr {$actuator_y1 - 4.0}]

  # North: observation input between the capture buffers
  sardoal_pin_region {obs_in_* clk_obs obs_rst_n} top [expr {$middle - $gap / 2.0 + 1.0}] \
    [expr {$middle + $gap / 2.0 - 1.0}]

  # South: clock root and resets at the middle, AXI to the west of it, test ports to the east
  sardoal_pin_region {clk_root clk_scan rst_n scan_mode axi_aclk} bottom [expr {$middle - 3.0}] \
    [expr {$middle + 3.0}]
  sardoal_pin_region {axi_a[rw]* axi_w* axi_b* axi_r*} bottom [expr {$middle - 0.4 * $width}] \
    [expr {$middle - 4.0}]
  sardoal_pin_region {irq scan_en scan_in* scan_out*} bottom [expr {$middle + 4.0}] \
    [expr {$middle + 0.3 * $width}]
}

# With SARDOAL_PIN_TABLE set, every signal port is placed and fixed from that table instead (the
# 1.2 GHz grade keeps release 1.1's pins), and a port that the table leaves out stops the flow.
proc sardoal_place_pin_table {table} {
  source $::env(SARDOAL_FLOW_DIR)/hooks/pin_table.tcl
  source $table
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ne "FIRM"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 904 "pin table $table leaves [llength $missing] ports unplaced: [lrange $missing 0 9]"
  }
  puts "pins from $table: every signal port placed and fixed"
}

if {[info exists ::env(SARDOAL_PIN_TABLE)] && $::env(SARDOAL_PIN_TABLE) ne ""} {
  sardoal_place_pin_table $::env(SARDOAL_PIN_TABLE)
} else {
  sardoal_constrain_pins
}
