# Input port nets of the block as nets of the harness, for a second read_spef

# read_spef -path roots each port net at the block's port, so a driver outside the block finds no
# network and the wire between the pin and the first cell inside is lost. We write those nets again
# under the harness's net names, rooted at its drivers. Each of nets is {harness net, driver node,
# block port}, where the driver node is a harness port or instance:pin of a harness cell.
proc harness_spef {block_spef out instance nets} {
  set wanted {}
  foreach entry $nets {
    lassign $entry net driver port
    dict set wanted $port [list $net $driver]
  }

  set names {}
  set found {}
  set section ""
  set channel [open $block_spef]
  while {[gets $channel line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
      continue
    }
    if {$section eq "map"} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
        dict set names $id $name
        continue
      }
      if {[string match {\**} $line]} {
        set section ""
      }
    }
    if {[regexp {^\*D_NET (\S+) } $line -> id]} {
      set block [list $line]
      continue
    }
    if {[info exists block]} {
      lappend block $line
      if {$line eq "*END"} {
        if {[regexp {\n\*P (\S+) I} [join $block \n] -> port] && [dict exists $wanted $port]} {
          dict set found $port [list [string range $id 1 end] $block]
        }
        unset block
      }
    }
  }
  close $channel

  set lines [list {*SPEF "ieee 1481-1999"} "*DESIGN \"harness_top\"" {*DATE "harness"} {*VENDOR "none"} \
    {*PROGRAM "scripts/harness_spef.tcl"} {*VERSION "1"} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} \
    {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {}]
  dict for {port entry} $wanted {
    lassign $entry net driver
    if {![dict exists $found $port]} {
      error "harness_spef: no net of port $port in $block_spef"
    }
    lassign [dict get $found $port] id block

    # Node names: the port becomes the driver, the net's own nodes take the harness net's name and
    # the pins inside take the instance path. A coupling cap to another net is grounded.
    set own [list $port]
    foreach line $block {
      if {[regexp {^\*I (\S+) } $line -> pin]} {
        lappend own $pin
      }
    }
    set total 0.0
    set conn {}
    set caps {}
    set resistors {}
    set part ""
    foreach line [lrange $block 1 end-1] {
      switch -glob -- $line {
        {\*CONN} { set part conn; continue }
        {\*CAP} { set part cap; continue }
        {\*RES} { set part res; continue }
      }
      set words [split [string trim $line]]
      switch -- $part {
        conn {
          if {[lindex $words 0] eq "*I"} {
            lappend conn "*I [rename_node [lindex $words 1] $id $port $net $driver $instance $names] I"
          }
        }
        cap {
          if {[llength $words] == 3} {
            lassign $words index node value
          } else {
            lassign $words index first second value
            set node [expr {$first in $own || [string match "\\*$id:*" $first] ? $first : $second}]
          }
          lappend caps "[expr {[llength $caps] + 1}] [rename_node $node $id $port $net $driver $instance $names] $value"
          set total [expr {$total + $value}]
        }
        res {
          lassign $words index first second value
          lappend resistors "[expr {[llength $resistors] + 1}] [rename_node $first $id $port $net $driver $instance $names]\
            [rename_node $second $id $port $net $driver $instance $names] $value"
        }
      }
    }
    set head [expr {[string match *:* $driver] ? "*I $driver O" : "*P $driver I"}]
    lappend lines "*D_NET $net $total" *CONN $head {*}$conn *CAP {*}$caps *RES {*}$resistors *END {}
  }
  set channel [open $out w]
  puts $channel [join $lines \n]
  close $channel
}

proc rename_node {node id port net driver instance names} {
  if {$node eq $port} {
    return $driver
  }
  if {[regexp "^\\*$id:(\\d+)$" $node -> index]} {
    return "$net:$index"
  }
  # Names inside the block are flat, so a divider in one is part of the name.
  if {[regexp {^\*(\d+):(\S+)$} $node -> cell pin]} {
    return "$instance/[string map {/ \\/} [dict get $names $cell]]:$pin"
  }
  error "harness_spef: unexpected node $node on the net of $port"
}
