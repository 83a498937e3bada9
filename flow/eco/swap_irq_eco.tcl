# Functional ECO swap_irq on release 1.0's routed database, in two sessions at FF: the patch with
# hold in mode func (ECO_PHASE = patch), then hold in mode shift and the routing (ECO_PHASE = shift).
# A session holds one mode's constraints, since the timer here gives no slack with both read.
package require json

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "swap_irq_eco: $name is not set"
  }
  return $::env($name)
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Libraries of sign-off's FF timing, since its copies of the sequential cells differ from the kit's
set handle [open [setting ECO_STA_TCL]]
set script [read $handle]
close $handle
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libraries]} {
  error "swap_irq_eco: no library list in [setting ECO_STA_TCL]"
}
foreach file [subst $libraries] {
  read_liberty $file
}

set phase [setting ECO_PHASE]
set mode [expr {$phase eq "patch" ? "func" : "shift"}]
read_db [setting ECO_DATABASE]
source [setting ECO_RC]
source $::env(PLATFORM_DIR)/fastroute.tcl
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [setting ECO_SPEF]] 1]
read_spef [setting ECO_SPEF]
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
set_propagated_clock [all_clocks]
set_dont_use [setting DONT_USE_CELLS]

proc timing_line {label} {
  set hold [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  puts [format "ECO %s %s: hold %.1f ps (%d misses), setup %.1f ps (%d misses)" $label $::mode \
    [expr {$hold * 1e12}] [sta::endpoint_violation_count min] [expr {$setup * 1e12}] \
    [sta::endpoint_violation_count max]]
}
timing_line start

set block [ord::get_db_block]
set database [ord::get_db]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Start state, from release 1.0's database in the first session: every cell's place and size and
# every net's pins
set cells_here [dict create]
foreach inst [$block getInsts] {
  dict set cells_here [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {$phase eq "patch"} {
  set start_cells $cells_here
  set start_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set start_nets [$net getName] [net_pins $net]
    }
  }
  set handle [open [setting ECO_STATE] w]
  puts $handle [list $start_cells $start_nets]
  close $handle
} else {
  set handle [open [setting ECO_STATE]]
  lassign [read $handle] start_cells start_nets
  close $handle
}
set removed_fill [list]
set new_cells [dict create]

global_route -start_incremental

# Free sites: per row, the stretches between cells other than fill and decap. A new cell takes the
# stretch nearest to its aim, and the fill and decap cells in its way are removed.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
proc free_sites {{skip {}}} {
  set ::row_list [list]
  array unset ::row_at
  set index 0
  set ::row_height 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend ::row_at([$box yMin]) $index
    set ::row_height [expr {[$box yMax] - [$box yMin]}]
    lappend ::row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth]]
    set ::row_used($index) {}
    set ::row_fill($index) {}
    incr index
  }
  set first [tcl::mathfunc::min {*}[array names ::row_at]]
  foreach inst [$::block getInsts] {
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {$first + max(0, ([$box yMin] - $first) / $::row_height) * $::row_height}]
    for {} {$y < [$box yMax]} {incr y $::row_height} {
      if {![info exists ::row_at($y)]} {
        continue
      }
      foreach index $::row_at($y) {
        lassign [lindex $::row_list $index] y0 y1 x0 x1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
          continue
        }
        if {[is_fill $inst]} {
          lappend ::row_fill($index) [list [$box xMin] [$box xMax] $inst]
        } else {
          lappend ::row_used($index) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  for {set index 0} {$index < [llength $::row_list]} {incr index} {
    lassign [lindex $::row_list $index] y0 y1 x0 x1 orient site
    set free {}
    set edge $x0
    foreach stretch [lsort -integer -index 0 $::row_used($index)] {
      lassign $stretch a b
      if {$a > $edge} {
        lappend free [list $edge $a]
      }
      set edge [expr {max($edge, $b)}]
    }
    if {$x1 > $edge} {
      lappend free [list $edge $x1]
    }
    set ::row_free($index) $free
  }
}
# Exclusive fences: a fence's members stay inside its box and every other cell outside it
proc fences {} {
  set result {}
  foreach region [$::block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend result [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}
proc fence_at {x y} {
  foreach fence $::fence_list {
    lassign $fence region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $fence
    }
  }
  return ""
}
proc outside_fences {a b y0 y1} {
  set pieces [list [list $a $b]]
  foreach fence $::fence_list {
    lassign $fence region fx0 fy0 fx1 fy1
    if {$fy1 <= $y0 || $fy0 >= $y1} {
      continue
    }
    set next {}
    foreach piece $pieces {
        lassign $piece pa pb
        if {$fx1 <= $pa || $fx0 >= $pb} {
          lappend next $piece
          continue
        }
        if {$fx0 > $pa} {
          lappend next [list $pa $fx0]
        }
        if {$fx1 < $pb} {
          lappend next [list $fx1 $pb]
        }
    }
    set pieces $next
  }
  return $pieces
}

# A cell of a fence searches inside the fence's box (limits), any other cell outside every fence.
proc take_site {inst tx ty limits fenced} {
  lassign $limits xmin ymin xmax ymax
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  for {set index 0} {$index < [llength $::row_list]} {incr index} {
    lassign [lindex $::row_list $index] y0 y1 x0 x1 orient site
    if {$y0 < $ymin || $y1 > $ymax} {
      continue
    }
    set slot 0
    foreach stretch $::row_free($index) {
      lassign $stretch free_a free_b
      set pieces [list [list [expr {max($free_a, $xmin)}] [expr {min($free_b, $xmax)}]]]
      if {!$fenced} {
        set pieces [outside_fences {*}[lindex $pieces 0] $y0 $y1]
      }
      foreach piece $pieces {
        lassign $piece a b
        if {$b - $a >= $width} {
          set x [expr {$x0 + (($tx - $width / 2 - $x0) / $site) * $site}]
          set x [expr {max($x, $x0 + (($a - $x0 + $site - 1) / $site) * $site)}]
          set x [expr {min($x, $x0 + (($b - $width - $x0) / $site) * $site)}]
          if {$x >= $a && $x + $width <= $b} {
            set cost [expr {abs($x + $width / 2 - $tx) + abs(($y0 + $y1) / 2 - $ty)}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $index $slot $x]
              set best_cost $cost
            }
          }
        }
      }
      incr slot
    }
  }
  if {$best eq ""} {
    error "swap_irq_eco: no free site for [$inst getName]"
  }
  lassign $best index slot x
  lassign [lindex $::row_list $index] y0 y1 x0 x1 orient site
  lassign [lindex $::row_free($index) $slot] a b
  set pieces {}
  if {$x > $a} {
    lappend pieces [list $a $x]
  }
  if {$b > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $b]
  }
  set ::row_free($index) [lreplace $::row_free($index) $slot $slot {*}$pieces]
  set kept {}
  foreach fill $::row_fill($index) {
    lassign $fill fa fb finst
    if {$fb > $x && $fa < $x + $width} {
      lappend ::removed_fill [$finst getName]
      odb::dbInst_destroy $finst
    } else {
      lappend kept $fill
    }
  }
  set ::row_fill($index) $kept
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus PLACED
  return $best_cost
}
proc place_new {} {
  set locked [list]
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_here [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if {$phase eq "patch"} {
  # Connection points of the patch
  proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "swap_irq_eco: no cell $name in the start database"
    }
    return $inst
  }
  proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "swap_irq_eco: [$inst getName]/$pin is not connected"
    }
    return $net
  }

  set connections [dict create]
  set registers [dict create]
  set handle [open [setting ECO_CONNECTIONS]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> port kind object]} {
      error "swap_irq_eco: unparsed connection line '$line'"
    }
    if {$kind eq "register"} {
      dict set registers $port $object
    } elseif {$kind in {qn next d net clock}} {
      dict set connections $port [list $kind $object]
    } else {
      error "swap_irq_eco: unknown connection kind $kind"
    }
  }
  close $handle

  set handle [open [setting ECO_PATCH_JSON]]
  set patch [json::json2dict [read $handle]]
  close $handle
  set module [dict get $patch modules swap_irq_patch]

  # Bits of the patch's ports: start nets for inputs, new nets for outputs
  set bit_net [dict create]
  set rewired [list]
  set clock_bit ""
  set reset_bit ""
  set new_nets [list]
  proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "swap_irq_eco: net $name exists"
    }
    lappend ::new_nets $net
    return $net
  }
  dict for {port description} [dict get $module ports] {
    set bits [dict get $description bits]
    for {set index 0} {$index < [llength $bits]} {incr index} {
      set key [expr {[llength $bits] > 1 ? "$port\[$index\]" : $port}]
      if {![dict exists $connections $key]} {
        error "swap_irq_eco: port bit $key has no connection"
      }
      lassign [dict get $connections $key] kind object
      set bit [lindex $bits $index]
      switch $kind {
        qn { dict set bit_net $bit [pin_net [find_inst $object] QN] }
        next { dict set bit_net $bit [pin_net [find_inst $object] D] }
        net {
          set net [$block findNet $object]
          if {$net eq "NULL"} {
            error "swap_irq_eco: no net $object"
          }
          dict set bit_net $bit $net
          set reset_bit $bit
        }
        clock { set clock_bit $bit }
        d {
          set net [new_net "u_regs/swap_irq_$port"]
          dict set bit_net $bit $net
          lappend rewired [list [find_inst $object] $net]
        }
      }
    }
  }

  # Cells of the patch. The kit's plain flop becomes its scan twin, as in the flow's scan swap.
  set new_flops [list]
  set serial 0
  dict for {cell description} [dict get $module cells] {
    set type [dict get $description type]
    if {$type eq "DFFHQNx1_ASAP7_75t_L"} {
      set type SDFHx1_ASAP7_75t_L
      if {![dict exists $registers $cell]} {
        error "swap_irq_eco: register $cell has no name in the resynthesized netlist"
      }
      set name [dict get $registers $cell]
    } else {
      set name "u_regs/swap_irq_[incr serial]"
    }
    set master [$database findMaster $type]
    if {$master eq "NULL"} {
      error "swap_irq_eco: no master $type"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "swap_irq_eco: cell $name exists"
    }
    dict set new_cells $name $inst
    if {[string match SDFH* $type]} {
      lappend new_flops $inst
    }
    dict for {pin bits} [dict get $description connections] {
      set bit [lindex $bits 0]
      if {$bit in {0 1 x z}} {
        error "swap_irq_eco: $cell/$pin is tied to a constant"
      }
      if {$bit eq $clock_bit} {
        continue
      }
      if {![dict exists $bit_net $bit]} {
        dict set bit_net $bit [new_net "u_regs/swap_irq_n$bit"]
      }
      [$inst findITerm $pin] connect [dict get $bit_net $bit]
    }
  }
  foreach pair $rewired {
    lassign $pair inst net
    set iterm [$inst findITerm D]
    $iterm disconnect
    $iterm connect $net
  }
  puts "ECO: [dict size $new_cells] cells of the patch, [llength $new_flops] of them flops, [llength $new_nets] new nets"

  # Places: the mean of the start cells on each new cell's nets, leaving out the reset and clock
  # nets, then the mean of the new neighbours for cells that have no start neighbour
  set targets [dict create]
  foreach pass {1 2 3} {
    dict for {name inst} $new_cells {
      if {[dict exists $targets $name]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set neighbour_name [$neighbour getName]
          if {$neighbour_name eq $name} {
            continue
          }
          if {[dict exists $new_cells $neighbour_name]} {
            if {$pass > 1 && [dict exists $targets $neighbour_name]} {
              lassign [dict get $targets $neighbour_name] x y
              lappend xs $x
              lappend ys $y
            }
          } else {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        dict set targets $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  dict for {name inst} $new_cells {
    if {![dict exists $targets $name]} {
      error "swap_irq_eco: no place found for $name"
    }
  }

  set plan [json::json2dict [exec cat [setting ECO_PLAN]]]
  set band ""
  foreach entry [dict get $plan bands] {
    if {[dict get $entry name] eq [setting ECO_BAND]} {
      set band $entry
    }
  }
  if {$band eq ""} {
    error "swap_irq_eco: no band [setting ECO_BAND] in [setting ECO_PLAN]"
  }
  set band_low [expr {int(round([dict get $band y0] * 1000))}]
  set band_high [expr {int(round([dict get $band y1] * 1000))}]

  # The register file is a fence in the band, and the patch's cells join it.
  set group [[find_inst [setting ECO_CLOCK_REFERENCE]] getGroup]
  set limits [list 0 $band_low [[$block getDieArea] xMax] $band_high]
  set fenced 0
  if {$group ne "NULL"} {
    set boxes [[$group getRegion] getBoundaries]
    set box [lindex $boxes 0]
    set limits [list [$box xMin] [expr {max($band_low, [$box yMin])}] [$box xMax] [expr {min($band_high, [$box yMax])}]]
    set fenced 1
    puts "ECO: the patch joins fence [$group getName], [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
  }
  set fence_list [fences]
  free_sites $new_cells
  set fill_before [llength $removed_fill]
  dict for {name inst} $new_cells {
    lassign [dict get $targets $name] x y
    lassign $limits xmin ymin xmax ymax
    set x [expr {min(max($x, $xmin), $xmax)}]
    set y [expr {min(max($y, $ymin), $ymax)}]
    dict set targets $name [list $x $y]
    if {$fenced} {
      $group addInst $inst
    }
    take_site $inst $x $y $limits $fenced
    puts "ECO: $name ([[$inst getMaster] getName]) aimed at [um $x] [um $y]"
  }
  puts "ECO: [expr {[llength $removed_fill] - $fill_before}] fill cells removed for [dict size $new_cells] cells in band [setting ECO_BAND]"
  place_new
  dict for {name inst} $new_cells {
    lassign [dict get $targets $name] x y
    lassign [$inst getLocation] px py
    puts "ECO: $name placed at [um $px] [um $py], [um [expr {abs($px - $x) + abs($py - $y)}]] um from its aim"
  }

  # Clock: each new flop joins the nearest leaf of its domain's tree that has fanout to spare. The
  # tree builder made leaves of 20 or 21 sinks (cluster size 20), and a leaf may take up to
  # ECO_LEAF_SINKS; sign-off's slew and capacitance limits then judge it.
  set reference [find_inst [setting ECO_CLOCK_REFERENCE]]
  set reference_leaf [[pin_net $reference CLK] getName]
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} $reference_leaf -> root]} {
    error "swap_irq_eco: $reference_leaf is not a leaf of the tree"
  }
  set leaves [list]
  set largest 0
  foreach net [$block getNets] {
    if {![regexp "^clknet_leaf_\[0-9\]+_${root}\$" [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set largest [expr {max($largest, $sinks)}]
    lappend leaves [list $net $driver]
  }
  foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver
      if {[llength [$net getITerms]] - 1 >= [setting ECO_LEAF_SINKS]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "swap_irq_eco: no leaf of $root with fanout to spare"
    }
    [$flop findITerm CLK] connect $best
    puts "ECO: [$flop getName] on [$best getName] ([expr {[llength [$best getITerms]] - 2}] sinks before, largest leaf $largest), [um $best_distance] um from its buffer"
  }

  # Scan: the new flops go into the clk_div2 chain between the two neighbours nearest to them. The
  # first new flop takes over the SI net of the second neighbour, hold buffers included.
  set chains [list]
  set handle [open [setting ECO_CHAINS_IN]]
  set header [list]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[string trim $line] ne ""} {
      if {[llength [split $line]] != 4} {
        error "swap_irq_eco: unparsed chain line '$line'"
      }
      lappend chains [split $line]
    }
  }
  close $handle
  set xs {}
  set ys {}
  foreach flop $new_flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance 0
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain position name domain
    lassign [lindex $chains [expr {$index + 1}]] next_chain next_position next_name next_domain
    if {$chain ne $next_chain || $domain ne [setting ECO_SCAN_DOMAIN] || $next_domain ne $domain} {
      continue
    }
    set distance 0
    foreach member [list $name $next_name] {
      lassign [[find_inst $member] getLocation] x y
      set distance [expr {$distance + abs($x - $cx) + abs($y - $cy)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "swap_irq_eco: no chain link in domain [setting ECO_SCAN_DOMAIN]"
  }
  lassign [lindex $chains $best] chain position before_name
  lassign [lindex $chains [expr {$best + 1}]] - - after_name
  set after [find_inst $after_name]
  set scan_in [pin_net $after SI]
  set scan_enable [pin_net $after SE]
  set inserted [list]
  foreach flop $new_flops {
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $scan_enable
    set scan_in [pin_net $flop QN]
    lappend inserted [list $chain 0 [$flop getName] [setting ECO_SCAN_DOMAIN]]
  }
  set iterm [$after findITerm SI]
  $iterm disconnect
  $iterm connect $scan_in
  puts "ECO: chain $chain takes [llength $new_flops] flops between positions $position and [expr {$position + 1}] ($before_name, $after_name)"

  set chains [concat [lrange $chains 0 $best] $inserted [lrange $chains [expr {$best + 1}] end]]
  set handle [open [setting ECO_CHAINS_OUT] w]
  foreach line $header {
    puts $handle $line
  }
  set counter [dict create]
  foreach entry $chains {
    lassign $entry chain - name domain
    dict incr counter $chain
    puts $handle "$chain [expr {[dict get $counter $chain] - 1}] $name $domain"
  }
  close $handle

  timing_line patched
}

# Hold at FF in this session's mode, the new paths and release 1.0's endpoints below the margin
# alike
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -verbose
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_here [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
set fill_before [llength $removed_fill]
set fence_list [fences]
free_sites $buffers
set die_width [[$block getDieArea] xMax]
dict for {name inst} $buffers {
  lassign [$inst getLocation] x y
  set fence [fence_at $x $y]
  if {$fence ne ""} {
    lassign $fence region fx0 fy0 fx1 fy1
    [lindex [$region getGroups] 0] addInst $inst
    take_site $inst $x $y [list $fx0 $fy0 $fx1 $fy1] 1
  } else {
    take_site $inst $x $y [list 0 [expr {$y - 3000}] $die_width [expr {$y + 3000}]] 0
  }
}
puts "ECO: [dict size $buffers] hold buffers in mode $mode, [expr {[llength $removed_fill] - $fill_before}] fill cells removed for them"
place_new
timing_line repaired

# The first session ends with its global routes
if {$phase eq "patch"} {
  global_route -end_incremental
  set handle [open [setting ECO_REMOVED_FILL] w]
  puts $handle [join $removed_fill "\n"]
  close $handle
  write_db [setting ECO_OUT]
  exit
}
set handle [open [setting ECO_REMOVED_FILL]]
set removed_fill [split [string trim [read $handle]] "\n"]
close $handle

# Start cells must stand where they stood, in their sizes
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {[$inst getLocation] ne $location} {
    puts "ECO: start cell $name moved from $location to [$inst getLocation]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "ECO: start cell $name resized from $master to [[$inst getMaster] getName]"
    incr resized
  }
}

# Nets whose pins changed are routed again, and only those
set touched [list]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
global_route -end_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route again"
set touched_names [lsort [lmap net $touched {$net getName}]]
detailed_route -output_drc [setting ECO_REPORTS]/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement [setting FILL_CELLS]
global_connect
check_placement
write_db [setting ECO_OUT]

# Figures of the ECO. Fill cells are counted apart, since filler_placement may reuse the names of
# removed ones.
set logic_added 0
set filled 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    if {![dict exists $start_cells [$inst getName]] || [lindex [dict get $start_cells [$inst getName]] 0] ne [$inst getLocation]} {
      incr filled
    }
  } elseif {![dict exists $start_cells [$inst getName]]} {
    incr logic_added
  }
}
set handle [open [setting ECO_FIGURES] w]
puts $handle "cells_added $logic_added"
puts $handle "fill_removed [llength $removed_fill]"
puts $handle "fill_added $filled"
puts $handle "cells_moved $moved"
puts $handle "cells_resized $resized"
puts $handle "nets_rerouted [llength $touched]"
close $handle
set handle [open [setting ECO_TOUCHED] w]
puts $handle [join $touched_names "\n"]
close $handle
set handle [open [setting ECO_REMOVED_FILL] w]
puts $handle [join $removed_fill "\n"]
close $handle
puts "ECO: cells_added $logic_added, cells_moved $moved, cells_resized $resized, nets_rerouted [llength $touched], fill cells: [llength $removed_fill] removed, $filled placed"
