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
      # A unit's own clock gate stays in the tree of its clock input.
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set inputs [list [$inst findITerm CLK]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      } else {
        error "clock net $name is driven by $inst_name ($master), which starts no known tree"
      }
      foreach input $inputs {
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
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

# Tree of one clock pin of the timer
proc tree_of_pin {pin} {
  set name [get_full_name $pin]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no database pin $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock pin $name is not connected"
  }
  return [tree_of_net $net]
}
