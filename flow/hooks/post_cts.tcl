# Macro clocks, constraints again and timing repair once the clock tree exists (POST_CTS_TCL)

source $::env(SARDOAL_FLOW_DIR)/hooks/common.tcl
source $::env(SARDOAL_FLOW_DIR)/hooks/clock_common.tcl

# Farthest that a macro's clock pin hangs on a leaf directly, in um. The 1.2 GHz grade gives 0
# (SARDOAL_MACRO_REACH), so that every macro clock pin gets a buffer of its own: a leaf that also
# drives a macro pin broke the kit's 60 ps clock-pin slew at TT there (run grade1).
set ::sardoal_macro_reach 20.0
if {[info exists ::env(SARDOAL_MACRO_REACH)] && $::env(SARDOAL_MACRO_REACH) ne ""} {
  set ::sardoal_macro_reach $::env(SARDOAL_MACRO_REACH)
}
# Clocks whose own trees are balanced again among themselves, each with how far below its latest
# tree's mean the others may stay, in ps, as a list of clock and figure (SARDOAL_BALANCE_WITHIN).
# The 1.2 GHz grade gives clk_div4 10: with the releases' 25 ps for all trees together, clk_div4's
# free tree stayed 62 ps before its engine tree on sign-off's extraction, and clk_div4's skew read
# 81.6 ps against 80 (run grade1).
set ::sardoal_balance_within {}
if {[info exists ::env(SARDOAL_BALANCE_WITHIN)]} {
  set ::sardoal_balance_within $::env(SARDOAL_BALANCE_WITHIN)
}

proc sardoal_pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Leaf nets of the tree below a clock net: nets that clock at least one register
proc sardoal_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sardoal_is_register $inst]} {
        set clocks_register 1
      } elseif {[sardoal_is_tree_cell $inst]} {
        set out [$inst getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sardoal_attach_macro_clocks {} {
  set block [ord::get_db_block]
  if {![info exists ::sardoal_macro_clocks]} {
    utl::error FLW 922 "the macro clock pins were not detached before the tree"
  }
  foreach entry $::sardoal_macro_clocks {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 923 "clock net $net_name of $inst_name/$pin is gone"
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best "NULL"
    set best_distance 0
    foreach leaf [sardoal_leaf_nets $root] {
      set driver [sardoal_driver $leaf]
      if {$driver eq "" || ![sardoal_is_tree_cell $driver]} {
        continue
      }
      set dbox [$driver getBBox]
      set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $px) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      # A net without a buffered tree: the pin goes back where it was
      $iterm connect $root
      puts "Macro clock $inst_name/$pin back on [$root getName]"
      continue
    }
    if {[sardoal_um $best_distance] <= $::sardoal_macro_reach} {
      $iterm connect $best
      puts "Macro clock $inst_name/$pin on [$best getName], [format %.1f [sardoal_um $best_distance]] um from its driver"
      continue
    }
    # A leaf far from the macro would drive its registers and a long wire with one slow edge, so
    # the pin gets a buffer of its own beside it. The buffer is fed from the level of the tree
    # above the leaf that brings the pin closest to the mean latency of the tree's registers.
    set parent [[[sardoal_driver $best] getFirstInput] getNet]
    $iterm connect $parent
    # The resizer refuses parasitics older than an edit made through the database.
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [list [sardoal_pin_of $iterm]] -buffer_name clkmacro \
      -location [list [sardoal_um $px] [sardoal_um $py]]
    set buffer_input [[sardoal_driver [$iterm getNet]] getFirstInput]
    set target [dict get [sardoal_tree_means slow [sardoal_clock_names]] [sardoal_tree_root $iterm]]
    set level $parent
    set chosen $parent
    set chosen_error 1e9
    while {$level ne "NULL"} {
      $buffer_input disconnect
      $buffer_input connect $level
      estimate_parasitics -placement
      set error [expr {abs([sardoal_pin_latency [sardoal_pin_of $iterm] slow] - $target)}]
      if {$error < $chosen_error} {
        set chosen $level
        set chosen_error $error
      }
      # The search stops below the gate or mux, whose edge every register of the tree shares.
      set driver [sardoal_driver $level]
      set level "NULL"
      if {$driver ne "" && [sardoal_is_tree_cell $driver]} {
        set above [[$driver getFirstInput] getNet]
        set above_driver [sardoal_driver $above]
        if {$above_driver ne "" && [sardoal_is_tree_cell $above_driver]} {
          set level $above
        }
      }
    }
    $buffer_input disconnect
    $buffer_input connect $chosen
    estimate_parasitics -placement
    set parent $chosen
    puts [format "Macro clock %s/%s through its own buffer on %s, %.1f um from the nearest leaf, %.1f ps from the tree's mean" \
      $inst_name $pin [$parent getName] [sardoal_um $best_distance] $chosen_error]
  }
}

proc sardoal_attach_gate_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::sardoal_gate_clocks {
    lassign $entry inst_name pin net_name
    [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
  }
}

# The mux drives the tree's root buffer and one buffer for the gates, which sit beside it. The
# pass-through gates at the south corners get a buffer each at the gate, so the mux's slow edge
# never sees their wires.
proc sardoal_feed_gates {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  set box [$mux getBBox]
  set gates {}
  set far {}
  foreach iterm [[[$mux getFirstOutput] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [sardoal_pin_of $iterm]
      if {[string match u_passthrough/* [$inst getName]]} {
        lappend far $iterm
      }
    }
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $gates -buffer_name clkroot_gates \
    -location [list [sardoal_um [$box xMin]] [sardoal_um [expr {[$box yMax] + 270}]]]
  foreach iterm $far {
    set gate_box [[$iterm getInst] getBBox]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [list [sardoal_pin_of $iterm]] -buffer_name clkfeed \
      -location [list [sardoal_um [$gate_box xMin]] [sardoal_um [expr {[$gate_box yMax] + 270}]]]
  }
  puts "Clock gates fed by their own root buffer: [llength $gates], [llength $far] through a buffer at the gate"
}

# The gates go back onto the root net beside the mux, and the build clocks are dropped.
foreach name $::sardoal_build_clocks {
  delete_clock [get_clocks $name]
}
sardoal_attach_gate_clocks
estimate_parasitics -placement
sardoal_feed_gates u_clocks/u_mux_root/u_select_ao
# Port budgets follow the built tree, so the constraints are read again with the tree marked as
# built; SDC_FILE is unset in this step, so the path comes from the flow's own variable.
set ::clock_tree_built 1
read_sdc $::env(SARDOAL_FLOW_SDC)
estimate_parasitics -placement
sardoal_attach_macro_clocks

sardoal_report_trees slow
sardoal_balance_trees slow {clk_root clk_div2 clk_div4} BUFx2_ASAP7_75t_L 25 10
foreach {clock behind} $::sardoal_balance_within {
  sardoal_balance_trees slow [list $clock] BUFx2_ASAP7_75t_L $behind 10
}
detailed_placement
estimate_parasitics -placement
# The port budgets move with the balanced trees.
read_sdc $::env(SARDOAL_FLOW_SDC)
sardoal_report_trees slow
sardoal_report_trees fast

repair_timing_helper
detailed_placement
