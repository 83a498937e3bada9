# Free sites, exclusive fences and the placement of new cells with every start cell locked, for
# the ECO stages of release 1.2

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
    error "eco: no free site for [$inst getName]"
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
