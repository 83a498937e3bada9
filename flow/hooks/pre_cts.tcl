# Clock tree preparation (PRE_CTS_TCL)

# Every clock gate stays where placement put it, the divider gates in the root box beside the
# clock mux, so all trees start from one point and can be balanced against each other, and the
# long branches to the engine and the capture unit toggle only on the divided edges.
#
# The gates' clock pins come off the root net while the trees are built, since the tree builder
# would otherwise hang the gates on leaves of the clk_root tree, a whole tree before their own. It
# builds the clk_root register tree, the clk_obs tree and a tree below each gate, and the gates go
# back onto the root net beside the mux afterwards (post_cts.tcl).
#
# The macros' clock pins also come off their nets while the trees are built and go back onto a
# leaf of the register tree of the same net afterwards. The tree builder would otherwise put them
# on a macro tree of their own, clocked well before or after the registers they exchange data
# with.

source $::env(SARDOAL_FLOW_DIR)/hooks/common.tcl
# The build clocks take clk_root's period from the speed grade's file, as the constraints do.
uplevel #0 [list source $::env(SARDOAL_FLOW_DIR)/sdc/grade.tcl]

proc sardoal_detach_macro_clocks {} {
  set ::sardoal_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend ::sardoal_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $::sardoal_macro_clocks] macro clock pins for the tree build"
}

proc sardoal_detach_gate_clocks {mux_name} {
  set net [[[[ord::get_db_block] findInst $mux_name] getFirstOutput] getNet]
  set ::sardoal_gate_clocks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend ::sardoal_gate_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  foreach entry $::sardoal_gate_clocks {
    lassign $entry inst_name pin
    [[[ord::get_db_block] findInst $inst_name] findITerm $pin] disconnect
  }
  puts "Detached [llength $::sardoal_gate_clocks] clock gates from [$net getName] for the first pass"
  return [$net getName]
}

# The pass-through gates carry clk_root itself, which no longer reaches them once they are off the
# root net, so each gets a clock of its own for the tree build only.
proc sardoal_gate_nets {} {
  set nets {}
  set ::sardoal_build_clocks {}
  foreach entry $::sardoal_gate_clocks {
    set inst [[ord::get_db_block] findInst [lindex $entry 0]]
    set output [$inst getFirstOutput]
    lappend nets [[$output getNet] getName]
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    if {![sta::is_clock_src $pin]} {
      set name "build_[llength $::sardoal_build_clocks]"
      create_clock -name $name -period $::root_period $pin
      lappend ::sardoal_build_clocks $name
    }
  }
  return $nets
}

set sardoal_root_net [sardoal_detach_gate_clocks u_clocks/u_mux_root/u_select_ao]
set sardoal_obs_net [[[[ord::get_db_block] findInst u_clocks/u_mux_obs/u_select_ao] getFirstOutput] getNet]
set sardoal_tree_nets [concat [list $sardoal_root_net [$sardoal_obs_net getName]] [sardoal_gate_nets]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $sardoal_tree_nets]]
puts "Tree nets: $sardoal_tree_nets"
sardoal_detach_macro_clocks
