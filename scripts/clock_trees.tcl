# Func clock tree of each clock sink, for sessions in the scan modes where every sink is on clk_scan

# The tree is named by the cell that starts it in func, a divider gate or a clock multiplexer, and
# the walk goes back from the sink through the tree's buffers and inverters.
set ::tree_roots {
  u_gate_div2_free clk_div2
  u_gate_div2_capture clk_div2
  u_gate_div4_free clk_div4
  u_gate_div4_engine clk_div4
  u_mux_root clk_root
  u_mux_obs clk_obs
}

proc tree_of_net {net} {
  set name [$net getName]
  if {[info exists ::net_tree($name)]} {
    return $::net_tree($name)
  }
  set tree ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    foreach {root clock} $::tree_roots {
      if {[regexp "(^|\[./\])${root}(\[./\]|$)" $inst_name]} {
        set tree $clock
      }
    }
    if {$tree eq ""} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        error "clock net $name is driven by $inst_name ($master), which starts no known tree"
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set tree [tree_of_net [$input getNet]]
        }
      }
    }
  }
  if {$tree eq ""} {
    error "clock net $name has no driver"
  }
  set ::net_tree($name) $tree
  return $tree
}

# Tree of one clock pin, by its full name
proc tree_of_pin {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "no database pin $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock pin $name is not connected"
  }
  return [tree_of_net $net]
}
