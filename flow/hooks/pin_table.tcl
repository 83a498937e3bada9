# sardoal_pin: places one port's pin as an exact rectangle (database units) and fixes it. Returns 1
# if the port's pin was elsewhere before, 0 if it was already there.
proc sardoal_pin {name layer_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin table: no port $name"
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin table: no layer $layer_name for port $name"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 1 && [[lindex $bpins 0] getPlacementStatus] eq "FIRM"} {
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] == 1} {
      set box [lindex $boxes 0]
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x0 && [$box yMin] == $y0 \
          && [$box xMax] == $x1 && [$box yMax] == $y1} {
        return 0
      }
    }
  }
  foreach bpin $bpins {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  return 1
}
