# Clock tree queries shared by the tree hooks

# Cells of the tree that the clock passes through on its way to the leaves
proc sardoal_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc sardoal_is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]
}

# First cell above a clock pin that is not a tree buffer: a clock gate, a clock mux or a port
proc sardoal_tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [sardoal_driver $net]
    if {$driver eq ""} {
      return "port:[$net getName]"
    }
    if {![sardoal_is_tree_cell $driver]} {
      return [$driver getName]
    }
    set net [[$driver getFirstInput] getNet]
  }
  utl::error FLW 924 "no root above [[$iterm getInst] getName]"
}

# {tree {clock {pin seconds}}} at one corner: register clock-pin latencies grouped by the gate or
# mux that heads their tree
proc sardoal_tree_latencies {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 925 "no database pin for [sta::get_full_name $pin]"
      }
      dict set found [sardoal_tree_root $iterm] $clock [sta::get_full_name $pin] [dict get $corners $corner]
    }
  }
  return $found
}

proc sardoal_report_trees {corner} {
  set trees [sardoal_tree_latencies $corner]
  puts [format "%-44s %-9s %6s %8s %8s %8s" tree clock sinks min mean max]
  dict for {tree clocks} $trees {
    dict for {clock pins} $clocks {
      set times [lmap value [dict values $pins] {expr {$value * 1e12}}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%-44s %-9s %6d %8.1f %8.1f %8.1f" $tree $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
  }
  return $trees
}

# Output net of a tree cell, or NULL for the tree builder's dummy loads
proc sardoal_output_net {inst} {
  set out [$inst getFirstOutput]
  return [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
}

proc sardoal_reaches_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]]} {
      return 1
    }
    if {[sardoal_is_tree_cell $load]} {
      set next [sardoal_output_net $load]
      if {$next ne "NULL" && [sardoal_reaches_gate $next]} {
        return 1
      }
    }
  }
  return 0
}

proc sardoal_gate_free_heads {net} {
  if {![sardoal_reaches_gate $net]} {
    return [list $net]
  }
  set heads {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [sardoal_is_tree_cell $load]} {
      set next [sardoal_output_net $load]
      if {$next ne "NULL"} {
        lappend heads {*}[sardoal_gate_free_heads $next]
      }
    }
  }
  return $heads
}

# Nets that head the register trees below a gate or mux: the gate's own output for a clock gate,
# and for a mux the highest nets of its tree below which no clock gate hangs
proc sardoal_tree_heads {root_name} {
  set inst [[ord::get_db_block] findInst $root_name]
  set net [[$inst getFirstOutput] getNet]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list $net]
  }
  return [sardoal_gate_free_heads $net]
}

proc sardoal_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

proc sardoal_tree_means {corner clocks} {
  set means {}
  dict for {tree by_clock} [sardoal_tree_latencies $corner] {
    dict for {clock pins} $by_clock {
      if {[lsearch -exact $clocks $clock] < 0} {
        continue
      }
      set times [dict values $pins]
      dict set means $tree [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Delay at the head of each early tree, so that the trees of clk_root and the divided clocks share
# one mean latency at the slow corner. The crossings between those clocks then see about the
# trees' own spread. Buffers go in at the head net one batch at a time, and each batch is sized
# from the delay that the first buffer gave.
proc sardoal_balance_trees {corner clocks cell behind tolerance} {
  set means [sardoal_tree_means $corner $clocks]
  set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $behind}]
  puts [format "Clock balance: target mean %.1f ps at the %s corner" $target $corner]
  set count 0
  dict for {tree mean} $means {
    set heads [sardoal_tree_heads $tree]
    set step 0.0
    for {set round 0} {$round < 6 && $target - $mean > $tolerance} {incr round} {
      set buffers [expr {$step > 0 ? max(1, int(round(($target - $mean) / $step))) : 1}]
      for {set index 0} {$index < $buffers} {incr index} {
        foreach head $heads {
          set driver [sardoal_driver $head]
          set box [$driver getBBox]
          # insert_buffer -net crashes on these nets, so the loads are named.
          insert_buffer -buffer_cell $cell -load_pins [sardoal_net_loads $head] -buffer_name clkdelay \
            -location [list [sardoal_um [$box xMin]] [sardoal_um [$box yMin]]]
          incr count
        }
      }
      set before $mean
      set mean [dict get [sardoal_tree_means $corner $clocks] $tree]
      set step [expr {max(1.0, ($mean - $before) / $buffers)}]
      puts [format "Clock balance: %s %.1f -> %.1f ps with %d more buffers" $tree $before $mean $buffers]
    }
  }
  puts "Clock balance: $count delay buffers"
}

proc sardoal_clock_names {} {
  return [lmap clock [sta::all_clocks] {sta::get_name $clock}]
}

# Latency in ps of the rising clock edge at one pin
proc sardoal_pin_latency {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  utl::error FLW 926 "no clock arrival at [get_full_name $pin]"
}
